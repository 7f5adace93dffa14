# The project's own checks beside sign-off: scan shift, reset of the outputs
# in four states, SLVT share, idle power, the clock tree, the hold buffers,
# barred cells and spare cells. Each has a target that runs it on a known bad
# input and expects it to fail. Power by class and hold endpoints are
# measurements at the end.

OWN_DIR = $(BUILD)/own
POPPY ?= poppy
REPORTS := $(ORFS_WORK)/reports/asap7/$(TOP)/base

# The routed netlist and layout once they exist, the placed ones until then
latest_netlist = $(firstword $(wildcard $(RESULTS)/6_final.v) $(RESULTS)/3_place.v)
latest_layout = $(firstword $(wildcard $(RESULTS)/6_final.def) $(RESULTS)/3_place.def)

# SRAM macro models and their shared body
SRAM_MODELS = sim/sram_single_port.v $(wildcard sim/fakeram*.v)

.PHONY: checks checks-faults check-scan check-scan-fault check-xprop check-xprop-fault \
  check-slvt check-slvt-fault check-idle check-idle-fault check-clock check-clock-fault \
  power-classes hold-endpoints check-hold-buffers check-hold-buffers-fault \
  check-cells check-cells-fault check-spares check-spares-fault area-classes

checks: check-scan check-xprop check-slvt check-idle check-clock check-hold-buffers check-cells check-spares
checks-faults: check-scan-fault check-xprop-fault check-slvt-fault check-idle-fault check-clock-fault \
  check-hold-buffers-fault check-cells-fault check-spares-fault

# Kit cell models for both thresholds
# The kit's models are written for RVT names, so we rename them for LVT and
# SLVT, with the UDPs of each copy under names of its own. The flops get
# 10 ps from clock to output: without it a flop on a gated clock could see
# the new value of a flop on the ungated one in the same time step.
CELL_MODELS = $(OWN_DIR)/cells/cells_L.v $(OWN_DIR)/cells/cells_SL.v
KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v

$(OWN_DIR)/cells/cells_%.v: $(KIT_MODELS)
	@mkdir -p $(dir $@)
	cat $(KIT_MODELS) | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/\baltos_/altos_$*_/g' \
	  -e 's/buf (QN, int_fwire_IQN)/buf #0.01 (QN, int_fwire_IQN)/' > $@
	grep -q "buf #0.01 (QN" $@

# Netlist from X with the kit's cell models
define poppy_netlist
	$(POPPY) sim --timescale 1ns/1ps --top $(1) -nospecify --threads 4 --cache $(OWN_DIR)/cache -D DUT=$(TOP) \
	  $(2) $(CELL_MODELS) $(SRAM_MODELS) $(3)
endef

# Scan shift through every chain
SCAN_NETLIST ?= $(latest_netlist)
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt
SCAN_DIR = $(OWN_DIR)/scan
scan_lengths = $$(awk '$$1 == "chain" { printf "+chain%s=%s ", $$2, $$3 }' $(1))

define scan_run
	@mkdir -p $(SCAN_DIR)
	@test -f $(1) || { echo "scan FAIL no netlist $(1)"; exit 1; }
	@test -f $(2) || { echo "scan FAIL no chain report $(2)"; exit 1; }
	$(call poppy_netlist,scan_shift_tb,scripts/scan_shift_tb.sv $(1),$(call scan_lengths,$(2))) \
	  > $(3) 2>&1; echo "exit $$?" >> $(3)
	@grep "^chain\|^scan\|rror" $(3) | head -40
endef

check-scan: $(CELL_MODELS)
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_DIR)/scan.log)
	@grep -q "^exit 0" $(SCAN_DIR)/scan.log && grep -q "^scan PASS" $(SCAN_DIR)/scan.log

# The same netlist with chain 5 cut before its flop 300
check-scan-fault: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	tclsh tests/cases/scan_cut_chain.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) 5 300 $(SCAN_DIR)/cut.v
	$(call scan_run,$(SCAN_DIR)/cut.v,$(SCAN_CHAINS),$(SCAN_DIR)/cut.log)
	@grep -q "^chain  5 .*FAIL" $(SCAN_DIR)/cut.log && grep -q "^scan FAIL 1 of 16" $(SCAN_DIR)/cut.log \
	  && echo "scan fault found as expected"

# Outputs known after reset, RTL in four states
XPROP_DIR = $(OWN_DIR)/xprop
XPROP_ARGS ?= +id_high=0001
RTL_SOURCES = $(RTL_FILES)

define xprop_run
	@mkdir -p $(XPROP_DIR)
	$(POPPY) sim --timescale 1ns/1ps --top xprop_tb --threads 1 --cache $(XPROP_DIR)/cache -D DUT=$(TOP) \
	  $(1) $(SRAM_MODELS) sim/ICGx4_ASAP7_75t_L.v tb/dpd_pins.sv scripts/xprop_tb.sv $(XPROP_ARGS) > $(2) 2>&1; echo "exit $$?" >> $(2)
	@grep "^xprop\|^cycle\|rror" $(2) | head -20
endef

check-xprop: $(SOURCE_DONE)
	$(call xprop_run,$(RTL_SOURCES),$(XPROP_DIR)/xprop.log)
	@grep -q "^exit 0" $(XPROP_DIR)/xprop.log && grep -q "^xprop PASS" $(XPROP_DIR)/xprop.log

# A copy of the RTL in which the status FIFO's read pointer has no reset
# RTL_ROOT is the folder that holds rtl/, as the patch names it.
RTL_ROOT ?= $(DPD_SOURCES)
check-xprop-fault: $(SOURCE_DONE)
	rm -rf $(XPROP_DIR)/fault && mkdir -p $(XPROP_DIR)/fault
	cp --parents $(RTL_SOURCES) $(XPROP_DIR)/fault/
	patch -d $(XPROP_DIR)/fault/$(RTL_ROOT) -p1 < tests/cases/xprop_no_reset.patch
	$(call xprop_run,$(addprefix $(XPROP_DIR)/fault/,$(RTL_SOURCES)),$(XPROP_DIR)/fault.log)
	@grep -q "^xprop FAIL" $(XPROP_DIR)/fault.log && echo "xprop fault found as expected"

# SLVT share of the standard cells
SLVT_LAYOUT ?= $(latest_layout)
SLVT_LIMIT = 35

check-slvt:
	@test -f $(SLVT_LAYOUT) || { echo "slvt FAIL no layout $(SLVT_LAYOUT)"; exit 1; }
	tclsh scripts/check_slvt.tcl $(SLVT_LAYOUT) $(SLVT_LIMIT)

check-slvt-fault:
	! tclsh scripts/check_slvt.tcl tests/cases/slvt_heavy.def $(SLVT_LIMIT)
	@echo "slvt fault found as expected"

# Idle power against the sustained workload
# The markers of each window come from a run of the bench on the RTL, which
# takes a second. The netlist run then records activity from the window's
# start and stops at its end.
IDLE_NETLIST ?= $(latest_netlist)
IDLE_LAYOUT ?= $(latest_layout)
IDLE_DIR = $(OWN_DIR)/idle
IDLE_LIMIT = 15
BENCH_FILES = $(addprefix $(DPD_SOURCES)/,$(call design_list,d["bench"]["files"]))
window_ps = $$(awk '$$1 == "FIGURE" && $$2 == "$(2)" { printf "%d", $$3 * 1000 }' $(1))

# Activity of test $(1) on netlist $(2) into $(3), window markers $(4) and $(5)
define idle_activity
	$(POPPY) sim --timescale 1ns/1ps --top dpd_tb --threads 1 --cache $(IDLE_DIR)/cache_rtl \
	  $(RTL_SOURCES) $(wildcard sim/*.v) $(BENCH_FILES) +test=$(1) > $(IDLE_DIR)/rtl_$(1).log 2>&1 \
	  || { tail -5 $(IDLE_DIR)/rtl_$(1).log; echo "idle FAIL the $(1) run fails on the RTL"; exit 1; }
	@grep "FIGURE $(4)\|FIGURE $(5)" $(IDLE_DIR)/rtl_$(1).log
	start=$(call window_ps,$(IDLE_DIR)/rtl_$(1).log,$(4)); end=$(call window_ps,$(IDLE_DIR)/rtl_$(1).log,$(5)); \
	test -n "$$start" -a -n "$$end" || { echo "idle FAIL no $(4) or $(5) in the $(1) run"; exit 1; }; \
	$(call poppy_netlist,dpd_tb,$(2) $(BENCH_FILES),+test=$(1) --activity $(3) --activity-scope dpd_tb.dut \
	  --activity-from $$start -timeout $$end) > $(3:.saif=.log) 2>&1; \
	! grep -i "fail\|error" $(3:.saif=.log) || { echo "idle FAIL the $(1) run fails on the netlist"; exit 1; }; \
	duration=$$(sed -n 's/^(DURATION \([0-9]*\))/\1/p' $(3)); \
	test -n "$$duration" && [ $$((end - start - duration)) -lt 1000 ] \
	  || { echo "idle FAIL $(3) covers $$duration ps of the window $$start to $$end ps"; exit 1; }
endef

define idle_power
	PLATFORM_DIR=$(PLATFORM_DIR) LIMIT_PCT=$(IDLE_LIMIT) DEF=$(IDLE_LAYOUT) SCOPE=dpd_tb/dut \
	  SUSTAINED_SAIF=$(1) IDLE_SAIF=$(2) $(OPENROAD) -threads 2 -no_init -exit scripts/idle_power.tcl \
	  > $(3) 2>&1; status=$$?; grep "^activity\|^idle" $(3); exit $$status
endef

check-idle: $(CELL_MODELS) $(SOURCE_DONE)
	@mkdir -p $(IDLE_DIR)
	@test -f $(IDLE_NETLIST) -a -f $(IDLE_LAYOUT) || { echo "idle FAIL no netlist or layout"; exit 1; }
	$(call idle_activity,sustained,$(IDLE_NETLIST),$(IDLE_DIR)/sustained.saif,load_start_ns,load_end_ns)
	$(call idle_activity,idle,$(IDLE_NETLIST),$(IDLE_DIR)/idle.saif,idle_start_ns,idle_end_ns)
	$(call idle_power,$(IDLE_DIR)/sustained.saif,$(IDLE_DIR)/idle.saif,$(IDLE_DIR)/power.log)

# The idle run again with the forward clock gate held open, against the
# sustained activity of check-idle
check-idle-fault: $(CELL_MODELS) $(SOURCE_DONE)
	@test -f $(IDLE_DIR)/sustained.saif || { echo "idle FAIL run check-idle first"; exit 1; }
	tclsh tests/cases/idle_gate_open.tcl $(IDLE_NETLIST) $(IDLE_DIR)/gate_open.v
	$(call idle_activity,idle,$(IDLE_DIR)/gate_open.v,$(IDLE_DIR)/gate_open.saif,idle_start_ns,idle_end_ns)
	! ( $(call idle_power,$(IDLE_DIR)/sustained.saif,$(IDLE_DIR)/gate_open.saif,$(IDLE_DIR)/gate_open_power.log) )
	@echo "idle fault found as expected"

# Clock tree: insertion delay and port registers
# The latest layout with a tree is taken: routed, then after the tree alone.
CLOCK_DEF ?= $(firstword $(wildcard $(RESULTS)/6_final.def $(RESULTS)/5_route.def $(RESULTS)/4_cts.def))
CLOCK_SPEF ?= $(if $(filter %6_final.def,$(CLOCK_DEF)),$(wildcard $(RESULTS)/6_final.spef))
CLOCK_DIR = $(OWN_DIR)/clock

clock_layout = @mkdir -p $(CLOCK_DIR); test -n "$(CLOCK_DEF)" -a -f "$(CLOCK_DEF)" \
  || { echo "clock FAIL no layout after the clock tree (6_final, 5_route or 4_cts DEF in $(RESULTS))"; exit 1; }

define clock_run
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(CLOCK_DEF) SPEF=$(CLOCK_SPEF) EXTRA_TCL=$(1) \
	  $(OPENROAD) -threads 2 -no_init -exit scripts/check_clock.tcl > $(2) 2>&1; \
	  status=$$?; grep "^clock" $(2); exit $$status
endef

check-clock:
	$(clock_layout)
	$(call clock_run,,$(CLOCK_DIR)/clock.log)

# The same layout with the tx_en register's clock 100 ps late
check-clock-fault:
	$(clock_layout)
	! ( $(call clock_run,tests/cases/clock_late_port.tcl,$(CLOCK_DIR)/late_port.log) )
	grep -q "^clock port registers .* FAIL" $(CLOCK_DIR)/late_port.log && echo "clock fault found as expected"

# Power by class
# The activity of check-idle, the same layout, and sign-off's table of the
# sustained run by instance. POWER_ACTIVITY names the folder of the two SAIFs.
POWER_LAYOUT ?= $(IDLE_LAYOUT)
POWER_ACTIVITY ?= $(IDLE_DIR)
POWER_INSTANCES ?= $(SIGNOFF_OUT)/power/instances.tsv
POWER_DIR = $(OWN_DIR)/power

power-classes:
	@mkdir -p $(POWER_DIR)
	@for file in $(POWER_LAYOUT) $(POWER_ACTIVITY)/sustained.saif $(POWER_ACTIVITY)/idle.saif $(POWER_INSTANCES); do \
	  test -f $$file || { echo "power FAIL no $$file"; exit 1; }; \
	done
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(POWER_LAYOUT) SCOPE=dpd_tb/dut \
	  SUSTAINED_SAIF=$(POWER_ACTIVITY)/sustained.saif IDLE_SAIF=$(POWER_ACTIVITY)/idle.saif \
	  INSTANCES=$(POWER_INSTANCES) LIMITS=signoff/$(TOP).limits.toml \
	  $(OPENROAD) -threads 2 -no_init -exit scripts/power_classes.tcl > $(POWER_DIR)/power.log 2>&1; \
	  status=$$?; sed -n '/^activity\|^power/,$$p' $(POWER_DIR)/power.log; exit $$status

# Hold endpoints before repair and against sign-off
# The flow's databases are laypnr's own, so laypnr reads them. Each view
# and mode is timed in a run of its own, and a last run without a design
# sums them up. HOLD_RESULTS and HOLD_SIGNOFF point at another build.
HOLD_RESULTS ?= $(RESULTS)
HOLD_SIGNOFF ?= $(SIGNOFF_OUT)/timing
HOLD_DIR = $(OWN_DIR)/hold
HOLD_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk)

# Hold slack of view $(1), database $(2) and SPEF $(3) in both modes
define hold_view
	for mode in func shift; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) DB=$(HOLD_RESULTS)/$(2) SPEF=$(3) MODE=$$mode OUT=$(HOLD_DIR)/$(1)_$$mode.tsv \
	    $(LAYPNR) -threads 4 -no_init -exit scripts/hold_endpoints.tcl > $(HOLD_DIR)/$(1)_$$mode.log 2>&1 \
	    || { tail -5 $(HOLD_DIR)/$(1)_$$mode.log; echo "hold FAIL timing of $(2) in mode $$mode"; exit 1; }; \
	  tail -1 $(HOLD_DIR)/$(1)_$$mode.log; \
	done
endef

hold-endpoints:
	@mkdir -p $(HOLD_DIR)
	@for file in 4_1_tree.odb 4_cts.odb 6_final.odb 6_final.spef; do \
	  test -f $(HOLD_RESULTS)/$$file || { echo "hold FAIL no $(HOLD_RESULTS)/$$file"; exit 1; }; \
	done
	$(call hold_view,tree,4_1_tree.odb,)
	$(call hold_view,cts,4_cts.odb,)
	$(call hold_view,final,6_final.odb,$(HOLD_RESULTS)/6_final.spef)
	HOLD_DIR=$(HOLD_DIR) HOLD_MARGIN=$(HOLD_MARGIN) SIGNOFF_TIMING=$(HOLD_SIGNOFF) $(LAYPNR) -threads 1 -no_init -exit scripts/hold_endpoints.tcl \
	  > $(HOLD_DIR)/summary.log 2>&1; status=$$?; grep -v "^generated-by\|^\[INFO" $(HOLD_DIR)/summary.log; exit $$status

# Standard-cell count and area by class of cell, of the latest netlist or
# AREA_NETLIST
AREA_NETLIST ?= $(latest_netlist)

area-classes:
	tclsh scripts/area_classes.tcl $(AREA_NETLIST) $(filter-out %/fakeram%,$(LEF_FILES))

# Hold buffers of the netlist
HOLD_NETLIST ?= $(latest_netlist)
HOLD_LIMIT = 1100

check-hold-buffers:
	@test -f $(HOLD_NETLIST) || { echo "hold FAIL no netlist $(HOLD_NETLIST)"; exit 1; }
	tclsh scripts/count_hold_buffers.tcl $(HOLD_NETLIST) $(HOLD_LIMIT)

# A small netlist with four hold buffers against a limit of three
check-hold-buffers-fault:
	@mkdir -p $(OWN_DIR)
	! tclsh scripts/count_hold_buffers.tcl tests/cases/hold_buffers.v 3 > $(OWN_DIR)/hold_buffers_fault.log
	@cat $(OWN_DIR)/hold_buffers_fault.log
	grep -q "^hold FAIL 4 hold buffers among 6 cells, limit 3" $(OWN_DIR)/hold_buffers_fault.log \
	  && echo "hold buffers fault found as expected"

# Barred cells in the synthesized netlist and the latest layout's, and
# patterns of the cell list that the router's logs say match no cell
CELLS_NETLISTS ?= $(SYNTH_OUT)/$(TOP).v $(latest_netlist)
CELLS_LOGS ?= $(SYNTH_OUT)/synth.log $(ORFS_WORK)/logs/asap7/$(TOP)/base
CELLS_DIR = $(OWN_DIR)/cells

check-cells:
	tclsh scripts/check_cells.tcl $(addprefix -logs ,$(CELLS_LOGS)) $(CELLS_NETLISTS)

# A small netlist with three barred cells and a hold buffer, and a log with
# one pattern that matched nothing. The same netlist without the three must
# pass, since the hold buffer is allowed.
check-cells-fault:
	@mkdir -p $(CELLS_DIR)
	! tclsh scripts/check_cells.tcl -logs tests/cases/dont_use_miss.txt tests/cases/barred_cells.v \
	  > $(CELLS_DIR)/barred_cells.log
	@cat $(CELLS_DIR)/barred_cells.log
	grep -q "^cells FAIL tests/cases/barred_cells.v: 3 barred cells among 5" $(CELLS_DIR)/barred_cells.log
	grep -q "^cells FAIL tests/cases/dont_use_miss.txt: 1 dont-use pattern matching no cell" $(CELLS_DIR)/barred_cells.log
	grep -v "INVxp33\|NAND2x1p5\|ICGx5p33DC" tests/cases/barred_cells.v > $(CELLS_DIR)/hold_buffer.v
	tclsh scripts/check_cells.tcl $(CELLS_DIR)/hold_buffer.v
	@echo "barred cells found as expected"

# Spare cells of the latest layout
# The bar on the distance from a register to its nearest cluster is the
# plan's, in um.
SPARES_LAYOUT ?= $(latest_layout)
SPARE_DISTANCE = 20
SPARES_DIR = $(OWN_DIR)/spares

define spares_run
	SPARE_DISTANCE=$(SPARE_DISTANCE) DEF=$(1) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -threads 2 -exit \
	  scripts/check_spares.tcl > $(2) 2>&1; status=$$?; grep "^spares \(pass\|FAIL\|clusters\|used\)" $(2); exit $$status
endef

check-spares:
	@mkdir -p $(SPARES_DIR)
	@test -f $(SPARES_LAYOUT) || { echo "spares FAIL no layout $(SPARES_LAYOUT)"; exit 1; }
	$(call spares_run,$(SPARES_LAYOUT),$(SPARES_DIR)/spares.log)

# The same layout with ten faults in the spares, each of which must be named,
# and a copy with one spare gate and one spare flop put to use, which must pass
check-spares-fault:
	@mkdir -p $(SPARES_DIR)
	@test -f $(SPARES_LAYOUT) || { echo "spares FAIL no layout $(SPARES_LAYOUT)"; exit 1; }
	DEF=$(SPARES_LAYOUT) FAULTY_DEF=$(SPARES_DIR)/faulty.def FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -threads 2 -exit tests/cases/spare_faults.tcl > $(SPARES_DIR)/faulty_def.log 2>&1 \
	  || { tail -5 $(SPARES_DIR)/faulty_def.log; exit 1; }
	! ( $(call spares_run,$(SPARES_DIR)/faulty.def,$(SPARES_DIR)/faulty.log) )
	grep -q "^spares FAIL tied inputs: .*spare_3_nand2_0/B is open" $(SPARES_DIR)/faulty.log
	grep -q "^spares FAIL open outputs: .*spare_5_inv1_0/Y drives" $(SPARES_DIR)/faulty.log
	grep -q "^spares FAIL cluster mix: .*spare_7_xor2_0 is missing" $(SPARES_DIR)/faulty.log
	grep -q "^spares FAIL cluster mix: .*spare_9_flop_1 is SDFHx2_" $(SPARES_DIR)/faulty.log
	grep -q "^spares FAIL flop clocks: .*spare_11_flop_0/CLK is open" $(SPARES_DIR)/faulty.log
	grep -q "^spares FAIL flops on chains: .*spare_13_flop_0/SI is open" $(SPARES_DIR)/faulty.log
	grep -q "^spares FAIL tied inputs: .*spare_15_nor2_0/A is on fault_floating, which has no driver" $(SPARES_DIR)/faulty.log
	grep -q "^spares FAIL gates in use: .*spare_17_nand2_0/B is still on tie net" $(SPARES_DIR)/faulty.log
	grep -q "^spares FAIL flops in use: .*spare_19_flop_0/D is on fault_eco_19, which has no driver" $(SPARES_DIR)/faulty.log
	grep -q "^spares FAIL tied inputs: .*spare_21_tied_2 has no load" $(SPARES_DIR)/faulty.log
	@echo "spare faults found as expected"
	DEF=$(SPARES_LAYOUT) USED_DEF=$(SPARES_DIR)/used.def FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -threads 2 -exit tests/cases/spare_used.tcl > $(SPARES_DIR)/used_def.log 2>&1 \
	  || { tail -5 $(SPARES_DIR)/used_def.log; exit 1; }
	$(call spares_run,$(SPARES_DIR)/used.def,$(SPARES_DIR)/used.log)
	grep -q "^spares used spare_40_flop_0 " $(SPARES_DIR)/used.log
	grep -q "^spares used spare_40_nand2_0 " $(SPARES_DIR)/used.log
