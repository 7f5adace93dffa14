# The project's own checks beside sign-off: scan shift, reset of the outputs
# in four states, SLVT share, idle power and the clock tree. Each has a
# target that runs it on a known bad input and expects it to fail.

OWN_DIR = $(BUILD)/own
POPPY ?= poppy
REPORTS := $(ORFS_WORK)/reports/asap7/dpd/base

.PHONY: checks checks-faults check-scan check-scan-fault check-xprop check-xprop-fault \
  check-slvt check-slvt-fault

checks: check-scan check-xprop check-slvt check-idle check-clock
checks-faults: check-scan-fault check-xprop-fault check-slvt-fault check-idle-fault check-clock-fault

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
	$(POPPY) sim --top $(1) -nospecify --threads 4 --cache $(OWN_DIR)/cache \
	  $(2) $(CELL_MODELS) $(wildcard sim/fakeram*.v) $(3)
endef

# Scan shift through every chain
SCAN_NETLIST ?= $(RESULTS)/3_place.v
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
RTL_SOURCES = $(call design_list,d["files"])

define xprop_run
	@mkdir -p $(XPROP_DIR)
	$(POPPY) sim --timescale 1ns/1ps --top xprop_tb --threads 1 --cache $(XPROP_DIR)/cache \
	  $(1) $(wildcard sim/fakeram*.v) sim/ICGx4_ASAP7_75t_L.v scripts/xprop_tb.sv > $(2) 2>&1; echo "exit $$?" >> $(2)
	@grep "^xprop\|^cycle\|rror" $(2) | head -20
endef

check-xprop:
	$(call xprop_run,$(RTL_SOURCES),$(XPROP_DIR)/xprop.log)
	@grep -q "^exit 0" $(XPROP_DIR)/xprop.log && grep -q "^xprop PASS" $(XPROP_DIR)/xprop.log

# A copy of the RTL in which the status FIFO's read pointer has no reset
check-xprop-fault:
	rm -rf $(XPROP_DIR)/fault && mkdir -p $(XPROP_DIR)/fault
	cp --parents $(RTL_SOURCES) $(XPROP_DIR)/fault/
	patch -d $(XPROP_DIR)/fault -p1 < tests/cases/xprop_no_reset.patch
	$(call xprop_run,$(addprefix $(XPROP_DIR)/fault/,$(RTL_SOURCES)),$(XPROP_DIR)/fault.log)
	@grep -q "^xprop FAIL" $(XPROP_DIR)/fault.log && echo "xprop fault found as expected"

# SLVT share of the standard cells
SLVT_LAYOUT ?= $(RESULTS)/3_place.def
SLVT_LIMIT = 35

check-slvt:
	@test -f $(SLVT_LAYOUT) || { echo "slvt FAIL no layout $(SLVT_LAYOUT)"; exit 1; }
	tclsh scripts/check_slvt.tcl $(SLVT_LAYOUT) $(SLVT_LIMIT)

check-slvt-fault:
	! tclsh scripts/check_slvt.tcl tests/cases/slvt_heavy.def $(SLVT_LIMIT)
	@echo "slvt fault found as expected"
