# Netlist copy with one scan chain cut: flop POSITION of chain CHAIN takes a
# constant on its scan input instead of its predecessor
lassign $argv netlist chains chain position output
source [file join [file dirname [info script]] tie_pin.tcl]

set report [open $chains]
set flop ""
while {[gets $report line] >= 0} {
  if {[lindex $line 0] eq "chain" && [lindex $line 1] == $chain} {
    set flop [lindex $line [expr {3 + $position}]]
  }
}
close $report
if {$flop eq ""} {
  puts "no flop $position in chain $chain"
  exit 1
}

tie_pin $netlist $output $flop SI 1'b0
puts "chain $chain cut before flop $position ($flop)"
