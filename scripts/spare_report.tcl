# Spare cells of the routed layout, one line each, for the hand-off views
# usage: DEF=... SPARE_REPORT=out.tsv FLOW_HOME=... openroad -exit scripts/spare_report.tcl

set platform $::env(FLOW_HOME)/platforms/asap7

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc plain {name} {
  string map {\\ ""} $name
}

# The flop whose scan input a net reaches, directly or through repeaters
# Besides the buffers that flow/scan_order.tcl follows, the repair after the
# tree can put inverter pairs on a scan link.
proc next_flop {net} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return "NULL"
}

source [file join [file dirname [info script]] read_lef.tcl]
read_def $::env(DEF)
set block [ord::get_db_block]

# Chains
# Positions count from 1 at the flop next to scan_in.
set places [dict create]
set most [llength [$block getInsts]]
for {set chains 0} {[set port [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {incr chains} {
  set net [$port getNet]
  set position 0
  while {$net ne "NULL" && $position < $most} {
    set flop [next_flop $net]
    if {$flop eq "NULL"} {
      break
    }
    incr position
    dict set places [$flop getName] [list $chains $position]
    set net [[$flop findITerm QN] getNet]
  }
}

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
