# Scan chains stitched by placement

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

source [file join [file dirname [info script]] scan_units.tcl]
set units [scan_units $block]
set flops [unit_flops $units]

set port_buffer_cell BUFx4_ASAP7_75t_L

# Chains
# Units go to the chains in vertical stripes of equal flop count, west to
# east. Each chain runs down the west half of its stripe and back up the
# east half, so that both of its ends lie near the scan ports on the north
# edge.
set units [lsort -integer -index 0 $units]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe {}
  set count 0
  set goal [expr {($chain + 1) * $flops / $chains}]
  while {$start < [llength $units] && $count + $chain * $flops / $chains < $goal} {
    set unit [lindex $units $start]
    lappend stripe $unit
    incr count [llength [lindex $unit 2]]
    incr start
  }
  set half [expr {[llength $stripe] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 1 [lrange $stripe $half end]]

  set net [port_side_net [[$block findBTerm "scan_in\[$chain\]"] getNet] A]
  set order {}
  foreach unit [concat $down $up] {
    foreach flop [lindex $unit 2] {
      [$flop findITerm SI] connect $net
      set net [output_net $block $flop]
      lappend order [$flop getName]
    }
  }

  # The scan output, or its port buffer, leaves its tie cell for the last
  # flop's output. Port buffering skips most tied outputs, so a port without
  # one gets its own buffer beside the last flop, because that flop's output
  # also feeds logic.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set buffer [port_buffer [$port getNet] Y]
  if {$buffer eq "NULL"} {
    set tied [$port getNet]
    $port disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
  } else {
    set tied [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
  }
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tied

  puts $report "chain $chain [llength $order] [join $order { }]"
}
close $report
global_connect
puts "Scan: $flops flops in $chains chains"
