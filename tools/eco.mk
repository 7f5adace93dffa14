# Metal-only change of release 2.1 (WRO sticky bit and metal revision) on the
# routed layout of release 2.0: patched sources, their synthesis (gatesyn),
# the metal-only stage (laypnr), the finishing steps of
# OpenROAD-flow-scripts, equivalence (eqcheck), the change's own checks and
# its sign-off
#
# The Makefile does not include this file. From release 3.1 dpd is laid out
# whole from sources that hold the change, so the metal-only stage, eco/ and
# signoff/dpd_wro.toml run only in a checkout of commit 9d80069, whose
# sources are release 2.0's.

ECO_DIR = $(BUILD)/eco
ECO_SOURCES = $(ECO_DIR)/src
ECO_FLOW = $(ECO_DIR)/flow
ECO_RESULTS = $(ORFS_WORK)/results/asap7/dpd/eco
ECO_REPORTS = $(ORFS_WORK)/reports/asap7/dpd/eco
ECO_PATCH = eco/wro.patch
BASE_DEF_SUM = runs/release-2.0.sha256
ECO_RTL = $(ECO_SOURCES)/rtl/dpd_pkg.sv $(filter-out $(ECO_SOURCES)/rtl/dpd_pkg.sv,$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv)))
ECO_PATCHED = rtl model tb sim tests design.json

.PHONY: eco-source eco-unit eco-bench eco-synth eco-route eco-gds eco-paths eco-equiv eco-equiv-fault \
  eco-layers eco-layers-fault eco-image eco-handoff eco-checks eco-checks-faults eco-check-floorplan-routed \
  eco-compare-views signoff-eco

# Patched copy of the release 2.0 sources
# design.json of the copy names its files by relative paths from the project's
# root, as the sign-off command reads them. An absolute path would lead the
# command's copy of the project for a fault back to this build's sources.
$(ECO_DIR)/source.key: FORCE
	$(call content_key,tools/eco.mk $(ECO_PATCH) $(shell find $(ECO_PATCHED) -type f | sort),true)

$(ECO_DIR)/source.done: $(ECO_DIR)/source.key
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r $(ECO_PATCHED) $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); root = sys.argv[2]; \
	  d["files"] = [root + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
	  d["model"] = root + "/" + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO_SOURCES)/design.json $(ECO_SOURCES) $(ECO_DIR)/design.json
	touch $@

eco-source: $(ECO_DIR)/source.done

# Testbench and unit testbenches of the patched copy
eco-bench: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCES) -f tb/bench.mk bench BUILD=$(abspath $(ECO_DIR))/bench \
	  BENCH_JOBS=$(THREADS)

eco-unit: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCES) -f tb/bench.mk unit BUILD=$(abspath $(ECO_DIR))/bench \
	  BENCH_JOBS=$(THREADS)

# Synthesis of the patched RTL with the project's script, the reference of
# the equivalence checks
eco-synth: eco-source
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)"

# Metal-only stage on release 2.0's routed layout
# The start is checked against the routed DEF of the release 2.0 run. The
# netlist step maps the change onto spares and proves it by simulation, the
# router routes the changed nets with every other net held, and their wiring
# goes into release 2.0's DEF.
ECO_ROUTE_INPUTS = $(ECO_FLOW)/synth.key $(FLOW_BUILD)/gds.key eco/wro_netlist.py eco/wro_route.tcl \
  eco/wro_splice.py eco/wro_readback.tcl scripts/read_lef.tcl $(BASE_DEF_SUM)
SS_FUNCTIONS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))

$(ECO_DIR)/route.key: eco-synth gds FORCE
	$(call content_key,$(ECO_ROUTE_INPUTS),$(LAYPNR) --version)

$(ECO_DIR)/route.done: $(ECO_DIR)/route.key
	@cd $(RESULTS) && sha256sum --quiet -c $(CURDIR)/$(BASE_DEF_SUM) \
	  || { echo "eco: $(RESULTS)/6_final.def is not the routed layout of release 2.0"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_DIR)/route && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_DIR)/route
	python3 eco/wro_netlist.py $(RESULTS)/6_final.v $(RESULTS)/6_final.def $(ECO_FLOW)/synth/dpd.v \
	  $(ECO_DIR)/route/edits.txt $(ECO_DIR)/route/registers.txt $(ECO_DIR)/route/netlist.txt $(SS_FUNCTIONS) \
	  > $(ECO_DIR)/route/netlist.log 2>&1 || { tail -20 $(ECO_DIR)/route/netlist.log; exit 1; }
	grep "^simulated\|^used" $(ECO_DIR)/route/netlist.log
	BASE_DB=$(abspath $(RESULTS))/6_final.odb EDITS=$(abspath $(ECO_DIR))/route/edits.txt ECO_DIR=$(abspath $(ECO_DIR))/route \
	  $(LAYPNR) -threads $(THREADS) -exit eco/wro_route.tcl > $(ECO_DIR)/route/route.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/route/route.log; exit 1; }
	grep "^ECO: [0-9]\|DRT-0199" $(ECO_DIR)/route/route.log | tail -4
	python3 eco/wro_splice.py $(RESULTS)/6_final.def $(ECO_DIR)/route/changed_nets.def \
	  $(ECO_DIR)/route/changed_nets.txt $(ECO_DIR)/route/eco.def
	PLATFORM_DIR=$(PLATFORM_DIR) SCRIPTS_DIR=$(CURDIR)/scripts ECO_DEF=$(abspath $(ECO_DIR))/route/eco.def \
	  ECO_DIR=$(abspath $(ECO_DIR))/route RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
	  $(LAYPNR) -threads $(THREADS) -exit eco/wro_readback.tcl > $(ECO_DIR)/route/readback.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/route/readback.log; exit 1; }
	grep "^ECO\|DRT-9903" $(ECO_DIR)/route/readback.log
	grep -q "DRT-9903\] check_drc: 0 violations\.$$" $(ECO_DIR)/route/readback.log \
	  || { echo "eco: FAIL the routing check of the whole layout finds violations"; exit 1; }
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(REPORTS)/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt
	touch $@

eco-route: $(ECO_DIR)/route.done

# Final report, extracted timing at both corners, DEF and GDS of the change
# No more slew, capacitance or fanout violations than release 2.0 has
$(ECO_DIR)/gds.done: $(ECO_DIR)/route.done
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds
	grep -A3 "^corner" $(ORFS_WORK)/logs/asap7/dpd/eco/6_report.log
	for kind in slew fanout cap; do \
	  base=$$(sed -n "s/^max $$kind violation count //p" $(REPORTS)/6_finish.rpt); \
	  eco=$$(sed -n "s/^max $$kind violation count //p" $(ECO_REPORTS)/6_finish.rpt); \
	  echo "max $$kind violations: release 2.0 $$base, release 2.1 $$eco"; \
	  test -n "$$base" -a -n "$$eco" && [ $$eco -le $$base ] || { echo "eco: FAIL max $$kind violations"; exit 1; }; \
	done
	touch $@

eco-gds: $(ECO_DIR)/gds.done

# Setup, hold, slew and load of the new and changed nets at both corners,
# each corner in a run of its own
eco-paths: eco-gds
	for corner in SS FF; do \
	  CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow DB=$(abspath $(ECO_RESULTS))/6_final.odb \
	    SPEF=$(abspath $(ECO_RESULTS))/6_final.spef SDC=constraints/func.sdc \
	    NETS=$(abspath $(ECO_DIR))/route/changed_nets.txt REGISTERS=$(abspath $(ECO_DIR))/route/registers.txt \
	    $(LAYPNR) -threads $(THREADS) -exit eco/wro_paths.tcl > $(ECO_DIR)/paths_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/paths_$$corner.log; exit 1; }; \
	  grep "^paths" $(ECO_DIR)/paths_$$corner.log; \
	done

# Equivalence of the routed netlist of the change with the synthesized
# netlist of the patched RTL, register by register. The spare flops in use
# take the names of the registers that they hold, and the unused spares are
# left out.
ECO_EQUIV_DIR = $(or $(realpath $(ECO_DIR)),$(error $(ECO_DIR) does not exist yet))/equiv
ECO_REGISTERS ?= $(ECO_DIR)/route/registers.txt

define eco_equiv_run
	rm -rf $(ECO_EQUIV_DIR)/$(1) && mkdir -p $(ECO_EQUIV_DIR)/$(1)/in
	tclsh tools/drop_port.tcl scan_out $(ECO_FLOW)/synth/dpd.v $(ECO_EQUIV_DIR)/$(1)/in/golden.v
	tclsh tools/drop_port.tcl scan_out $(ECO_RESULTS)/6_final.v $(ECO_EQUIV_DIR)/$(1)/in/ports.v
	tclsh tools/drop_spares.tcl $(ECO_EQUIV_DIR)/$(1)/in/ports.v $(ECO_EQUIV_DIR)/$(1)/in/kept.v | cut -c1-120
	tclsh tools/rename_registers.tcl $(2) $(ECO_EQUIV_DIR)/$(1)/in/kept.v $(ECO_EQUIV_DIR)/$(1)/in/candidate.v
	$(call equiv_job,'in/golden.v','in/candidate.v',echo "registers: paired"; echo "control_rule: off";,$(1)/job.yaml,$(ECO_EQUIV_DIR))
	cd $(ECO_EQUIV_DIR)/$(1) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; echo "exit $$?" >> $(ECO_EQUIV_DIR)/$(1)/equiv.log
	grep "Verdict\|^exit" $(ECO_EQUIV_DIR)/$(1)/equiv.log | cut -c1-200
endef

eco-equiv: eco-gds
	$(call eco_equiv_run,proof,$(ECO_REGISTERS))
	grep -q "^exit 0" $(ECO_EQUIV_DIR)/proof/equiv.log

# The same proof with the flops of the head copy and the last copy swapped
# in the map must fail.
eco-equiv-fault: eco-gds
	mkdir -p $(ECO_EQUIV_DIR)
	awk '$$2 ~ /job_sticky\[0\]/ { head = $$1 } $$2 ~ /job_sticky\[2\]/ { last = $$1 } { line[NR] = $$0 } \
	  END { for (i = 1; i <= NR; i++) { l = line[i]; if (l ~ /job_sticky\[0\]/) sub(head, last, l); \
	  else if (l ~ /job_sticky\[2\]/) sub(last, head, l); print l } }' $(ECO_REGISTERS) > $(ECO_EQUIV_DIR)/swapped.txt
	! diff -q $(ECO_REGISTERS) $(ECO_EQUIV_DIR)/swapped.txt > /dev/null
	$(call eco_equiv_run,swapped,$(ECO_EQUIV_DIR)/swapped.txt)
	grep -q "^exit 1" $(ECO_EQUIV_DIR)/swapped/equiv.log && echo "swapped copies found as expected"

# Masks: shapes added and removed on each layer between release 2.0's GDS and
# the change's. Only M1 to M4 and V1 to V3 may differ.
ECO_LAYERS = M1 V1 M2 V2 M3 V3 M4

eco-layers: eco-gds
	python3 scripts/compare_masks.py $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	  $(PLATFORM_DIR)/KLayout/asap7.lyp $(ECO_LAYERS) > $(ECO_DIR)/masks.log 2>&1; status=$$?; cat $(ECO_DIR)/masks.log; exit $$status

# The same comparison with a shape added on M5 and one removed from V4
eco-layers-fault: eco-gds
	python3 tests/cases/masks_upper_change.py $(ECO_RESULTS)/6_final.gds $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  $(ECO_DIR)/upper_change.gds
	! python3 scripts/compare_masks.py $(RESULTS)/6_final.gds $(ECO_DIR)/upper_change.gds \
	  $(PLATFORM_DIR)/KLayout/asap7.lyp $(ECO_LAYERS) > $(ECO_DIR)/masks_fault.log 2>&1
	grep "FAIL" $(ECO_DIR)/masks_fault.log
	grep -q "^masks FAIL M5 " $(ECO_DIR)/masks_fault.log && grep -q "^masks FAIL V4 " $(ECO_DIR)/masks_fault.log \
	  && echo "upper mask changes found as expected"

# Picture of the spares in use and the nets routed again
eco-image: eco-handoff
	awk -F'\t' 'NR > 1 && $$9 != "-" && $$9 != "" { print $$1, $$2, $$3, $$4 }' $(ECO_DIR)/handoff/spare_cells.tsv \
	  > $(ECO_DIR)/used_spares.txt
	test -s $(ECO_DIR)/used_spares.txt || { echo "eco-image: no spare in use in $(ECO_DIR)/handoff/spare_cells.tsv"; exit 1; }
	DEF=$(ECO_RESULTS)/6_final.def CELLS=$(ECO_DIR)/used_spares.txt NETS=$(ECO_DIR)/route/changed_nets.txt \
	  BASE_DEF=$(RESULTS)/6_final.def AREA="20 45 90 95" \
	  IMAGE=$(ECO_DIR)/wro_change.png FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit scripts/marked_image.tcl > $(ECO_DIR)/image.log 2>&1 || { tail -20 $(ECO_DIR)/image.log; exit 1; }
	grep "^image" $(ECO_DIR)/image.log
	convert $(ECO_DIR)/wro_change.png -resize 560x -colors 64 runs/wro_change.png

# Views, own checks and the floorplan check of the change's layout, on the
# patched sources
ECO_VARIABLES = RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) OWN_DIR=$(ECO_DIR)/own \
  HANDOFF_DIR=$(ECO_DIR)/handoff RTL_SOURCES="$(ECO_RTL)" RTL_ROOT=$(ECO_SOURCES) XPROP_ARGS=+id_high=0001 \
  BENCH_FILES="$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["bench"]["files"]))' 2>/dev/null)"

eco-handoff: eco-gds
	$(MAKE) --no-print-directory handoff $(ECO_VARIABLES)

eco-checks: eco-gds
	$(MAKE) --no-print-directory checks $(ECO_VARIABLES)

eco-checks-faults: eco-gds
	$(MAKE) --no-print-directory checks-faults $(ECO_VARIABLES)

# The chains of the change are release 2.0's chains, flop for flop.
BASE_CHAINS = $(REPORTS)/scan_chains.txt

eco-check-floorplan-routed: eco-gds
	$(MAKE) --no-print-directory check-floorplan-routed $(ECO_VARIABLES) FLOW_BUILD=$(ECO_DIR) \
	  SCAN_CHAINS_BASE=$(BASE_CHAINS)

# Pins, outline and grid against release 2.0's hand-off views and DEF
eco-compare-views: eco-handoff
	$(MAKE) --no-print-directory compare-views HANDOFF_DIR=$(ECO_DIR)/handoff RESULTS=$(ECO_RESULTS) \
	  FLOW_BUILD=$(ECO_DIR) BASE_VIEWS=$(HANDOFF_DIR) BASE_DEF=$(RESULTS)/6_final.def

ECO_SIGNOFF_OUT ?= $(BUILD)/signoff-eco

signoff-eco:
	$(SIGNOFF) run signoff/dpd_wro.toml -D flow=$(FLOW_BUILD) -D eco=$(ECO_DIR) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
