# Scan chains stitched by placement

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc output_net {block flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# The buffer that the flow put at a port, found by its pin on the port's net
proc port_buffer {net pin} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc port_side_net {net pin} {
  set buffer [port_buffer $net $pin]
  if {$buffer eq "NULL"} {
    return $net
  }
  return [[$buffer findITerm Y] getNet]
}

# The flop that a first stage feeds, through buffers and inverters
proc next_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "no second stage behind [$flop getName]"
}

# Units to stitch
# A synchronizer's first stage is followed at once by its own second stage,
# so that it feeds no other flop and never ends a chain.
set first_stages {}
set paired {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $::env(SYNC_FIRST_STAGES) {
    if {[string match $pattern [$inst getName]]} {
      set second [next_stage $inst]
      lappend first_stages [list $inst $second]
      dict set paired [$second getName] 1
    }
  }
}
set units {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $paired [$inst getName]]} {
    continue
  }
  set members [list $inst]
  foreach pair $first_stages {
    if {[lindex $pair 0] eq $inst} {
      set members $pair
    }
  }
  lassign [$inst getLocation] x y
  lappend units [list $x $y $members]
}
set flops 0
foreach unit $units {
  incr flops [llength [lindex $unit 2]]
}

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
