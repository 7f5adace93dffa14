# Copy of a netlist whose top turns one output port into a plain wire
# usage: tclsh tools/drop_port.tcl PORT IN.v OUT.v

lassign $argv port source target
set channel [open $source]
set text [read $channel]
close $channel

set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
set header [regsub "\\m$port\\M\\s*,\\s*" $header ""]
set header [regsub ",\\s*\\m$port\\M(\\s*\\))" $header "\\1"]
set body [regsub "(\\n\\s*)output(\\s+\\\[\[0-9:\]+\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;"]
if {[regexp "\\m$port\\M" $header] || [regexp "output\[^;\]*\\m$port\\M" $body]} {
  error "$port is still a port of $source"
}

set channel [open $target w]
puts -nonewline $channel "$header$body"
close $channel
