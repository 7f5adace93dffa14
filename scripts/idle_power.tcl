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
# The SAIF lists nets, while read_saif looks for pins of instances, so we
# give every pin of each net the net's density and duty. Nets inside the SRAM
# models are left out with their instances.
proc annotate {saif scope} {
  set file [open $saif]
  set stack {}
  set duration 0
  set nets 0
  set found 0
  set pins 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
      continue
    }
    if {[regexp {^\(TIMESCALE (.*)\)} $line -> timescale] && $timescale ne "1 ps"} {
      puts "idle FAIL $saif: time scale $timescale, not 1 ps"
      exit 1
    }
    if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
      lappend stack $name
      continue
    }
    if {$line eq "(NET"} {
      lappend stack NET
      continue
    }
    if {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {$stack ne [list {*}$scope NET]
        || ![regexp {^\(([^ ()]+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> name t1 tc]} {
      continue
    }

    incr nets
    set net [get_nets -quiet [string map {\\ ""} $name]]
    if {$net eq ""} {
      continue
    }
    incr found
    set net_pins [get_pins -quiet -of_objects $net]
    if {[llength $net_pins] == 0} {
      continue
    }
    incr pins [llength $net_pins]
    set_power_activity -pins $net_pins -density [expr {double($tc) / $duration}] \
      -duty [expr {double($t1) / $duration}]
  }
  close $file

  puts "activity: $found of $nets nets found, $pins pins annotated, [expr {$duration / 1e3}] ns"
  if {$nets == 0 || $found < 0.99 * $nets} {
    puts "idle FAIL $saif: only $found of $nets nets match the layout"
    exit 1
  }
}

# Standard cells are every group but macros and pads.
proc cell_power {saif} {
  annotate $saif [split $::env(SCOPE) /]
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
