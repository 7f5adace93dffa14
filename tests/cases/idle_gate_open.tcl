# Netlist copy whose forward clock gate is held open
lassign $argv netlist output
source [file join [file dirname [info script]] tie_pin.tcl]

tie_pin $netlist $output u_clock_gates.u_fwd.u_cell ENA 1'b1
puts "forward clock gate held open"
