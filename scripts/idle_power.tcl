# Standard-cell power of the idle run against the sustained one

set platform $::env(PLATFORM_DIR)
set limit_pct $::env(LIMIT_PCT)

# Layout
# Power is taken at the typical corner. Both runs use the same one, so the
# ratio hardly depends on it.
set corner TT
source [file join [file dirname [info script]] read_layout.tcl]

create_clock -name clk -period 813.8 [get_ports clk]
source $platform/setRC.tcl
estimate_parasitics -placement

# Activity from the simulator's SAIF
source [file join [file dirname [info script]] saif_activity.tcl]

# Standard cells are every group but macros and pads.
proc cell_power {saif} {
  if {[catch {annotate_saif $saif [split $::env(SCOPE) /]} message]} {
    puts "idle FAIL $message"
    exit 1
  }
  with_output_to_variable text { report_power -digits 6 }
  puts $text
  set cells 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      puts "idle FAIL no $group line in the power report"
      exit 1
    }
    set cells [expr {$cells + $total}]
  }
  return $cells
}

set sustained [cell_power $::env(SUSTAINED_SAIF)]
set idle [cell_power $::env(IDLE_SAIF)]
if {$sustained <= 0} {
  puts "idle FAIL sustained power is $sustained W"
  exit 1
}

set ratio [expr {100.0 * $idle / $sustained}]
set verdict [expr {$ratio <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "idle %.3f mW against sustained %.3f mW, standard cells, %.1f%%, limit %s%% %s" \
  [expr {$idle * 1e3}] [expr {$sustained * 1e3}] $ratio $limit_pct $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
