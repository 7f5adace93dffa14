# Scan chains of a placed or routed layout, walked from the scan inputs
# Shared by the spare-cell check and the spare-cell report.

# The repair rebuilds a long scan link with inverter pairs as well as
# buffers, so both are followed.
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# Scan inputs and scan_out ports behind a net, through repeaters, and every
# other load on the way
proc scan_loads {net} {
  set ends {}
  set others {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      set name [string map {\\ ""} [$bterm getName]]
      if {[$bterm getIoType] eq "INPUT"} {
        continue
      }
      if {[string match scan_out* $name]} {
        lappend ends $name
      } else {
        lappend others "port $name"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend ends $inst
      } else {
        lappend others "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  list $ends $others
}

# Chain and position of every flop that a walk from scan_in[k] reaches, and
# the number of chains. Positions count from 1 at the flop next to scan_in.
# A walk stops where a link does not lead to exactly one flop.
proc chain_places {block} {
  set places [dict create]
  set most [llength [$block getInsts]]
  for {set chains 0} {[set port [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {incr chains} {
    set net [$port getNet]
    set position 0
    while {$net ne "NULL" && $position <= $most} {
      lassign [scan_loads $net] ends
      set next [lsearch -all -inline -not -glob $ends scan_out*]
      if {[llength $next] != 1} {
        break
      }
      set flop [lindex $next 0]
      incr position
      dict set places [$flop getName] [list $chains $position]
      set net [[$flop findITerm QN] getNet]
    }
  }
  list $chains $places
}
