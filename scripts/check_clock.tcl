# Clock insertion delay and skew at the port registers, slow corner

set platform $::env(PLATFORM_DIR)
set period 813.8
set insertion_limit 250.0
set port_limit [expr {0.05 * $period}]

# Layout and slow-corner libraries
set corner SS
source [file join [file dirname [info script]] read_layout.tcl]

create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
# Timing is brought up to date here, before any pin is asked for.
report_worst_slack -max

proc ref {pin} {
  get_property [get_cells -of_objects $pin] ref_name
}

# Clock network from the port
# Buffers, inverters and clock gates are followed to the registers.
set tree_pins {}
set tree_cells 0
set front [list [get_nets clk]]
while {[llength $front]} {
  set front [lassign $front net]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    lappend tree_pins $pin
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [ref $pin]]} {
      incr tree_cells
      set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      lappend front [get_nets -of_objects $output]
    }
  }
}

set sinks {}
foreach pin $tree_pins {
  if {[string match SDFH* [ref $pin]]} {
    lappend sinks $pin
  }
}
set buffers [expr {$tree_cells - [llength [get_cells -quiet -filter "ref_name =~ ICG*" *]]}]
if {[llength $sinks] == 0 || $buffers < 1} {
  puts "clock FAIL no clock tree in $::env(DEF): [llength $sinks] registers, $buffers tree buffers"
  exit 1
}

# Mean insertion delay at the registers
set total 0.0
foreach pin $sinks {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $sinks]}]

# Registers at the ports
# Each data port meets its registers through buffers and the reset gating
# alone, so the timing graph's first registers from or to it are taken.
proc port_registers {port} {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set ends [get_fanout -from [get_ports $port] -endpoints_only -flat]
  } else {
    set ends [get_fanin -to [get_ports $port] -startpoints_only -flat]
  }
  set clock_pins {}
  foreach cell [get_cells -quiet -of_objects $ends] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend clock_pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  return $clock_pins
}

# A faulty input may change the layout's timing here.
if {[info exists ::env(EXTRA_TCL)] && $::env(EXTRA_TCL) ne ""} {
  source $::env(EXTRA_TCL)
}

set port_count 0
set register_count 0
set missing {}
set worst 0.0
set worst_name ""
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(clk|rst_n|sts_ready|scan_.*)$} [regsub {\[\d+\]$} $name ""]]
      || [get_property $port direction] ni {input output}} {
    continue
  }
  set clock_pins [port_registers $name]
  if {[llength $clock_pins] == 0} {
    lappend missing $name
    continue
  }
  incr port_count
  foreach clock_pin $clock_pins {
    incr register_count
    set offset [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_name "$name at [get_full_name $clock_pin]"
    }
  }
}

set failures 0
proc verdict {pass} {
  global failures
  if {$pass} {
    return PASS
  }
  incr failures
  return FAIL
}
puts [format "clock tree: %d registers, %d buffers and gates" [llength $sinks] $tree_cells]
puts [format "clock insertion mean %.1f ps over all %d flops, limit %.0f ps %s" $mean [llength $sinks] $insertion_limit \
  [verdict [expr {$mean <= $insertion_limit}]]]
puts [format "clock port registers %d at %d ports, farthest %+.1f ps from the mean (%s), limit %.1f ps %s" \
  $register_count $port_count $worst $worst_name $port_limit [verdict [expr {abs($worst) <= $port_limit}]]]
if {[llength $missing]} {
  puts "clock FAIL no register found behind [llength $missing] ports: [lrange $missing 0 9]"
  incr failures
}
puts [expr {$failures ? "clock FAIL" : "clock PASS"}]
exit [expr {$failures ? 1 : 0}]
