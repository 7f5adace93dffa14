# Spare cells of the routed layout, one line each, for the hand-off views
# usage: DEF=... SPARE_REPORT=out.tsv FLOW_HOME=... openroad -exit scripts/spare_report.tcl

set platform $::env(FLOW_HOME)/platforms/asap7

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc plain {name} {
  string map {\\ ""} $name
}

source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] read_lef.tcl]
read_def $::env(DEF)
set block [ord::get_db_block]

# Chains
lassign [chain_places $block] chains places

# Spares
set rows {}
set unchained {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![regexp {^spare_(\d+)_[a-z0-9]+_\d+$} $name -> cluster]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock -
  set chain -
  set position -
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      set clock [plain [$net getName]]
    }
    if {[dict exists $places [$inst getName]]} {
      lassign [dict get $places [$inst getName]] chain position
    } else {
      lappend unchained $name
    }
  }
  lappend rows [list $name [[$inst getMaster] getName] [format %.3f [microns $x]] [format %.3f [microns $y]] \
    spare_$cluster $clock $chain $position]
}

set report [open $::env(SPARE_REPORT) w]
puts $report [join {name cell x_um y_um cluster clock chain position} \t]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $report [join $row \t]
}
close $report

set flops [llength [lsearch -all -index 1 $rows SDFH*]]
puts "spare report: [llength $rows] spare cells, $flops flops, among [dict size $places] flops on $chains chains, in $::env(SPARE_REPORT)"
if {[llength $rows] == 0 || [llength $unchained]} {
  puts "spare report FAIL: [llength $rows] spares, flops on no chain: [join $unchained {, }]"
  exit 1
}
