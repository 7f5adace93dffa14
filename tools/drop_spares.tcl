# Copy of a netlist without its unused spare cells
# usage: tclsh tools/drop_spares.tcl IN.v OUT.v
# The checker pairs registers one to one and refuses the spare flops, which
# have no partner in the synthesized netlist. A spare is taken out only while
# it is unused: a gate whose output is open, or a flop whose D is still on
# its cluster's tie net. The tie cells stay. Its QN then reads 1 (D is low), and that value takes
# its place on the next scan input. A spare in use stays and is compared.

lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

set ties {}
set unused {}
set kept {}
foreach instance [regexp -all -inline {\n\s*[A-Za-z]\w*\s+spare_\w+\s*\([^;]*\);} $text] {
  regexp {^\s*(\w+)\s+(\S+)} $instance -> cell name
  if {[regexp {^spare_\d+_tie_\d+$} $name]} {
    continue
  }
  set flop [string match SDFH* $cell]
  set open [expr {![regexp {\.(Y|L|H)\(\s*[^)\s]} $instance]}]
  if {$flop} {
    set open [regexp {\.D\(\s*spare_\d+_tied_\d+\s*\)} $instance]
  }
  if {!$open} {
    lappend kept $name
    continue
  }
  if {$flop && [regexp {\.QN\((\\\S+ |[^)\s]+)\s*\)} $instance -> net]} {
    lappend ties "  assign $net = 1'b1;"
  }
  lappend unused $instance
}
if {[llength $unused] == 0} {
  error "no unused spare cells in $source"
}
foreach instance $unused {
  set at [string first $instance $text]
  set text [string replace $text $at [expr {$at + [string length $instance] - 1}]]
}
set end [string last "endmodule" $text]
set text "[string range $text 0 [expr {$end - 1}]][join $ties \n]\n[string range $text $end end]"
puts "[llength $unused] unused spare cells left out of $target, [llength $ties] scan links tied high, [llength $kept] spares in use kept: $kept"

set channel [open $target w]
puts -nonewline $channel $text
close $channel
