# Parasitics and timing model of the routed design at one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)

# Libraries of this corner only
# With a second corner loaded, the model of the fast corner gets the slow
# clock-to-output, which would hide hold misses at the chip's top.
source [file join [file dirname [info script]] corner_libraries.tcl]
read_db $::env(DB)
set top [[ord::get_db_block] getName]
set view ${top}_[string tolower $corner]

# Extraction
# ASAP7 has one set of extraction rules, so both corners get the same
# parasitics, as in the flow's final report.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$view.spef

# Constraints without drivers
# The model would otherwise count the clock driver's delay into every arc, and
# the chip's top adds its own driver again. Scan enable stays free, as in the
# flow, so that the model also holds the scan ports' arcs.
set sdc [open $::env(SDC)]
set lines [split [read $sdc] "\n"]
close $sdc
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "no set_driving_cell line found in $::env(SDC)"
}
set model_sdc $out/logs/model_[file tail $::env(SDC)]
set sdc [open $model_sdc w]
puts $sdc [join $kept "\n"]
close $sdc

set ::clock_tree_built 1
set ::env(SCAN_FREE) 1
read_sdc $model_sdc

# Parasitics after the SDC's loads
read_spef $out/$view.spef

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

write_timing_model -library_name $view -cell_name $top $out/$view.lib

# Clock arrival at the flops
# The model's clock tree figures carry no derate, so the earliest, latest and
# mean arrival that the integration notes give beside them are taken here
# the same way, from the same parasitics.
unset_timing_derate
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
if {[llength $arrivals] == 0} {
  error "no flop clock pin found"
}
set total 0.0
foreach arrival $arrivals {
  set total [expr {$total + $arrival}]
}
puts [format "clock arrival at %d flops, %s: earliest %.1f ps, latest %.1f ps, mean %.1f ps" \
  [llength $arrivals] $corner [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {$total / [llength $arrivals]}]]
