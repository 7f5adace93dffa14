# Clipping flags on the routed layout of release 1.1
# No cell of the start moves or goes. New cells are legalized into free
# sites beside their nets, and only the nets that they touch are routed again.

# The flow's settings that make passes on
foreach name {DONT_USE_CELLS FILL_CELLS ECO_SETUP_MARGIN ECO_HOLD_MARGIN} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "the flow gives no $name"
  }
}

set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {library_corner corner} {slow SS fast FF} {
  source $::env(FLOW_DIR)/corner_libraries.tcl
}
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Cells of the start
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] \
    [[$inst getMaster] getName]]
}

# New netlist
global_route -start_incremental
source $::env(ECO_NETLIST_HOOK)

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "ECO: [llength $new_cells] cells added"

# New flops beside the chain neighbour that drives their scan input, which
# shares their clock leaf
foreach inst $new_cells {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL"} {
    continue
  }
  set neighbour [[[$scan_input getNet] getFirstOutput] getInst]
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect [[$neighbour findITerm CLK] getNet]
  puts "ECO: [$inst getName] beside [$neighbour getName] on [[[$inst findITerm CLK] getNet] getName]"
}

# New gates beside the register that they feed, so that the only long new
# wires start at new flops, whose nets may take buffers
proc fed_register {inst new_cells} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[string match SDFH* [[$sink getMaster] getName]]} {
        return $sink
      }
      if {$sink in $new_cells} {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return "NULL"
}

foreach inst $new_cells {
  if {[$inst findITerm SI] ne "NULL"} {
    continue
  }
  set register [fed_register $inst $new_cells]
  if {$register eq "NULL"} {
    error "new cell [$inst getName] feeds no register"
  }
  $inst setLocation {*}[$register getLocation]
  $inst setPlacementStatus PLACED
}

# Legalization with the start's cells held
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isFixed]} {
    $inst setPlacementStatus FIRM
  }
}
remove_fillers
detailed_placement
check_placement

# Slew and capacitance of the new nets
# Only nets that touch a new cell may take buffers, and no start cell is
# resized.
set held_cells [get_cells -quiet [lmap inst [$block getInsts] {
  expr {[dict exists $start_cells [$inst getName]] ? [$inst getName] : [continue]}
}]]
proc touched_nets {block start_cells} {
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}
set touched [touched_nets $block $start_cells]
set held_nets [get_nets -quiet [lmap net [$block getNets] {
  expr {[dict exists $touched [$net getName]] || [$net isSpecial] ? [continue] : [$net getName]}
}]]
set_dont_touch $held_cells
set_dont_touch $held_nets
estimate_parasitics -placement
repair_design
unset_dont_touch $held_nets
detailed_placement
check_placement

# Routing of the touched nets
set touched [touched_nets $block $start_cells]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
set ::all_args $::env(DETAILED_ROUTE_ARGS)
detailed_route {*}$::all_args

# Timing repair of the new paths with the flow's margins
# The start's cells stay where they are and keep their sizes.
source $::env(FLOW_DIR)/eco.tcl
unset_dont_touch $held_cells

# New paths on the extracted layout: into the new flops, and out of them
set new_flops [lmap inst [$block getInsts] {
  expr {![dict exists $start_cells [$inst getName]] && [$inst findITerm SI] ne "NULL" ? [$inst getName] : [continue]}
}]
set inputs [get_pins [concat {*}[lmap flop $new_flops {list $flop/D $flop/SI}]]]
set outputs [get_pins [lmap flop $new_flops {string cat $flop /QN}]]
foreach {corner delay} {slow max fast min} {
  puts "ECO new paths, $corner corner, [expr {$delay eq "max" ? "setup" : "hold"}]:"
  report_checks -path_delay $delay -corner $corner -to $inputs -group_path_count 12 -format end -digits 1
  report_checks -path_delay $delay -corner $corner -through $outputs -group_path_count 12 -format end -digits 1
}

# Fillers back, start's placement status back
filler_placement $::env(FILL_CELLS)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 0]
  }
}
global_connect
check_placement

# What moved, changed or came
set moved 0
set resized 0
set removed 0
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $start_cells $name] || [string match FILLER* $name]} {
    continue
  }
  lassign [dict get $start_cells $name] status x y master
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    puts "ECO: [$inst getName] resized from $master to [[$inst getMaster] getName]"
  }
}
dict for {name value} $start_cells {
  if {![dict exists $seen $name] && ![string match FILLER* $name]} {
    incr removed
  }
}
puts "ECO: start cells moved $moved, resized $resized, removed $removed (fillers aside, which are laid again)"

# Cells that the ECO added, with their places in um
set report [open $::env(RESULTS_DIR)/eco_cells.txt w]
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match FILLER* $name]} {
    lassign [$inst getLocation] x y
    puts $report [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] \
      [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  }
}
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
