# Power by class at the typical corner, in our activity and in sign-off's

set platform $::env(PLATFORM_DIR)

# Layout
set corner TT
source [file join [file dirname [info script]] read_layout.tcl]

create_clock -name clk -period 813.8 [get_ports clk]
source $platform/setRC.tcl
estimate_parasitics -placement

proc fail {message} {
  puts "power FAIL $message"
  exit 1
}

# Clock network
# The tree is followed from the clk port through buffers, inverters and clock
# gates. Each root gate starts a group of its own, and whatever lies between
# the port and the root gates, or beside them, is the ungated part.
set root_pattern u_clock_gates.*
set class {}
set roots {}
set front [list [list [get_nets clk] ungated]]
while {[llength $front]} {
  set front [lassign $front item]
  lassign $item net group
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $class $name] || ![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      continue
    }
    set cell_group $group
    if {$group eq "ungated" && [string match ICG* $master] && [string match $root_pattern $name]} {
      set cell_group $name
      lappend roots $name
    }
    dict set class $name "clock $cell_group"
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        lappend front [list $next $cell_group]
      }
    }
  }
}
if {[llength $roots] != 4} {
  fail "expected four root gates $root_pattern on the tree from clk, found [llength $roots]"
}
set roots [lsort $roots]

# Other classes
# Fillers and decaps (spacers in the LEF) have no power and are left out.
# The SRAMs are taken next, because all_registers lists them too. Hold
# buffers are known by the repair's names for them (hold and a number). Tap
# cells have no Liberty view and count as other logic with no power.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set class [$inst getName] spacer
  }
}
foreach cell [get_cells *] {
  if {[get_property $cell is_memory]} {
    dict set class [get_full_name $cell] srams
  }
}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![dict exists $class $name]} {
    dict set class $name registers
  }
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[dict exists $class $name]} {
    continue
  }
  if {[regexp {^hold\d+$} $name]} {
    dict set class $name hold
  } else {
    dict set class $name other
  }
}

set rows [list {clock ungated} {*}[lmap root $roots {list clock $root}] registers hold other]
set labels [dict create {clock ungated} "clock, ungated" registers registers hold "hold buffers" \
  other "other logic" srams "SRAMs (typical-only views)"]
foreach root $roots {
  dict set labels [list clock $root] "clock, $root"
}

# Tables
# A class holds its cell count and its internal, switching, leakage and
# total power in W.
proc class_sum {sums row} {
  if {[dict exists $sums $row]} {
    return [dict get $sums $row]
  }
  return {0 0.0 0.0 0.0 0.0}
}

proc add_power {sums_name row figures} {
  upvar $sums_name sums
  dict set sums $row [lmap a [class_sum $sums $row] b [list 1 {*}$figures] {expr {$a + $b}}]
}

proc table_line {label sum {share ""}} {
  lassign $sum count internal switching leakage total
  set line [format "%-44s %6d %9.3f %9.3f %9.3f %9.3f" $label $count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  if {$share ne ""} {
    append line [format " %5.1f%%" $share]
  }
  puts $line
}

# Rows of extra hold a label, a cell count and a total alone.
proc print_table {title sums {extra {}}} {
  global rows labels
  puts "\n$title"
  puts [format "%-44s %6s %9s %9s %9s %9s %6s" class cells internal switching leakage total share]
  set standard {0 0.0 0.0 0.0 0.0}
  foreach row $rows {
    set standard [lmap a $standard b [class_sum $sums $row] {expr {$a + $b}}]
  }
  set standard_total [lindex $standard 4]
  foreach row $rows {
    set sum [class_sum $sums $row]
    table_line [dict get $labels $row] $sum [expr {100.0 * [lindex $sum 4] / max($standard_total, 1e-30)}]
  }
  table_line "standard cells" $standard
  set srams [class_sum $sums srams]
  table_line [dict get $labels srams] $srams
  set grand [expr {$standard_total + [lindex $srams 4]}]
  foreach {label count total} $extra {
    puts [format "%-44s %6d %9s %9s %9s %9.3f" $label $count - - - [expr {$total * 1e3}]]
    set grand [expr {$grand + $total}]
  }
  puts [format "%-44s %6s %9s %9s %9s %9.3f" total "" "" "" "" [expr {$grand * 1e3}]]
  return $standard_total
}

# Our activity
# Each run is annotated as in the idle check, and report_power's standard-cell
# groups must give the same sum as the classes.
source [file join [file dirname [info script]] saif_activity.tcl]

foreach {run variable} {sustained SUSTAINED_SAIF idle IDLE_SAIF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    continue
  }
  if {[catch {annotate_saif $::env($variable) [split $::env(SCOPE) /]} message]} {
    fail $message
  }
  set sums {}
  foreach cell [get_cells *] {
    set cell_class [dict get $class [get_full_name $cell]]
    if {$cell_class eq "spacer"} {
      continue
    }
    set figures {0.0 0.0 0.0 0.0}
    if {[$cell liberty_cell] ne "NULL"} {
      set figures [sta::instance_power $cell [sta::cmd_scene]]
    }
    add_power sums $cell_class $figures
  }
  set standard [print_table "power of the $run run at TT, mW" $sums]

  with_output_to_variable text { report_power -digits 6 }
  set groups 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> total]} {
      fail "no $group line in the power report"
    }
    set groups [expr {$groups + $total}]
  }
  puts [format "power %s: standard cells %.3f mW by class, %.3f mW by report_power's groups" \
    $run [expr {$standard * 1e3}] [expr {$groups * 1e3}]]
  if {abs($standard - $groups) > 1e-3 * $groups} {
    fail "the classes of the $run run do not add up to report_power's standard cells"
  }
}

# Sign-off's instances
# The table holds one line per instance with its power in W. Sign-off adds
# the SRAM power stated in the limits file on top of the Liberty figures, so
# that is shown as a row of its own.
if {[info exists ::env(INSTANCES)] && $::env(INSTANCES) ne ""} {
  set file [open $::env(INSTANCES)]
  gets $file header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$::env(INSTANCES): unexpected header $header"
  }
  set sums {}
  set missing 0
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {![dict exists $class $name]} {
      incr missing
      continue
    }
    if {[dict get $class $name] ne "spacer"} {
      add_power sums [dict get $class $name] [list $internal $switching $leakage $total]
    }
  }
  close $file
  if {$missing} {
    fail "$missing instances of $::env(INSTANCES) are not in the layout"
  }

  set extra {}
  if {[info exists ::env(LIMITS)] && $::env(LIMITS) ne ""} {
    set limits [open $::env(LIMITS)]
    set text [read $limits]
    close $limits
    if {![regexp -line {^macro_mw\s*=\s*\{(.*)\}} $text -> stated]} {
      fail "no macro_mw in $::env(LIMITS)"
    }
    set count 0
    set stated_total 0.0
    foreach entry [split $stated ,] {
      lassign [split $entry =] master power
      set macros [llength [get_cells -quiet -filter "ref_name == [string trim $master]" *]]
      incr count $macros
      set stated_total [expr {$stated_total + $macros * [string trim $power] * 1e-3}]
    }
    lappend extra "SRAMs, power stated in the limits" $count $stated_total
  }
  print_table "power of sign-off's instances, sustained run at TT, mW" $sums $extra
}
