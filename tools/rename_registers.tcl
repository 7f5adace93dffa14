# Copy of a netlist whose spare flops in use take the names of the registers
# that they hold, so that the checker pairs them
# usage: tclsh tools/rename_registers.tcl MAP IN.v OUT.v
# MAP has a line "SPARE REGISTER" for each flop.

lassign $argv map_path source target
set channel [open $source]
set text [read $channel]
close $channel

set channel [open $map_path]
set renamed 0
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line spare register
  set pattern "(\\n\\s*SDFH\\w+\\s+)${spare}(\\s*\\()"
  set count [regsub -all $pattern $text "\\1\\\\$register \\2" text]
  if {$count != 1} {
    error "$spare stands $count times in $source"
  }
  incr renamed
}
close $channel
puts "$renamed spare flops renamed in $target"

set channel [open $target w]
puts -nonewline $channel $text
close $channel
