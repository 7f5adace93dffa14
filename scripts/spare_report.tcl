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
# A spare is shown in use once a gate input or a flop's D leaves the tie
# nets, or a gate output is on a net. The spare-cell check holds the rest.
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^spare_\d+_tie_\d+$} [plain [[$iterm getInst] getName]]]} {
      return 1
    }
  }
  return 0
}

proc pin_nets {inst} {
  set flop [string match SDFH* [[$inst getMaster] getName]]
  set nets {}
  set moved 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$flop && $pin ne "D"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend nets "$pin=-"
      continue
    }
    lappend nets "$pin=[plain [$net getName]]"
    if {[$iterm isOutputSignal] || ![tied $net]} {
      set moved 1
    }
  }
  expr {$moved ? [join $nets] : "-"}
}

set rows {}
set unchained {}
set left [dict create]
set kinds {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} $name -> cluster kind]} {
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
  set nets [expr {$kind eq "tie" ? "-" : [pin_nets $inst]}]
  set loads -
  # Loads of a flop in use besides its scan link, which is the next SI or a
  # repeater that leads to one
  if {$nets ne "-" && $chain ne "-"} {
    set others {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repeater $load]} {
        lassign [scan_loads [[$load findITerm Y] getNet]] ends
        if {[llength $ends]} {
          continue
        }
      }
      lappend others [plain [$load getName]]/[[$iterm getMTerm] getName]
    }
    if {[llength $others]} {
      set loads [join [lsort $others]]
    }
  }
  lappend rows [list $name [[$inst getMaster] getName] [format %.3f [microns $x]] [format %.3f [microns $y]] \
    spare_$cluster $clock $chain $position $nets $loads]

  if {$kind eq "tie"} {
    continue
  }
  if {$kind ni $kinds} {
    lappend kinds $kind
  }
  if {![dict exists $left $cluster $kind]} {
    dict set left $cluster $kind 0
  }
  if {$nets eq "-"} {
    dict set left $cluster $kind [expr {[dict get $left $cluster $kind] + 1}]
  }
}

set report [open $::env(SPARE_REPORT) w]
puts $report [join {name cell x_um y_um cluster clock chain position nets qn_loads} \t]
foreach row [lsort -dictionary -index 0 $rows] {
  puts $report [join $row \t]
}
close $report

# Unused spares by cluster and kind
set kinds [lsort -dictionary $kinds]
set left_report [file join [file dirname $::env(SPARE_REPORT)] spare_left.tsv]
set report [open $left_report w]
puts $report [join [concat cluster unused $kinds] \t]
foreach cluster [lsort -integer [dict keys $left]] {
  set counts [lmap kind $kinds {expr {[dict exists $left $cluster $kind] ? [dict get $left $cluster $kind] : 0}}]
  puts $report [join [concat spare_$cluster [tcl::mathop::+ {*}$counts] $counts] \t]
}
close $report

set flops [llength [lsearch -all -index 1 $rows SDFH*]]
set used [llength [lsearch -all -not -index 8 $rows -]]
puts "spare report: [llength $rows] spare cells, $flops flops, among [dict size $places] flops on $chains chains, in $::env(SPARE_REPORT)"
set spares [llength [lsearch -all -not -regexp -index 0 $rows {_tie_\d+$}]]
puts "spare report: $used in use, [expr {$spares - $used}] left by cluster in $left_report"
if {[llength $rows] == 0 || [llength $unchained]} {
  puts "spare report FAIL: [llength $rows] spares, flops on no chain: [join $unchained {, }]"
  exit 1
}
