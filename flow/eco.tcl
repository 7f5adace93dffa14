# Timing ECO on the routed design
# Extracted slack at both corners decides. An endpoint that the earlier
# repairs left under its margin is mended here by the resizer, and only the
# nets of new, resized or moved cells are routed again, so the rest of the
# layout stays.

global all_args
set block [ord::get_db_block]

proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_routed {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $label $setup $hold \
    [total_negative_slack -max]]
  return [list $setup $hold]
}

set_propagated_clock [all_clocks]
extract_routed
lassign [report_routed "routed"] setup hold
if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN)} {
  puts "ECO: every endpoint within its margin on the routed design, nothing changed"
  return
}

# Place of every cell before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement

# Nets to route again
# A cell that is new, resized or moved has lost its pin access, so every
# net on it goes back to the global and detailed router.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [dict size $touched] nets routed again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route {*}$all_args

extract_routed
lassign [report_routed "after the ECO"] setup hold
