# Clipping flags on the routed layout of release 1.1
# No cell of the start moves or goes. New cells are legalized into free
# sites beside their nets, and only the nets that they touch are routed again.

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

# Legalization with the start's cells held
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isFixed]} {
    $inst setPlacementStatus FIRM
  }
}
remove_fillers
detailed_placement
check_placement

# Routing of the touched nets
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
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
set held [get_cells -quiet [lmap inst [$block getInsts] {
  expr {[dict exists $start_cells [$inst getName]] ? [$inst getName] : [continue]}
}]]
set_dont_touch $held
source $::env(FLOW_DIR)/eco.tcl
unset_dont_touch $held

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

write_db $::env(RESULTS_DIR)/5_route.odb
