# Clock structure ahead of the tree

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Clock wires are estimated on M5, which is far less resistive than the
# platform's average layer and where the upper levels of the tree run.
set_wire_rc -clock -layer M5

# Root gates
# Synthesis also hangs many small gates on the clock net, so the root gates
# are told apart by the RTL's name for them.
set roots {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match $::env(CLOCK_ROOT_GATES) [$inst getName]]} {
    lappend roots $inst
  }
}
if {[llength $roots] != 4} {
  error "expected four root clock gates on clk, found [llength $roots]"
}
global clock_root_gates
set roots [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $roots]
set clock_root_gates $roots

proc driver_of {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# The cell that drives a gate's enable, and the registers behind it
proc enable_cone {gate} {
  set logic [driver_of [[$gate findITerm ENA] getNet]]
  if {$logic eq "NULL" || [is_flop $logic]} {
    return [list $logic]
  }
  set cone [list $logic]
  foreach iterm [$logic getITerms] {
    if {[$iterm isInputSignal]} {
      set source [driver_of [$iterm getNet]]
      if {$source ne "NULL" && [is_flop $source]} {
        lappend cone $source
      }
    }
  }
  return $cone
}

# Gates and enables at the centre
# The gates stand in a row across the centre of the die, each with its
# enable cells in the rows below it. The tree builder may then move the
# gates towards their loads, unless the flow settings hold them here.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set column [expr {int(2.5 * $micron)}]
set row [expr {int(0.54 * $micron)}]
set x [expr {$centre_x - 2 * $column}]
set placed {}
foreach gate $roots {
  $gate setLocation $x $centre_y
  set y [expr {$centre_y - $row}]
  foreach inst [enable_cone $gate] {
    if {$inst ne "NULL" && [lsearch $placed $inst] < 0} {
      $inst setLocation $x $y
      lappend placed $inst
      set y [expr {$y - $row}]
    }
  }
  incr x $column
}
detailed_placement
if {$::env(CLOCK_GATES_HELD)} {
  foreach gate $roots {
    $gate setPlacementStatus FIRM
  }
}

# Enable registers off the tree
# Each enable register is clocked with its gate rather than with the leaves,
# so that the enable has a whole period against the gate's clock. Its clock
# pin leaves the tree here and joins the gate's clock net once the tree is
# built.
global clock_enable_registers clock_sram_pins
set clock_enable_registers {}
foreach gate $roots {
  foreach inst [enable_cone $gate] {
    if {$inst ne "NULL" && [is_flop $inst] && [[$inst findITerm CLK] getNet] eq $clock_net} {
      [$inst findITerm CLK] disconnect
      lappend clock_enable_registers [list $inst $gate]
    }
  }
}

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers that they talk to. Their clock pins leave the tree
# here and are hung on the nearest leaf of their gate's register tree after.
set clock_sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate [driver_of [$pin getNet]]
  $pin disconnect
  lappend clock_sram_pins [list $pin $gate]
}
puts "Clock: [llength $roots] root gates at the centre, [llength $clock_enable_registers] enable registers and [llength $clock_sram_pins] SRAMs off the tree"
