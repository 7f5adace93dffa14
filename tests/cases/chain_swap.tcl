# Copy of a chain report with two neighbouring flops of one chain swapped
# usage: tclsh chain_swap.tcl REPORT CHAIN POSITION OUT
lassign $argv report chain position out
set input [open $report]
set output [open $out w]
foreach line [split [string trimright [read $input] "\n"] "\n"] {
  set words [split $line " "]
  if {[lindex $words 1] eq $chain} {
    set first [expr {$position + 3}]
    set second [expr {$first + 1}]
    set swapped [lindex $words $first]
    lset words $first [lindex $words $second]
    lset words $second $swapped
  }
  puts $output [join $words " "]
}
close $input
close $output
