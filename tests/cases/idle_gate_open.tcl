# Netlist copy whose forward clock gate is held open
lassign $argv netlist output

set file [open $netlist]
set text [read $file]
close $file

set start [string first "\\u_clock_gates.u_fwd.u_cell " $text]
set enable [string first ".ENA(" $text $start]
set close [string first ")" $text $enable]
if {$start < 0 || $enable < 0 || [string first ";" $text $start] < $enable} {
  puts "forward clock gate not found in $netlist"
  exit 1
}
set text [string replace $text $enable $close ".ENA(1'b1)"]

set file [open $output w]
puts -nonewline $file $text
close $file
puts "forward clock gate held open"
