# Routed database of the WRO change, from the spliced DEF
# The DEF keeps no dont_touch, so the spare gates, tie cells and tie nets get
# it again, as flow/spares.tcl gave it.

set platform $::env(PLATFORM_DIR)
source $::env(SCRIPTS_DIR)/read_lef.tcl
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set held 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_} [$inst getName]] && ![string match "SDFH*" [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_tied_\d+$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "ECO: $held spare gates and tie cells held"

# Routing check of the whole layout
drt::check_drc -output_file $::env(ECO_DIR)/check_drc.rpt
write_db $::env(RESULTS_DIR)/5_route.odb
