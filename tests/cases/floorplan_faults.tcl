# A placed layout with three floorplan faults, which check_floorplan.tcl must
# find: a term table turned to face west, clk moved to the west edge, and
# scan chain 3 cut at its first flop.
# usage: DEF=... FAULTY_DEF=... FLOW_HOME=... openroad -exit tests/cases/floorplan_faults.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. .. scripts read_lef.tcl]
read_def $::env(DEF)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

place_pin -pin_name clk -layer M4 -location {0 40} -force_to_die_boundary

foreach iterm [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

write_def $::env(FAULTY_DEF)
