# Clock pins back on the tree

global clock_root_gates clock_enable_registers clock_sram_pins
set block [ord::get_db_block]

foreach pair $clock_enable_registers {
  lassign $pair register gate
  [$register findITerm CLK] connect [[$gate findITerm CLK] getNet]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of a gate's tree that reach registers, with the place of their driver
# Inverters in the tree are counted, so that only nets of the gate's own
# polarity are offered.
proc register_leaves {gate} {
  set leaves {}
  set front [list [list [[$gate findITerm GCLK] getNet] 0]]
  while {[llength $front]} {
    set front [lassign $front item]
    lassign $item net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
        lappend front [list $next [expr {$inverted ^ [string match *INV* $master]}]]
      }
    }
    if {$registers && !$inverted} {
      set driver [$net getFirstOutput]
      lappend leaves [list $net {*}[pin_centre $driver]]
    }
  }
  return $leaves
}

# Each leaf takes one SRAM at most. Two table SRAMs on one BUFx12f leaf with
# 36 registers slowed its edge to 69 ps at the typical corner.
set sram_leaf_cell BUFx12f_ASAP7_75t_L
set sram_leaves {}
foreach pair $clock_sram_pins {
  lassign $pair pin gate
  lassign [pin_centre $pin] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [register_leaves $gate] {
    lassign $leaf net x y
    if {[lsearch -exact $sram_leaves $net] >= 0} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf under [$gate getName] for [[$pin getInst] getName]"
  }
  $pin connect $best
  lappend sram_leaves $best

  # The leaf was sized for its registers alone, and an SRAM clock pin some
  # way off slowed its edge past the slew limit, so the leaf buffer is
  # upsized to carry it.
  set leaf_buffer [[$best getFirstOutput] getInst]
  $leaf_buffer swapMaster [[ord::get_db] findMaster $sram_leaf_cell]
  puts [format "Clock: %s on %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Trunk rule
# The nets from the clock port down to the root gates get double spacing,
# which keeps coupling off them. Double width is not used, because the
# router tapers every wide wire of this kit back to the least width at its
# vias.
create_ndr -name clock_trunk -spacing *2
set trunk {}
foreach gate $clock_root_gates {
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL" && [lsearch $trunk $net] < 0} {
    lappend trunk $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Clock: [llength $trunk] trunk nets on the double rule"

# Port budgets after the tree
# The constraints are read again once the tree is built, so that port delays
# count from the mean clock arrival, and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
