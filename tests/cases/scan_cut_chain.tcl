# Netlist copy with one scan chain cut: flop POSITION of chain CHAIN takes a
# constant on its scan input instead of its predecessor
lassign $argv netlist chains chain position output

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

set file [open $netlist]
set text [read $file]
close $file

set start [string first "\\$flop " $text]
set si [string first ".SI(" $text $start]
set close [string first ")" $text $si]
if {$start < 0 || $si < 0 || [string first ";" $text $start] < $si} {
  puts "flop $flop not found in $netlist"
  exit 1
}
set text [string replace $text $si $close ".SI(1'b0)"]

set file [open $output w]
puts -nonewline $file $text
close $file
puts "chain $chain cut before flop $position ($flop)"
