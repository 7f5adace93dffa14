# Copy of a netlist without its spare cells (instances named spare_*)
# usage: tclsh tools/drop_spares.tcl IN.v OUT.v
# The spares take no part in the function, but the checker's one-to-one
# pairing of registers refuses the spare flops, which have no partner in the
# synthesized netlist. A spare flop's output, which feeds the next scan
# input, is tied low in its place. The open outputs of the spares and the
# scan inputs that they feed are checked by the project's spare-cell check.

lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

set pattern {\n\s*[A-Za-z]\w*\s+spare_\w+\s*\([^;]*\);}
set ties {}
foreach instance [regexp -all -inline $pattern $text] {
  if {[regexp {\.QN\((\\\S+ |[^)\s]+)\s*\)} $instance -> net]} {
    lappend ties "  assign $net = 1'b0;"
  }
}
set count [regsub -all $pattern $text "" text]
if {$count == 0} {
  error "no spare cells in $source"
}
set end [string last "endmodule" $text]
set text "[string range $text 0 [expr {$end - 1}]][join $ties \n]\n[string range $text $end end]"
puts "$count spare cells left out of $target, [llength $ties] scan links tied low"

set channel [open $target w]
puts -nonewline $channel $text
close $channel
