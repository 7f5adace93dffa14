# Luganville-DPD layout settings for OpenROAD-flow-scripts

FLOW_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_SETTINGS)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow

# The macro, dpd or its derivative dpd_t3 at three terms per branch
TOP ?= dpd
TERMS ?= 2

export PLATFORM = asap7
export DESIGN_NAME = $(TOP)
export DESIGN_NICKNAME = $(TOP)

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/$(TOP).v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC = $(SDC_FILE)
export SCAN_FREE = 1

# Libraries and corners
# Flops and the clock tree stay in LVT, and SLVT is taken only where a path
# needs it. The SRAM views are typical only and serve both corners.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAMS = fakeram7_64x28 fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells kept out
# The platform file sets this list too, so ours overrides it.
include $(FLOW_SETTINGS)/cell_list.mk
override export DONT_USE_CELLS = $(FRACTIONAL_CELLS) $(SEQUENTIAL_CELLS) $(SLVT_CELLS)

# Floorplan
# Outline of each macro, derived by outline.tcl from its first synthesized
# area at 53% and 1.4 : 1, and fixed before its first placement. outline.tcl
# prints the utilization that each later synthesis gives it.
ifeq ($(TOP),dpd)
export DIE_AREA = 0 0 176.688 127.440
export CORE_AREA = 2.160 2.160 174.528 125.280
endif
ifeq ($(TOP),dpd_t3)
export DIE_AREA = 0 0 191.808 138.240
export CORE_AREA = 2.160 2.160 189.648 136.080
endif
export FOOTPRINT_TCL = $(FLOW_SETTINGS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SETTINGS)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_SETTINGS)/taps.tcl
export PDN_TCL = $(FLOW_SETTINGS)/grid.tcl
export POST_PDN_TCL = $(FLOW_SETTINGS)/floorplan_done.tcl
export MACRO_HALO = 2.16
export SCAN_CHAINS = 16
export SYNC_FIRST_STAGES = *u_sync.first_stage*

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/global_place_done.tcl
# Spare cells, in clusters on a grid of 10 by 6 points over the core
export SPARE_COLUMNS = 10
export SPARE_ROWS = 6
export POST_RESIZE_TCL = $(FLOW_SETTINGS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SETTINGS)/place_done.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree and repair
# Gates are not copied, so that the four root gates stay where the floorplan
# puts them. The trunk gets its own rule after the tree, so the builder adds
# none. Slew and skew aims are at the slow corner.
export PRE_CTS_TCL = $(FLOW_SETTINGS)/cts_prepare.tcl
export CLOCK_ROOT_GATES = u_clock_gates.*
export CTS_ARGS = -apply_ndr none -no_gate_clones -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_slew 70 -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder may move the root gates from the centre towards their
# loads, or they can be held where the floorplan puts them. Which tree comes
# out shallower depends on the placement, so each macro keeps the one that
# did on its own layout. On release 3.2's layouts both leave the gates to
# the builder: dpd 340 buffers free against 456 held (206.2 against 215.8
# ps of mean arrival), dpd_t3 7 levels free against 9 held (214.0 against
# 239.6 ps).
export CLOCK_GATES_HELD = 0
export POST_CTS_TCL = $(FLOW_SETTINGS)/cts_done.tcl
# Hold margin on top of the specification's 8 ps uncertainty, from the
# endpoint-by-endpoint comparison of the flow's routed hold slack with
# sign-off's at the fast corner (Luganville-DPD specification, Budgets): the
# flow was at most 4.05 ps more hopeful, so 5 ps leaves about 1 ps.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# Routing
# The routing stage drops the repair margins above, so the ECO after
# detailed routing gets its own copies.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SETTINGS)/eco.tcl
export ECO_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SETTINGS)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SETTINGS)/final_done.tcl
