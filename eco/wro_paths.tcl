# Timing of the WRO change at one corner: the worst setup and hold paths
# into each register that the change feeds, and slew, load and fanout of the
# nets that it routed again

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
source $::env(FLOW_DIR)/corner_libraries.tcl
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Registers fed by the change: the spare flops in use and the READ engine's
# return word bits 7 and 16
set endpoints {}
set map [open $::env(REGISTERS)]
while {[gets $map line] >= 0} {
  if {![string match "#*" $line] && [string trim $line] ne ""} {
    lappend endpoints [lindex $line 0]/D
  }
}
close $map
foreach name {u_control.u_reader.reg_word[7]$_SDFF_PP0_ u_control.u_reader.reg_word[16]$_SDFF_PP0_} {
  lappend endpoints $name/D
}

foreach pin $endpoints {
  foreach delay {max min} {
    set path [find_timing_paths -to [get_pins $pin] -path_delay $delay -group_path_count 1]
    set slack [get_property $path slack]
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    puts [format "paths %s %-5s %-48s slack %7.1f ps" $corner $kind $pin $slack]
  }
}
report_checks -to [get_pins [lindex $endpoints 0]] -path_delay min -fields {slew cap fanout} -digits 1

# Slew, load and fanout of the changed nets
set names [open $::env(NETS)]
set nets [get_nets [split [string trim [read $names]]]]
close $names
set pins {}
foreach net $nets {
  foreach pin [get_pins -of_objects $net] {
    lappend pins $pin
  }
}
set worst_slew 0
set worst_pin ""
foreach pin $pins {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "paths %s slew of the changed nets: worst %.1f ps at %s" $corner $worst_slew $worst_pin]
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "paths $corner worst setup [format %.1f [sta::worst_slack -max]] ps, worst hold [format %.1f [sta::worst_slack -min]] ps over the whole block"
