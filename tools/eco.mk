# Clipping-flag ECO on the routed layout of release 1.1: patched sources,
# their synthesis (gatesyn), the netlist and layout step (laypnr), the
# finishing steps of OpenROAD-flow-scripts, and the ECO's own checks and
# sign-off

ECO_DIR = $(BUILD)/eco
ECO_SOURCES = $(ECO_DIR)/src
ECO_FLOW = $(ECO_DIR)/flow
ECO_RESULTS = $(ORFS_WORK)/results/asap7/dpd/eco
ECO_REPORTS = $(ORFS_WORK)/reports/asap7/dpd/eco
BASE_DEF_SUM = runs/release-1.1.sha256
ECO_RTL = $(ECO_SOURCES)/rtl/dpd_pkg.sv $(filter-out $(ECO_SOURCES)/rtl/dpd_pkg.sv,$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv)))
ECO_PATCHED = rtl model tb sim tests design.json

.PHONY: eco-source eco-unit eco-synth eco-route eco-gds eco-layout-image eco-handoff eco-checks eco-checks-faults \
  eco-check-floorplan-routed eco-check-floorplan-fault signoff-eco signoff-1.1

# Patched copy of the frozen sources
# design.json of the copy names its files from the project's root, as the
# sign-off command reads them.
$(ECO_DIR)/source.key: FORCE
	$(call content_key,eco/clip_flags.patch $(shell find $(ECO_PATCHED) -type f | sort),true)

$(ECO_DIR)/source.done: $(ECO_DIR)/source.key
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r $(ECO_PATCHED) $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < eco/clip_flags.patch
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); root = sys.argv[2]; \
	  d["files"] = [root + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
	  d["model"] = root + "/" + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_SOURCES)/design.json $(ECO_SOURCES) $(ECO_DIR)/design.json
	touch $@

eco-source: $(ECO_DIR)/source.done

# Unit testbenches of the patched copy, the STICKY register's among them
eco-unit: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCES) -f tb/bench.mk unit BUILD=$(abspath $(ECO_DIR))/bench \
	  BENCH_JOBS=$(THREADS)

# Synthesis of the patched RTL with the project's script, the reference of
# the equivalence check
eco-synth: eco-source
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)"

# Netlist, placement and routing of the ECO on release 1.1's routed layout
# The start is checked against the routed DEF of the release 1.1 run.
ECO_ROUTE_INPUTS = $(ECO_FLOW)/synth.key $(FLOW_BUILD)/gds.key eco/clip_netlist.py eco/clip_layout.tcl \
  tools/eco_netlist.tcl $(BASE_DEF_SUM)
flow_variable = $(shell $(ORFS) print-$(1) 2>/dev/null | sed -n "s/^$(1): //p")

$(ECO_DIR)/route.key: eco-synth gds FORCE
	$(call content_key,$(ECO_ROUTE_INPUTS),$(LAYPNR) --version)

$(ECO_DIR)/route.done: $(ECO_DIR)/route.key
	@cd $(RESULTS) && sha256sum --quiet -c $(CURDIR)/$(BASE_DEF_SUM) \
	  || { echo "eco: $(RESULTS)/6_final.def is not the routed layout of release 1.1"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_DIR)/target.v && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_DIR)/logs
	python3 eco/clip_netlist.py $(ECO_FLOW)/synth/dpd.v $(RESULTS)/6_final.v $(RESULTS)/6_final.def \
	  $(REPORTS)/scan_chains.txt $(ECO_DIR)/target.v $(ECO_REPORTS)/scan_chains.txt \
	  $(LEF_FILES) > $(ECO_DIR)/logs/netlist.log 2>&1 || { cat $(ECO_DIR)/logs/netlist.log; exit 1; }
	cat $(ECO_DIR)/logs/netlist.log
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow BASE_DB=$(abspath $(RESULTS))/6_final.odb \
	  SDC_FILE=$(CURDIR)/constraints/func.sdc SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	  DONT_USE_CELLS="$(call flow_variable,DONT_USE_CELLS)" FILL_CELLS="$(call flow_variable,FILL_CELLS)" \
	  ECO_NETLIST_HOOK=$(CURDIR)/tools/eco_netlist.tcl ECO_TARGET=$(abspath $(ECO_DIR))/target.v \
	  DETAILED_ROUTE_ARGS="-droute_end_iter 64 -verbose 1" RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  RESULTS_DIR=$(abspath $(ECO_RESULTS)) CORNERS="slow fast" ECO_SETUP_MARGIN=$(call flow_variable,ECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(call flow_variable,ECO_HOLD_MARGIN) \
	  $(LAYPNR) -threads $(THREADS) -exit eco/clip_layout.tcl > $(ECO_DIR)/logs/layout.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/logs/layout.log; exit 1; }
	grep "^ECO\|ECO-002" $(ECO_DIR)/logs/layout.log | grep -v "beside"
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	touch $@

eco-route: $(ECO_DIR)/route.done

# Final report, extracted timing at both corners, DEF and GDS of the ECO
# No more slew, capacitance or fanout violations than release 1.1 has
$(ECO_DIR)/gds.done: $(ECO_DIR)/route.done
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds
	grep -A3 "^corner" $(ORFS_WORK)/logs/asap7/dpd/eco/6_report.log
	for kind in slew fanout cap; do \
	  base=$$(sed -n "s/^max $$kind violation count //p" $(REPORTS)/6_finish.rpt); \
	  eco=$$(sed -n "s/^max $$kind violation count //p" $(ECO_REPORTS)/6_finish.rpt); \
	  echo "max $$kind violations: release 1.1 $$base, ECO $$eco"; \
	  test -n "$$base" -a -n "$$eco" && [ $$eco -le $$base ] || { echo "eco: FAIL max $$kind violations"; exit 1; }; \
	done
	touch $@

eco-gds: $(ECO_DIR)/gds.done

# Picture of the ECO'd layout with its new cells marked
eco-layout-image: eco-gds
	DEF=$(ECO_RESULTS)/6_final.def CELLS=$(ECO_RESULTS)/eco_cells.txt IMAGE=$(ECO_DIR)/eco_cells.png \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/eco_image.tcl \
	  > $(ECO_DIR)/logs/image.log 2>&1 || { tail -20 $(ECO_DIR)/logs/image.log; exit 1; }
	grep "^image" $(ECO_DIR)/logs/image.log
	convert $(ECO_DIR)/eco_cells.png -resize 560x -colors 64 doc/eco_cells.png

# Views, own checks and the floorplan check of the ECO's layout, on the
# patched sources
ECO_VARIABLES = RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) OWN_DIR=$(ECO_DIR)/own \
  HANDOFF_DIR=$(ECO_DIR)/handoff RTL_SOURCES="$(ECO_RTL)" RTL_ROOT=$(ECO_SOURCES) \
  BENCH_FILES="$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["bench"]["files"]))' 2>/dev/null)"

eco-handoff: eco-gds
	$(MAKE) --no-print-directory handoff $(ECO_VARIABLES)

eco-checks: eco-gds
	$(MAKE) --no-print-directory checks $(ECO_VARIABLES)

eco-checks-faults: eco-gds
	$(MAKE) --no-print-directory checks-faults $(ECO_VARIABLES)
	$(MAKE) --no-print-directory eco-check-floorplan-fault

# The ECO's chains are release 1.1's chains with the new flops inserted. The
# same check must fail against a start report with two flops swapped.
BASE_CHAINS = $(ORFS_WORK)/reports/asap7/dpd/base/scan_chains.txt

eco-check-floorplan-routed: eco-gds
	$(MAKE) --no-print-directory check-floorplan-routed $(ECO_VARIABLES) FLOW_BUILD=$(ECO_DIR) \
	  SCAN_CHAINS_BASE=$(BASE_CHAINS)

eco-check-floorplan-fault: eco-gds
	tclsh tests/cases/chain_swap.tcl $(BASE_CHAINS) 6 100 $(ECO_DIR)/swapped_chains.txt
	! STAGE=placed DEF=$(ECO_RESULTS)/6_final.def SCAN_CHAINS_BASE=$(ECO_DIR)/swapped_chains.txt \
	  $(CHECK_FLOORPLAN) > $(ECO_DIR)/check_swapped.log 2>&1
	grep "^FAIL" $(ECO_DIR)/check_swapped.log
	grep -q "^FAIL  chain 6 is the start's chain 6" $(ECO_DIR)/check_swapped.log && echo "chain fault found as expected"

ECO_SIGNOFF_OUT ?= $(BUILD)/signoff-eco

signoff-eco:
	$(SIGNOFF) run signoff/dpd_eco.toml --out $(ECO_SIGNOFF_OUT) -j 4 $(SIGNOFF_FLAGS)

# Release 1.1 alone, with its own configuration
signoff-1.1:
	$(MAKE) --no-print-directory gds
	status=0; \
	for step in handoff checks check-floorplan-routed signoff-only; do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff-1.1: make $$step failed"; status=1; }; \
	done; \
	exit $$status
