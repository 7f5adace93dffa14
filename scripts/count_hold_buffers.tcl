# Hold buffers of a netlist by cell, against a limit
# usage: tclsh count_hold_buffers.tcl NETLIST LIMIT

proc fail {message} {
  puts "hold FAIL $message"
  exit 1
}

if {[llength $argv] != 2 || ![string is integer -strict [lindex $argv 1]]} {
  fail "usage: count_hold_buffers.tcl NETLIST LIMIT"
}
lassign $argv netlist limit
if {[catch {open $netlist} file]} {
  fail "cannot read $netlist"
}

# Instances
# The repair names each buffer it adds for hold hold<number>, and the
# netlist writer puts cell and instance name on one line.
set cells 0
set counts {}
while {[gets $file line] >= 0} {
  if {![regexp {^\s*([A-Za-z]\w*)\s+\\?(\S+)\s*\(} $line -> cell name] || $cell in {module input output inout wire assign}} {
    continue
  }
  incr cells
  if {[regexp {^hold\d+$} $name]} {
    dict incr counts $cell
  }
}
close $file
if {$cells == 0} {
  fail "no cell instances in $netlist"
}

set total 0
foreach cell [lsort [dict keys $counts]] {
  puts [format "hold %-20s %6d" $cell [dict get $counts $cell]]
  incr total [dict get $counts $cell]
}
set verdict [expr {$total <= $limit ? "PASS" : "FAIL"}]
puts "hold $verdict $total hold buffers among $cells cells, limit $limit"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
