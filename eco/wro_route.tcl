# Routing of the WRO change on release 2.0's routed layout
# Every net that the change leaves alone becomes fixed wiring of a special
# net, so that the router routes the changed nets alone and moves nothing
# else. Their new wiring is then spliced into release 2.0's DEF.

read_db $::env(BASE_DB)
set block [ord::get_db_block]

# Connections of the change
# A net that loses a pin is routed again whole. A net that only gains pins
# keeps its wiring, which may reach above M4, and gets a branch to them.
set changed [dict create]
set cut [dict create]
set edits [open $::env(EDITS)]
while {[gets $edits line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line cell pin name
  set inst [$block findInst $cell]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    dict set cut [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    dict set cut $name 1
    puts "ECO: new net $name"
  }
  $iterm connect $net
  dict set changed $name 1
}
close $edits
puts "ECO: [dict size $changed] nets change their pins"
write_verilog $::env(ECO_DIR)/changed.v

# Other nets as fixed wiring
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shape_iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}
puts "ECO: $held nets held as fixed wiring, $shapes shapes"

# Changed nets routed on M2 to M4
foreach name [dict keys $cut] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $cut] nets routed whole, [expr {[dict size $changed] - [dict size $cut]}] nets keep their wiring and gain a branch"
# No changed net has wiring above M4 (the netlist step reuses none), so the
# layers can be narrowed for all of them. M1 is reached only inside pins.
set_routing_layers -signal M2-M4
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(ECO_DIR)/route_drc.rpt
write_def $::env(ECO_DIR)/changed_nets.def
set names [open $::env(ECO_DIR)/changed_nets.txt w]
puts $names [join [lsort [dict keys $changed]] \n]
close $names
