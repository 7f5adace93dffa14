# Scan chains along the clock tree
# The chains were stitched by position before the tree existed, so neighbours
# often hang on different leaves and every such link needs hold buffers in
# shift. Here the chains are cut again from one path that visits the leaves
# in turn, so that neighbours share a leaf wherever they can.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
source [file join [file dirname [info script]] scan_units.tcl]

proc clock_leaf {flop} {
  [$flop findITerm CLK] getNet
}

proc leaf_changes {order} {
  set changes 0
  set previous ""
  foreach flop $order {
    set leaf [clock_leaf $flop]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Present chains, from each scan input to its scan output
proc chain_order {block chain} {
  set net [port_side_net [[$block findBTerm "scan_in\[$chain\]"] getNet] A]
  set order {}
  while {1} {
    set flop "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set flop [$iterm getInst]
      }
    }
    if {$flop eq "NULL"} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$flop eq "NULL" && [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set flop [chain_order_through $inst]
        }
      }
      if {$flop eq "NULL"} {
        return $order
      }
    }
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
}

proc chain_order_through {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set before 0
for {set chain 0} {$chain < $chains} {incr chain} {
  incr before [leaf_changes [chain_order $block $chain]]
}

# Leaves and their units
set units [scan_units $block]
set flops [unit_flops $units]
set leaves [dict create]
foreach unit $units {
  set leaf [[clock_leaf [lindex $unit 2 0]] getName]
  dict lappend leaves $leaf $unit
}
set leaf_list {}
dict for {leaf members} $leaves {
  set sum_x 0.0
  set sum_y 0.0
  foreach unit $members {
    set sum_x [expr {$sum_x + [lindex $unit 0]}]
    set sum_y [expr {$sum_y + [lindex $unit 1]}]
  }
  set count [llength $members]
  lappend leaf_list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [unit_flops $members] $members]
}

# Path through the leaves
# Leaves go into vertical stripes of about one chain's flops each, west to
# east. The path runs down the west half of a stripe and up its east half,
# so that each chain starts and ends near the scan ports on the north edge.
# Within a leaf it keeps the same direction.
set leaf_list [lsort -real -index 0 $leaf_list]
set sequence {}
set taken 0
set stripe_start 0
for {set stripe 0} {$stripe < $chains} {incr stripe} {
  set goal [expr {($stripe + 1) * $flops / $chains}]
  set stripe_leaves {}
  while {$stripe_start < [llength $leaf_list]} {
    set leaf [lindex $leaf_list $stripe_start]
    if {$stripe < $chains - 1 && $taken + [lindex $leaf 2] / 2 > $goal} {
      break
    }
    lappend stripe_leaves $leaf
    incr taken [lindex $leaf 2]
    incr stripe_start
  }
  set half [expr {[llength $stripe_leaves] / 2}]
  set down [lsort -real -decreasing -index 1 [lrange $stripe_leaves 0 [expr {$half - 1}]]]
  set up [lsort -real -index 1 [lrange $stripe_leaves $half end]]
  foreach leaf $down {
    foreach unit [lsort -integer -decreasing -index 1 [lindex $leaf 3]] {
      lappend sequence {*}[lindex $unit 2]
    }
  }
  foreach leaf $up {
    foreach unit [lsort -integer -index 1 [lindex $leaf 3]] {
      lappend sequence {*}[lindex $unit 2]
    }
  }
}
if {[llength $sequence] != $flops} {
  error "scan order holds [llength $sequence] of $flops flops"
}

# Cells that drive scan inputs today, other than port buffers
set old_drivers {}
foreach flop $sequence {
  set driver [[[$flop findITerm SI] getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]
      && [[$driver getInst] getName] ni [dict keys $old_drivers]} {
    dict set old_drivers [[$driver getInst] getName] [$driver getInst]
  }
}

# New chains
# The path is cut into equal chains. A cut never falls between a
# synchronizer's two stages.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set position 0
set after 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $flops / $chains}]
  set order [lrange $sequence $position [expr {$end - 1}]]
  set last [lindex $order end]
  foreach pattern $::env(SYNC_FIRST_STAGES) {
    if {[string match $pattern [$last getName]]} {
      incr end
      set order [lrange $sequence $position [expr {$end - 1}]]
    }
  }
  set position $end
  set last [lindex $order end]

  set net [port_side_net [[$block findBTerm "scan_in\[$chain\]"] getNet] A]
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $net
    set net [output_net $block $flop]
  }
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer [port_buffer $port_net Y]
  if {$buffer eq "NULL"} {
    error "no buffer on scan_out\[$chain\]"
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  if {[string match scan_out_buffer_* [$buffer getName]]} {
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
  }
  incr after [leaf_changes $order]
  puts $report "chain $chain [llength $order] [join [lmap flop $order {$flop getName}] { }]"
}
close $report

# Buffers and scan-only nets left without a load
set removed 0
dict for {name buffer} $old_drivers {
  set output [[$buffer findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
}
foreach flop $sequence {
  set net [[$flop findITerm QN] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    [$flop findITerm QN] disconnect
    odb::dbNet_destroy $net
  }
}
puts "Scan: $flops flops in $chains chains, [dict size $leaves] leaves, leaf changes along the chains $before before and $after after, $removed buffers removed"
