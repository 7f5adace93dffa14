# Netlist copy with one pin of one instance tied to a constant
# usage: source it, then tie_pin NETLIST OUTPUT INSTANCE PIN VALUE

proc tie_pin {netlist output instance pin value} {
  set file [open $netlist]
  set text [read $file]
  close $file

  set start [string first "\\$instance " $text]
  set connection [string first ".$pin\(" $text $start]
  set close [string first ")" $text $connection]
  if {$start < 0 || $connection < 0 || [string first ";" $text $start] < $connection} {
    puts "$instance not found in $netlist"
    exit 1
  }
  set text [string replace $text $connection $close ".$pin\($value\)"]

  set file [open $output w]
  puts -nonewline $file $text
  close $file
}
