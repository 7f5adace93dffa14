# Hold slack at the fast corner, endpoint by endpoint, and its summary

set governed 30.0
set worst_count 100

proc fail {message} {
  puts "hold FAIL $message"
  exit 1
}

# Summary of the views
# The timing runs below each write one table. This step reads them with
# sign-off's tables and needs no design.
if {[info exists ::env(HOLD_DIR)]} {
  set margin $::env(HOLD_MARGIN)
  proc read_table {path} {
    if {![file exists $path]} {
      fail "no $path"
    }
    set file [open $path]
    gets $file
    set rows {}
    while {[gets $file line] >= 0} {
      lappend rows [split $line \t]
    }
    close $file
    return $rows
  }

  # Endpoints before repair
  # Scan inputs count in shift mode, every other kind in the functional mode.
  # Scan enables (SE) are timed there only because the flow leaves scan_en
  # free, and clock gate enables are ENA.
  set listed {}
  foreach mode {func shift} {
    foreach row [read_table $::env(HOLD_DIR)/tree_$mode.tsv] {
      set kind [lindex $row 1]
      if {($mode eq "shift") == ($kind eq "SI")} {
        lappend listed $row
      }
    }
  }
  set listed [lsort -real -index 4 $listed]

  puts "\nhold endpoints at FF before repair (4_1_tree), margin $margin ps"
  puts [format "%-6s %-6s %9s %9s %11s %10s" mode kind endpoints "under 0" "under $margin" "worst ps"]
  foreach {mode kind} {shift SI func D func SE func ENA func SRAM func port func other} {
    set count 0
    set negative 0
    set under 0
    set worst ""
    foreach row $listed {
      if {[lindex $row 0] ne $mode || [lindex $row 1] ne $kind} {
        continue
      }
      set slack [lindex $row 4]
      incr count
      incr negative [expr {$slack < 0}]
      incr under [expr {$slack < $margin}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts [format "%-6s %-6s %9d %9d %11d %10s" $mode $kind $count $negative $under \
      [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
  }

  # Scan inputs whose two flops hang on different leaves
  set leaves {violations 0 apart 0 same 0 port 0}
  foreach row $listed {
    lassign $row mode kind endpoint startpoint slack launch capture launch_leaf capture_leaf
    if {$kind ne "SI" || $slack >= 0} {
      continue
    }
    dict incr leaves violations
    if {$launch_leaf eq "-"} {
      dict incr leaves port
    } elseif {$launch_leaf ne $capture_leaf} {
      dict incr leaves apart
    } else {
      dict incr leaves same
    }
  }
  puts [format "hold SI violations before repair: %d, flops on different leaves %d, on the same leaf %d, from a port %d" \
    {*}[dict values $leaves]]

  puts "\nworst $worst_count hold endpoints before repair, times in ps"
  puts [format "%-6s %-4s %8s %8s %8s  %-24s %-24s %s <- %s" mode kind slack launch capture \
    "launch leaf" "capture leaf" endpoint startpoint]
  foreach row [lrange $listed 0 [expr {$worst_count - 1}]] {
    lassign $row mode kind endpoint startpoint slack launch capture launch_leaf capture_leaf
    puts [format "%-6s %-4s %8.1f %8s %8s  %-24s %-24s %s <- %s" $mode $kind $slack $launch $capture \
      $launch_leaf $capture_leaf $endpoint $startpoint]
  }

  # Correlation with sign-off
  # Sign-off's rows give slack in ns for every hold check, output ports
  # included. Each view of the flow is matched to them by mode and endpoint.
  set signoff {}
  foreach mode {func shift} {
    set path $::env(SIGNOFF_TIMING)/$mode/FF/sta.tsv
    if {![file exists $path]} {
      fail "no $path"
    }
    set file [open $path]
    while {[gets $file line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "min" && [string match *hold [lindex $fields 2]]} {
        dict set signoff [list $mode [lindex $fields 5]] [expr {[lindex $fields 4] * 1e3}]
      }
    }
    close $file
  }
  if {[dict size $signoff] == 0} {
    fail "no hold rows in sign-off's tables"
  }

  set flow {}
  foreach view {cts final} {
    foreach mode {func shift} {
      foreach row [read_table $::env(HOLD_DIR)/${view}_$mode.tsv] {
        dict set flow $view [list $mode [lindex $row 2]] [lindex $row 4]
      }
    }
  }

  proc statistics {pairs} {
    set count [llength $pairs]
    if {$count == 0} {
      return [format "%6d" 0]
    }
    set sum 0.0
    set worst ""
    foreach pair $pairs {
      lassign $pair difference key
      set sum [expr {$sum + $difference}]
      if {$worst eq "" || $difference < [lindex $worst 0]} {
        set worst $pair
      }
    }
    set mean [expr {$sum / $count}]
    set squares 0.0
    foreach pair $pairs {
      set squares [expr {$squares + ([lindex $pair 0] - $mean) ** 2}]
    }
    set deviation [expr {$count > 1 ? sqrt($squares / ($count - 1)) : 0.0}]
    lassign $worst difference key
    format "%6d %8.2f %8.2f %8.2f  %s %s" $count $mean $deviation $difference {*}$key
  }

  set table [open $::env(HOLD_DIR)/correlation.tsv w]
  puts $table "mode\tendpoint\tsignoff_ps\tcts_ps\tfinal_ps"
  set matched {cts {} final {} cts_governed {} final_governed {}}
  set unmatched {cts 0 final 0}
  dict for {key signoff_slack} $signoff {
    set line [list {*}$key [format %.2f $signoff_slack]]
    foreach view {cts final} {
      if {![dict exists $flow $view $key]} {
        dict incr unmatched $view
        lappend line ""
        continue
      }
      set flow_slack [dict get $flow $view $key]
      lappend line $flow_slack
      set pair [list [expr {$signoff_slack - $flow_slack}] $key]
      dict lappend matched $view $pair
      if {$flow_slack < $governed} {
        dict lappend matched ${view}_governed $pair
      }
    }
    puts $table [join $line \t]
  }
  close $table

  puts "\nhold slack at FF, sign-off minus flow, ps ([dict size $signoff] sign-off endpoints, func and shift)"
  puts [format "%-36s %6s %8s %8s %8s  %s" views matched mean "std dev" worst "worst endpoint"]
  foreach {view label} {cts "sign-off, after tree repair" final "sign-off, routed"} {
    puts [format "%-36s %s" $label [statistics [dict get $matched $view]]]
    puts [format "%-36s %s" "  flow slack under $governed ps" [statistics [dict get $matched ${view}_governed]]]
  }
  dict for {view count} $unmatched {
    if {$count} {
      puts "hold: $count sign-off endpoints have no slack in the $view view"
    }
  }
  puts "hold: per-endpoint table in $::env(HOLD_DIR)/correlation.tsv"
  exit 0
}

# Libraries of both corners
# The flow loads CORNERS slow fast with the SRAM views in each, and hold is
# read at the fast corner.
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {library_corner corner} {slow SS fast FF} {
  source [file join [file dirname [info script]] .. flow corner_libraries.tcl]
}
read_db $::env(DB)

# Constraints and parasitics as the tree's repair sees them
# The flow sets SCAN_FREE, so the functional constraints leave scan_en free.
# Port delays count from the mean clock arrival, which needs the clock nets'
# estimates, and those need the clock, so with estimates the constraints are
# read twice. The routed database takes its SPEF at both corners.
set ::env(SCAN_FREE) 1
set ::clock_tree_built 1
set sdc constraints/$::env(MODE).sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  read_sdc $sdc
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  read_sdc $sdc
  estimate_parasitics -placement
  read_sdc $sdc
  estimate_parasitics -placement
}

# Worst path to every hold endpoint
set ends {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $ends $endpoint] || $slack < [lindex [dict get $ends $endpoint] 1]} {
    dict set ends $endpoint [list $path $slack]
  }
}
if {[dict size $ends] == 0} {
  fail "no hold endpoints in $::env(DB)"
}

proc clock_pin {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return ""
  }
  foreach name {CLK clk} {
    set found [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == $name"]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

# Rising-edge arrival at a clock pin, early or late, at the fast corner
proc clock_arrival {pin side} {
  if {$pin eq ""} {
    return -
  }
  with_output_to_variable text { report_arrival -scene fast -digits 2 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return -
  }
  return [expr {$side eq "early" ? $early : $late}]
}

proc leaf {pin} {
  if {$pin eq ""} {
    return -
  }
  set net [get_nets -quiet -of_objects $pin]
  expr {$net eq "" ? "-" : [get_full_name $net]}
}

# Table of the endpoints
# Clock arrivals are looked up for the worst endpoints alone, scan inputs and
# the rest ranked apart, which is all that the summary prints.
set rows {}
dict for {endpoint record} $ends {
  lassign $record path slack
  set pin [get_property $path endpoint]
  if {[get_ports -quiet $endpoint] ne ""} {
    set kind port
  } elseif {[get_property [get_cells -of_objects $pin] is_memory]} {
    set kind SRAM
  } else {
    set kind [regsub {.*/} $endpoint ""]
    if {$kind ni {SI D SE ENA}} {
      set kind other
    }
  }
  lappend rows [list $kind $endpoint $slack $path]
}
set rows [lsort -real -index 2 $rows]

set file [open $::env(OUT) w]
puts $file "mode\tkind\tendpoint\tstartpoint\tslack_ps\tlaunch_ps\tcapture_ps\tlaunch_leaf\tcapture_leaf"
set ranks {scan 0 rest 0}
foreach row $rows {
  lassign $row kind endpoint slack path
  set start [get_property $path startpoint]
  set launch_pin [clock_pin $start]
  set capture_pin ""
  if {$kind ne "port"} {
    set capture_pin [get_property $path endpoint_clock_pin]
  }
  set launch -
  set capture -
  set group [expr {$kind eq "SI" ? "scan" : "rest"}]
  if {[dict get $ranks $group] < $worst_count} {
    set launch [clock_arrival $launch_pin early]
    set capture [clock_arrival $capture_pin late]
  }
  dict incr ranks $group
  puts $file [join [list $::env(MODE) $kind $endpoint [get_full_name $start] [format %.2f $slack] \
    $launch $capture [leaf $launch_pin] [leaf $capture_pin]] \t]
}
close $file
puts [format "hold %s: %d endpoints, worst %.1f ps at %s" $::env(MODE) [llength $rows] \
  [lindex $rows 0 2] [lindex $rows 0 1]]
