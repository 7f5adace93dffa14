# Netlist step of the clipping ECO, sourced by eco/clip_layout.tcl
# laypnr's update_netlist compares every register, macro and port input of
# the loaded layout with the target netlist, proves equal nets equal and
# adds only the gates that differ. It keeps every cell that still serves.
update_netlist $::env(ECO_TARGET)
