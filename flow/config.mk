# Luganville-DPD layout settings for OpenROAD-flow-scripts

FLOW_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_SETTINGS)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow

export PLATFORM = asap7
export DESIGN_NAME = dpd
export DESIGN_NICKNAME = dpd

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/dpd.v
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
# The platform file sets this list too, so ours overrides it. DFFHQx4 has no
# scan twin, and sequential cells stay in LVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* \
  DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

# Floorplan
# Outline, fixed at RTL freeze
# It was derived from the first synthesized area at 53% and 1.4 : 1.
# outline.tcl prints the utilization that each synthesis gives it.
export DIE_AREA = 0 0 176.688 127.440
export CORE_AREA = 2.160 2.160 174.528 125.280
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS)/scan_stitch.tcl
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
export POST_CTS_TCL = $(FLOW_SETTINGS)/cts_done.tcl
export HOLD_SLACK_MARGIN = 10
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
