# Derivative dpd_t3 at three terms per branch: its sources, a copy of dpd's,
# and the flow, checks and sign-off of its own layout

T3_DIR = $(BUILD)/t3
T3_SOURCES = $(T3_DIR)/src
T3_PATCH = derivative/dpd_t3.patch
paren := (
T3_RTL = $(T3_SOURCES)/rtl/dpd_pkg.sv $(filter-out $(T3_SOURCES)/rtl/dpd_pkg.sv,$(sort $(wildcard $(T3_SOURCES)/rtl/*.sv)))

.PHONY: t3-source t3-bench t3-unit t3-signoff t3-signoff-only

# Copy of the sources with release 2.1's patch, as for dpd, then the sizing
# parameter, the top module's name, the metal revision of the derivative's own
# layout (none yet) and the derivative's patch. Each edit must match exactly as
# often as written, or the copy stops.
define t3_edit
	@count=$$(grep -c -- '$(2)' $(T3_SOURCES)/$(1) || true); \
	  [ "$$count" = "$(4)" ] || { echo "t3-source: $(1) has '$(2)' $$count times, not $(4)"; exit 1; }
	sed -i -e 's/$(2)/$(3)/g' $(T3_SOURCES)/$(1)
endef

$(T3_DIR)/source.key: FORCE
	$(call content_key,tools/t3.mk $(DPD_PATCH) $(T3_PATCH) \
	  $(shell find $(SOURCE_PARTS) -type f | sort),true)

$(T3_DIR)/source.done: $(T3_DIR)/source.key
	rm -rf $(T3_SOURCES) && mkdir -p $(T3_SOURCES)
	cp -r $(SOURCE_PARTS) $(T3_SOURCES)/
	patch -d $(T3_SOURCES) -p1 --no-backup-if-mismatch < $(DPD_PATCH)
	$(call t3_edit,rtl/dpd_pkg.sv,localparam int TERMS = 2;,localparam int TERMS = 3;,1)
	$(call t3_edit,model/dpd_model_pkg.sv,localparam int TERMS = 2;,localparam int TERMS = 3;,1)
	$(call t3_edit,rtl/dpd_pkg.sv,\(ID_REVISION = 16.h\)0001,\10000,1)
	$(call t3_edit,model/dpd_model_pkg.sv,\(ID_REVISION = 16.h\)0001,\10000,1)
	$(call t3_edit,tb/dpd_tests_pkg.sv,0001_4450,0000_4450,1)
	$(call t3_edit,tb/dpd_tests_pkg.sv,expected 00014450,expected 00004450,1)
	$(call t3_edit,tests/unit/registers_tb.sv,0001_4450,0000_4450,1)
	$(call t3_edit,tests/unit/registers_tb.sv,expected 00014450,expected 00004450,1)
	$(call t3_edit,tests/model_check_tb.sv,0001_4450,0000_4450,2)
	$(call t3_edit,tests/model_check_tb.sv,ID with metal revision 1,ID with metal revision 0,1)
	$(call t3_edit,rtl/dpd.sv,^module dpd$$,module dpd_t3,1)
	$(call t3_edit,tb/dpd_tb.sv,^  dpd dut $(paren)$$,  dpd_t3 dut $(paren),1)
	mv $(T3_SOURCES)/rtl/dpd.sv $(T3_SOURCES)/rtl/dpd_t3.sv
	sed -i -e 's|"top": "dpd"|"top": "dpd_t3"|' -e 's|"rtl/dpd.sv"|"rtl/dpd_t3.sv"|' $(T3_SOURCES)/design.json
	grep -q '"top": "dpd_t3"' $(T3_SOURCES)/design.json && grep -q '"rtl/dpd_t3.sv"' $(T3_SOURCES)/design.json
	patch -d $(T3_SOURCES) -p1 --no-backup-if-mismatch < $(T3_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); root = sys.argv[2]; \
	  d["files"] = [root + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
	  d["model"] = root + "/" + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(T3_SOURCES)/design.json $(T3_SOURCES) $(T3_DIR)/design.json
	touch $@

t3-source: $(T3_DIR)/source.done

# Testbench and unit testbenches of the copy
t3-bench: t3-source
	$(MAKE) --no-print-directory -C $(T3_SOURCES) -f tb/bench.mk bench BUILD=$(abspath $(T3_DIR))/bench \
	  BENCH_JOBS=$(THREADS)

t3-unit: t3-source
	$(MAKE) --no-print-directory -C $(T3_SOURCES) -f tb/bench.mk unit BUILD=$(abspath $(T3_DIR))/bench \
	  BENCH_JOBS=$(THREADS)

# The flow's and the checks' targets on the derivative: make t3-synth,
# t3-place, t3-gds and so on run synth, place, gds on the copy's RTL, with the
# derivative's own build folder
T3_VARIABLES = TOP=dpd_t3 TERMS=3 FLOW_BUILD=$(T3_DIR)/flow RTL_FILES="$(T3_RTL)" SOURCE_DONE=$(T3_DIR)/source.done \
  OWN_DIR=$(T3_DIR)/own HANDOFF_DIR=$(T3_DIR)/flow/handoff SIGNOFF_OUT=$(BUILD)/signoff-t3 \
  RTL_SOURCES="$(T3_RTL)" RTL_ROOT=$(T3_SOURCES) LAYOUT_IMAGE=doc/layout_t3.png \
  SPARE_IMAGE=runs/spare_clusters_t3.png XPROP_ARGS=+id_high=0000 \
  BENCH_FILES="$(shell python3 -c 'import json; print(" ".join(json.load(open("$(T3_DIR)/design.json"))["bench"]["files"]))' 2>/dev/null)"

t3-%: t3-source
	$(MAKE) --no-print-directory $* $(T3_VARIABLES)

# Whole sign-off of the derivative's routed layout: the layout, the copy's
# testbenches, its hand-off views, the own checks, the floorplan check and the
# sign-off command, each run even where an earlier one fails. SIGNOFF_FLAGS=--record renews the
# dpd_t3 rows of runs/signoff.csv.
T3_SIGNOFF_OUT ?= $(BUILD)/signoff-t3

t3-signoff-only:
	$(SIGNOFF) run signoff/dpd_t3.toml -D t3=$(T3_DIR) --out $(T3_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

t3-signoff:
	$(MAKE) --no-print-directory t3-gds
	status=0; \
	for step in t3-bench t3-unit t3-handoff t3-checks t3-check-floorplan-routed t3-signoff-only; do \
	  $(MAKE) --no-print-directory $$step || { echo "t3-signoff: make $$step failed"; status=1; }; \
	done; \
	exit $$status
