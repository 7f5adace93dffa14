# Synthesis (gatesyn), floorplan and placement (laypnr running
# OpenROAD-flow-scripts), equivalence (eqcheck) and the CI checks

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(BUILD)/flow
THREADS ?= 6

# The macro: dpd, or its derivative dpd_t3 at three terms per branch
TOP ?= dpd
TERMS ?= 2

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SRAMS := fakeram7_64x28 fakeram_256x64 fakeram_256x128
# dpd's RTL is the copy with release 2.1's change (tools/dpd.mk); the
# derivative's targets name their own copy.
RTL_FILES ?= $(addprefix $(DPD_SOURCES)/,$(call design_list,d["files"]))
SOURCE_DONE ?= $(DPD_DIR)/source.done

SYNTH_OUT := $(FLOW_BUILD)/synth
comma := ,
ORFS_WORK := $(FLOW_BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
  WORK_HOME=$(abspath $(ORFS_WORK)) OPENROAD_EXE=$(shell command -v $(LAYPNR)) \
  NUM_CORES=$(THREADS) TOP=$(TOP) TERMS=$(TERMS)

.PHONY: synth floorplan place cts route gds layout-image spare-image handoff compare-views compare-views-fault signoff dpd-signoff signoff-only release flow-gates place-timing equiv equiv-only check-floorplan check-floorplan-routed check-floorplan-faults ci FORCE

# A stage runs again when the content of its inputs changes, whatever their
# dates. Its key file holds a hash of them and is rewritten only when that
# hash moves, so make sees the key newer than the stage only then.
define content_key
	@mkdir -p $(dir $@)
	@{ $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
include flow/cell_list.mk
SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc tools/synth.tcl flow/cell_list.mk /opt/signoff/sdc.tcl

$(FLOW_BUILD)/synth.key: $(SOURCE_DONE) FORCE
	$(call content_key,$(SYNTH_INPUTS),$(GATESYN) --version; echo $(TOP) $(RTL_FILES))

# The RTL is copied first, so that the equivalence check later reads exactly
# the text that was synthesized.
SYNTH_RTL = $(addprefix $(SYNTH_OUT)/rtl/,$(notdir $(RTL_FILES)))

$(FLOW_BUILD)/synth.done: $(FLOW_BUILD)/synth.key
	rm -rf $(SYNTH_OUT) && mkdir -p $(SYNTH_OUT)/rtl
	cp $(RTL_FILES) $(SYNTH_OUT)/rtl/
	TOP=$(TOP) SYNTH_DIR=$(SYNTH_OUT) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) RTL_FILES="$(SYNTH_RTL)" \
	  DONT_USE_CELLS="$(FRACTIONAL_CELLS) $(SEQUENTIAL_CELLS)" \
	  $(GATESYN) tools/synth.tcl > $(SYNTH_OUT)/synth.log 2>&1 || { tail -30 $(SYNTH_OUT)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_OUT)/synth.log
	touch $@

synth: $(FLOW_BUILD)/synth.done

# Floorplan: outline, pins, macros, scan flops, taps and power grid
FLOORPLAN_INPUTS = $(SYNTH_OUT)/$(TOP).v $(SYNTH_OUT)/area.tsv flow/config.mk flow/cell_list.mk flow/outline.tcl \
  flow/floorplan.tcl flow/scan_swap.tcl flow/taps.tcl flow/grid.tcl flow/floorplan_done.tcl \
  constraints/func.sdc
LEF_FILES = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(SRAMS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(FLOW_BUILD)/floorplan.key: $(FLOW_BUILD)/synth.done FORCE
	$(call content_key,$(FLOORPLAN_INPUTS),$(LAYPNR) --version; echo $(FLOW_HOME))

$(FLOW_BUILD)/floorplan.done: $(FLOW_BUILD)/floorplan.key
	tclsh flow/outline.tcl $(TOP) $(SYNTH_OUT)/area.tsv $(LEF_FILES) > $(FLOW_BUILD)/outline.mk
	cat $(FLOW_BUILD)/outline.mk
	@grep -q "^# fixed core" $(FLOW_BUILD)/outline.mk \
	  || { echo "floorplan: no outline is fixed for $(TOP) in flow/config.mk"; exit 1; }
	rm -rf $(ORFS_WORK) && mkdir -p $(RESULTS)
	cp $(SYNTH_OUT)/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

floorplan: $(FLOW_BUILD)/floorplan.done

# Placement: global placement, scan stitching, repair and detailed placement
PLACE_INPUTS = $(FLOW_BUILD)/floorplan.key flow/global_place_done.tcl flow/spares.tcl flow/scan_units.tcl \
  flow/scan_stitch.tcl flow/place_repair.tcl flow/place_done.tcl

$(FLOW_BUILD)/place.key: $(FLOW_BUILD)/floorplan.done FORCE
	$(call content_key,$(PLACE_INPUTS),$(LAYPNR) --version)

$(FLOW_BUILD)/place.done: $(FLOW_BUILD)/place.key
	$(ORFS) do-place
	touch $@

place: $(FLOW_BUILD)/place.done

# Gates on the placed design
PLACED_DB = $(RESULTS)/3_place.odb
PLACED_DEF = $(RESULTS)/3_place.def

flow-gates: place
	DB=$(abspath $(PLACED_DB)) SDC=constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYPNR) -threads $(THREADS) --no-guess --run-record $(FLOW_BUILD)/gates.json \
	  -exit tools/check_place.tcl > $(FLOW_BUILD)/gates.log 2>&1 \
	  || { grep -v "^read" $(FLOW_BUILD)/gates.log | tail -20; exit 1; }
	grep "Check\|run ends" $(FLOW_BUILD)/gates.log

# Setup timing at the slow corner, worst paths by unit
place-timing: place
	DB=$(abspath $(PLACED_DB)) FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -threads $(THREADS) \
	  -exit scripts/timing_report.tcl > $(FLOW_BUILD)/place_timing.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/place_timing.log; exit 1; }
	grep -A20 "^worst slack" $(FLOW_BUILD)/place_timing.log

# Equivalence of the placed netlist with the RTL
# The proof goes in two steps that chain: the synthesized netlist against the
# RTL, guided by the synthesis hints, then the placed netlist against the
# synthesized one, register by register. Scan is compared in functional mode,
# with scan_en held low and the scan outputs taken off both sides of the
# second step. The spare cells are taken off the placed side.
#
# The RTL reads past the end of some arrays and leaves the result unknown, so
# an unknown of the RTL may take any value. Repair rebuilds logic ahead of
# registers, which the second step would flag as pulses that the synthesized
# gates cannot make, so pulses are judged in the first step alone. The
# checker refuses links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level below.
EQUIV_DIR = $(or $(realpath $(FLOW_BUILD)),$(error $(FLOW_BUILD) does not exist yet, so run make place first))/equiv
MACRO_LIBS = $(foreach macro,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
STD_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

define equiv_job
	{ echo "input_paths:"; \
	  echo "  - $(1)"; \
	  echo "  - $(2)"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(echo $(STD_LIBS) $(MACRO_LIBS) | sed "s/ /, /g")]"; \
	  echo "clock: ['clk']"; \
	  echo "clock_gates: as_enables"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_L]"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  $(3) } > $(or $(5),$(EQUIV_DIR))/$(4)
endef

equiv: place
	$(MAKE) --no-print-directory equiv-only

equiv-only:
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(STD_LIBS) $(MACRO_LIBS)) \
	  -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(SYNTH_OUT)/$(TOP).v $(EQUIV_DIR)/in/synth.v
	cp -r $(SYNTH_OUT)/hints $(EQUIV_DIR)/in/hints
	tclsh tools/drop_port.tcl scan_out $(SYNTH_OUT)/$(TOP).v $(EQUIV_DIR)/in/synth_functional.v
	tclsh tools/drop_port.tcl scan_out $(RESULTS)/3_place.v $(EQUIV_DIR)/in/placed_ports.v
	tclsh tools/drop_spares.tcl $(EQUIV_DIR)/in/placed_ports.v $(EQUIV_DIR)/in/placed_functional.v
	$(call equiv_job,['in/ref.v'$(comma) 'in/ref.v.boxes'],['in/synth.v'$(comma) 'in/ref.v.boxes'],\
	  echo "mode: replace"; echo "golden_x: dont_care"; echo "coarse_cells: true"; \
	  echo "reset: {rst_n: 0}"; echo "reset_cycles: 8"; echo "hints: ['in/hints']";,rtl_synth.yaml)
	$(call equiv_job,'in/synth_functional.v','in/placed_functional.v',echo "registers: paired"; echo "control_rule: off";,synth_placed.yaml)
	cd $(EQUIV_DIR) && $(EQCHECK) --config rtl_synth.yaml > rtl_synth.log 2>&1 || { tail -20 rtl_synth.log; exit 1; }
	tail -2 $(EQUIV_DIR)/rtl_synth.log
	cd $(EQUIV_DIR) && $(EQCHECK) --config synth_placed.yaml > synth_placed.log 2>&1 || { tail -20 synth_placed.log; exit 1; }
	tail -2 $(EQUIV_DIR)/synth_placed.log

# Floorplan and scan targets
FLOORPLAN_DEF = $(RESULTS)/2_floorplan.def
CHECK_FLOORPLAN = TERMS=$(TERMS) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -threads $(THREADS) -exit scripts/check_floorplan.tcl

# A run of the check that fails only on items that signoff/pending lists as
# open misses of this macro (key TOP-floorplan-ITEM, ITEM the word after
# FAIL) passes with each listed miss named; any other failure, or a log
# without the check's verdict, fails. $(1) is the log, $(2) the lines shown.
floorplan_verdict = status=$$?; grep "$(2)" $(1); [ $$status -eq 0 ] || { \
  grep -q "^FLOORPLAN CHECK FAILED" $(1) || exit 1; \
  for item in $$(awk '$$1 == "FAIL" { print $$2 }' $(1)); do \
    grep -q "^$(TOP)-floorplan-$$item " signoff/pending 2>/dev/null || exit 1; \
    echo "floorplan: $$item fails, a miss listed in signoff/pending"; \
  done; }

check-floorplan: place
	STAGE=floorplan DEF=$(FLOORPLAN_DEF) $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	  $(call floorplan_verdict,$(FLOW_BUILD)/check_floorplan.log,^pass\|^FAIL\|CHECK)
	STAGE=placed DEF=$(PLACED_DEF) $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_placed.log 2>&1; \
	  $(call floorplan_verdict,$(FLOW_BUILD)/check_placed.log,^FAIL\|CHECK)

# The chains are cut again along the clock tree once it is built, so the
# same check runs on the routed layout too.
check-floorplan-routed:
	@test -f $(RESULTS)/6_final.def || { echo "FAIL no routed layout $(RESULTS)/6_final.def"; exit 1; }
	STAGE=placed DEF=$(RESULTS)/6_final.def $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_routed.log 2>&1; \
	  status=$$?; grep "^FAIL\|chains balanced\|start's chain\|chains hold\|every scan flop on\|CHECK" $(FLOW_BUILD)/check_routed.log; exit $$status

# The same check must fail on a layout with known faults, and name each one.
check-floorplan-faults: place
	DEF=$(PLACED_DEF) FAULTY_DEF=$(FLOW_BUILD)/faulty.def FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit tests/cases/floorplan_faults.tcl > $(FLOW_BUILD)/faulty.log 2>&1
	! ( STAGE=placed DEF=$(FLOW_BUILD)/faulty.def $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_faulty.log 2>&1; \
	  $(call floorplan_verdict,$(FLOW_BUILD)/check_faulty.log,^FAIL) )
	grep -q "^FAIL .*mirrored, pins east" $(FLOW_BUILD)/check_faulty.log
	grep -q "^FAIL  clk on the north edge" $(FLOW_BUILD)/check_faulty.log
	grep -q "^FAIL  chain 3 runs" $(FLOW_BUILD)/check_faulty.log

# Continuous integration
SIGNOFF ?= signoff
# jobs of each whole sign-off run
SIGNOFF_JOBS ?= 4

# The sign-off runs go in the background while the unit testbenches and the
# flow through placement run: dpd's with mutants and coverage on 6 jobs, and
# the derivative's design and bench on 3, beside THREADS of the flow. The
# early sign-off needs the placed layout, so it comes last, and the
# derivative, which CI does not place, has it on its synthesized netlist.
T3_SYNTH_NETLIST = $(BUILD)/t3/flow/synth/dpd_t3.v

ci:
	$(MAKE) --no-print-directory dpd-source t3-source
	{ $(SIGNOFF) run signoff/dpd_t3.toml --only design,bench --out $(BUILD)/signoff-ci-t3 -j 3 \
	  > $(BUILD)/signoff-ci-t3.log 2>&1; echo $$? > $(BUILD)/signoff-ci-t3.status; } & \
	{ $(SIGNOFF) run signoff/dpd.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci -j 6 \
	  > $(BUILD)/signoff-ci.log 2>&1; echo $$? > $(BUILD)/signoff-ci.status; } & \
	$(MAKE) --no-print-directory dpd-unit t3-unit BENCH_JOBS=$(THREADS) && \
	$(MAKE) --no-print-directory flow-gates equiv check-floorplan check-floorplan-faults check-cells check-spares t3-synth; \
	status=$$?; wait; cat $(BUILD)/signoff-ci.log $(BUILD)/signoff-ci-t3.log; \
	[ $$status -eq 0 ] && for run in signoff-ci signoff-ci-t3; do \
	  [ "$$(cat $(BUILD)/$$run.status)" = 0 ] || exit 1; done
	{ $(SIGNOFF) run signoff/dpd_t3.toml --early $(T3_SYNTH_NETLIST) --out $(BUILD)/signoff-early-t3 -j 3 \
	  > $(BUILD)/signoff-early-t3.log 2>&1; echo $$? > $(BUILD)/signoff-early-t3.status; } & \
	$(SIGNOFF) run signoff/dpd.toml --early $(PLACED_DEF) --out $(BUILD)/signoff-early -j $(THREADS); \
	status=$$?; wait; cat $(BUILD)/signoff-early-t3.log; \
	[ $$status -eq 0 ] && [ "$$(cat $(BUILD)/signoff-early-t3.status)" = 0 ]

# Clock tree, with timing repair at both corners
CTS_INPUTS = $(FLOW_BUILD)/place.key flow/cts_prepare.tcl flow/scan_order.tcl flow/cts_done.tcl

$(FLOW_BUILD)/cts.key: $(FLOW_BUILD)/place.done FORCE
	$(call content_key,$(CTS_INPUTS),$(LAYPNR) --version)

$(FLOW_BUILD)/cts.done: $(FLOW_BUILD)/cts.key
	$(ORFS) do-cts
	touch $@

cts: $(FLOW_BUILD)/cts.done

# Global and detailed routing, with filler cells
ROUTE_INPUTS = $(FLOW_BUILD)/cts.key flow/eco.tcl

$(FLOW_BUILD)/route.key: $(FLOW_BUILD)/cts.done FORCE
	$(call content_key,$(ROUTE_INPUTS),$(LAYPNR) --version)

$(FLOW_BUILD)/route.done: $(FLOW_BUILD)/route.key
	$(ORFS) do-grt
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -h "GRT-9038\|DRT-0199" $(ORFS_WORK)/logs/asap7/$(TOP)/base/5_*.log | tail -2
	touch $@

route: $(FLOW_BUILD)/route.done

# Final report, extracted timing at both corners, DEF and GDS
GDS_INPUTS = $(FLOW_BUILD)/route.key flow/final_report.tcl flow/final_done.tcl

$(FLOW_BUILD)/gds.key: $(FLOW_BUILD)/route.done FORCE
	$(call content_key,$(GDS_INPUTS),$(LAYPNR) --version; klayout -v)

$(FLOW_BUILD)/gds.done: $(FLOW_BUILD)/gds.key
	$(ORFS) do-finish do-gds
	grep -A3 "^corner" $(ORFS_WORK)/logs/asap7/$(TOP)/base/6_report.log
	touch $@

gds: $(FLOW_BUILD)/gds.done

# Picture of the routed layout
LAYOUT_IMAGE ?= doc/layout.png

layout-image: gds
	DEF=$(RESULTS)/6_final.def IMAGE=$(FLOW_BUILD)/layout.png FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit scripts/layout_image.tcl > $(FLOW_BUILD)/layout_image.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/layout_image.log; exit 1; }
	convert $(FLOW_BUILD)/layout.png -resize 560x -colors 64 $(LAYOUT_IMAGE)

# Picture of the spare clusters, from the spare-cell report of the hand-off
SPARE_IMAGE ?= runs/spare_clusters.png

spare-image:
	@test -f $(HANDOFF_DIR)/spare_cells.tsv || { echo "spare-image: no $(HANDOFF_DIR)/spare_cells.tsv (make handoff)"; exit 1; }
	awk -F'\t' 'NR > 1 { x[$$5] += $$3; y[$$5] += $$4; n[$$5]++ } \
	  END { for (c in n) printf "%s cluster %.2f %.2f\n", c, x[c] / n[c], y[c] / n[c] }' \
	  $(HANDOFF_DIR)/spare_cells.tsv | sort -V > $(FLOW_BUILD)/spare_clusters.txt
	DEF=$(RESULTS)/6_final.def CELLS=$(FLOW_BUILD)/spare_clusters.txt IMAGE=$(FLOW_BUILD)/spare_clusters.png \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/marked_image.tcl \
	  > $(FLOW_BUILD)/spare_image.log 2>&1 || { tail -20 $(FLOW_BUILD)/spare_image.log; exit 1; }
	grep "^image" $(FLOW_BUILD)/spare_image.log
	convert $(FLOW_BUILD)/spare_clusters.png -resize 560x -colors 64 $(SPARE_IMAGE)

# Hand-off views of the routed design
# They are taken from the flow's results as they stand, with no dependence
# on the stages, so that a change of the RTL never rebuilds a finished
# layout just for its views. make signoff builds the layout first.
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_RESULTS = $(addprefix $(RESULTS)/6_final.,odb gds v spef)

handoff:
	@for file in $(HANDOFF_RESULTS); do \
	  test -f $$file || { echo "handoff FAIL no $$file, so the layout is not finished (make gds)"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_DIR)/logs
	rm -f $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc) \
	  $(HANDOFF_DIR)/spare_cells.tsv
	cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(RESULTS)/6_final.v $(HANDOFF_DIR)/$(TOP).v
	for mode in func shift; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) DB=$(abspath $(RESULTS))/6_final.odb SPEF=$(abspath $(RESULTS))/6_final.spef \
	    SDC=constraints/$$mode.sdc OUT=$(abspath $(HANDOFF_DIR))/$(TOP)_$$mode.sdc \
	    $(LAYPNR) -threads $(THREADS) -exit flow/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/sdc_$$mode.log; exit 1; }; \
	done
	DB=$(abspath $(RESULTS))/6_final.odb HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	  $(LAYPNR) -threads $(THREADS) -exit flow/handoff_abstract.tcl > $(HANDOFF_DIR)/logs/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/abstract.log; exit 1; }
	for corner in SS FF; do \
	  CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) DB=$(abspath $(RESULTS))/6_final.odb SDC=constraints/func.sdc \
	    HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) $(LAYPNR) -threads $(THREADS) -exit flow/handoff_timing.tcl \
	    > $(HANDOFF_DIR)/logs/timing_$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/timing_$$corner.log; exit 1; }; \
	done
	DEF=$(RESULTS)/6_final.def SPARE_REPORT=$(HANDOFF_DIR)/spare_cells.tsv FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -threads $(THREADS) -exit scripts/spare_report.tcl > $(HANDOFF_DIR)/logs/spares.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/spares.log; exit 1; }
	TOP=$(TOP) TERMS=$(TERMS) HANDOFF_DIR=$(HANDOFF_DIR) INTERFACE=doc/interface.rst FLOW_SPEF=$(RESULTS)/6_final.spef \
	  tclsh scripts/check_handoff.tcl > $(HANDOFF_DIR)/logs/check.log 2>&1; \
	  status=$$?; cat $(HANDOFF_DIR)/logs/check.log; exit $$status
	ls -l $(HANDOFF_DIR)

# Floorplan and integrator's views against an earlier release
# BASE_VIEWS and BASE_DEF name the earlier release's hand-off folder and
# routed DEF, from a release build of its commit in a clone.
compare-views:
	@test -n "$(BASE_VIEWS)" -a -n "$(BASE_DEF)" || { echo "views FAIL give BASE_VIEWS and BASE_DEF"; exit 1; }
	tclsh scripts/compare_views.tcl $(BASE_VIEWS) $(BASE_DEF) $(HANDOFF_DIR) $(RESULTS)/6_final.def \
	  > $(FLOW_BUILD)/compare_views.log 2>&1; status=$$?; cat $(FLOW_BUILD)/compare_views.log; exit $$status

# The same comparison with one pin moved and one SRAM turned in the new DEF
compare-views-fault:
	@test -n "$(BASE_VIEWS)" -a -n "$(BASE_DEF)" || { echo "views FAIL give BASE_VIEWS and BASE_DEF"; exit 1; }
	tclsh tests/cases/views_moved_pin.tcl $(RESULTS)/6_final.def $(FLOW_BUILD)/moved_pin.def
	! tclsh scripts/compare_views.tcl $(BASE_VIEWS) $(BASE_DEF) $(HANDOFF_DIR) $(FLOW_BUILD)/moved_pin.def \
	  > $(FLOW_BUILD)/compare_views_fault.log 2>&1
	grep "FAIL" $(FLOW_BUILD)/compare_views_fault.log
	grep -q "^views FAIL def pins: .*clk place" $(FLOW_BUILD)/compare_views_fault.log
	grep -q "^views FAIL def macros: .*moved or turned" $(FLOW_BUILD)/compare_views_fault.log
	@echo "moved pin and turned SRAM found as expected"

# Whole sign-off of the routed design, both modes and every corner
# After the layout, the hand-off views, the own checks and the sign-off
# command each run even where an earlier one fails, so that one run shows
# every miss. The target fails if any of them does.
SIGNOFF_OUT ?= $(BUILD)/signoff

# Both macros are laid out side by side, on THREADS each, the derivative's
# log in a file of its own. Then each gets its hand-off views, own checks,
# floorplan check and sign-off, the two sign-off runs side by side on
# SIGNOFF_JOBS each.
signoff:
	@mkdir -p $(BUILD)
	{ $(MAKE) --no-print-directory t3-gds > $(BUILD)/signoff-t3-layout.log 2>&1; \
	  echo $$? > $(BUILD)/signoff-t3-layout.status; } & \
	$(MAKE) --no-print-directory gds; dpd=$$?; wait; \
	tail -5 $(BUILD)/signoff-t3-layout.log; \
	[ $$dpd -eq 0 ] || { echo "signoff: make gds failed"; exit 1; }; \
	[ "$$(cat $(BUILD)/signoff-t3-layout.status)" = 0 ] || { echo "signoff: make t3-gds failed"; exit 1; }
	{ $(MAKE) --no-print-directory t3-signoff > $(BUILD)/signoff-t3.log 2>&1; \
	  echo $$? > $(BUILD)/signoff-t3.status; } & \
	$(MAKE) --no-print-directory dpd-signoff; dpd=$$?; wait; \
	tail -30 $(BUILD)/signoff-t3.log; \
	[ $$dpd -eq 0 ] || { echo "signoff: make dpd-signoff failed"; exit 1; }; \
	[ "$$(cat $(BUILD)/signoff-t3.status)" = 0 ] || { echo "signoff: make t3-signoff failed"; exit 1; }

# Whole sign-off of dpd's routed layout: the copy's testbenches, hand-off
# views, own checks, floorplan check and the sign-off command, each run even
# where an earlier one fails, so that one run shows every miss.
dpd-signoff:
	$(MAKE) --no-print-directory gds
	status=0; \
	for step in dpd-bench dpd-unit handoff checks check-floorplan-routed signoff-only; do \
	  $(MAKE) --no-print-directory $$step || { echo "dpd-signoff: make $$step failed"; status=1; }; \
	done; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures.
signoff-only:
	$(SIGNOFF) run signoff/dpd.toml -D flow=$(FLOW_BUILD) -D src=$(DPD_DIR) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release run: make signoff with the release bars, at six flow threads and
# four jobs for each of the two sign-off runs, from a checkout without
# changes and an empty build folder, so that the release of any commit can be
# rebuilt exactly. The sign-off command does not record at a release: it
# compares the run's figures with runs/signoff.csv instead.
RELEASE_THREADS = 6
RELEASE_JOBS = 4

release:
	@test -z "$$(git status --porcelain --untracked-files=no)" || { echo "release: the checkout has changes"; exit 1; }
	@test -z "$$(ls -A $(BUILD)/ 2>/dev/null)" || { echo "release: $(BUILD)/ is not empty"; exit 1; }
	@echo "release run of commit $$(git rev-parse --short HEAD), started $$(date -u '+%Y-%m-%d %H:%M UTC')"
	$(MAKE) --no-print-directory signoff THREADS=$(RELEASE_THREADS) SIGNOFF_JOBS=$(RELEASE_JOBS) SIGNOFF_FLAGS=--release
	@echo "release run of commit $$(git rev-parse --short HEAD), ended $$(date -u '+%Y-%m-%d %H:%M UTC')"
