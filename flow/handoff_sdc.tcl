# Constraints of one mode, written out in full for the chip's top
# The project's SDC places port budgets at the layout's mean clock arrival
# through a helper procedure. Read on the routed design, the budgets become
# plain commands, so the written file needs nothing but the netlist.

set platform $::env(PLATFORM_DIR)
set corner SS
source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $::env(DB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUT)
