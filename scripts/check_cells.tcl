# Barred cells of fractional drive in netlists, and dont-use patterns that
# matched no cell in the flow's logs
# usage: tclsh check_cells.tcl [-logs DIR|LOG]... [-message REGEXP]... NETLIST...

proc plural {count noun} {
  expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}
}

proc fail {message} {
  puts "cells FAIL $message"
  exit 1
}

# Every drive with a fraction (xp33, xp5, x1p5, x2p67DC, x5p33, ...) in every
# threshold flavour. The hold buffers and the half-site filler are allowed.
# The pattern is written here rather than read from the flow's list, so that
# a list that misses cells is caught.
set barred {^[A-Z][A-Z0-9]*x[0-9]*p[0-9]+[A-Za-z]*_ASAP7_75t_(L|SL|R|SRAM)$}
set allowed {^(HB[1-4]xp67|FILLERxp5)_ASAP7_75t_(L|SL|R|SRAM)$}
set hold_buffers {^HB[1-4]xp67_}

# A pattern that matches nothing leaves its cells free to be chosen. Both
# the synthesis and the router word it this way, and -message adds others.
set messages {{no library cell}}

set netlists {}
set log_dirs {}
set arguments $argv
while {[llength $arguments]} {
  set arguments [lassign $arguments argument]
  switch -- $argument {
    -logs {
      set arguments [lassign $arguments value]
      lappend log_dirs $value
    }
    -message {
      set arguments [lassign $arguments value]
      lappend messages $value
    }
    default {
      lappend netlists $argument
    }
  }
}
if {[llength $netlists] == 0 || "" in $log_dirs || "" in $messages} {
  fail "usage: check_cells.tcl \[-logs DIR|LOG\]... \[-message REGEXP\]... NETLIST..."
}

set failures 0

# Netlists
# The netlist writers put cell and instance name on one line.
foreach netlist $netlists {
  if {[catch {open $netlist} file]} {
    puts "cells FAIL cannot read $netlist"
    incr failures
    continue
  }
  set cells 0
  set counts [dict create]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*([A-Za-z]\w*)\s+\\?(\S+)\s*\(} $line -> cell name] || $cell in {module input output inout wire assign}} {
      continue
    }
    incr cells
    if {[regexp $barred $cell]} {
      dict incr counts $cell
    }
  }
  close $file
  if {$cells == 0} {
    puts "cells FAIL no cell instances in $netlist"
    incr failures
    continue
  }

  set total 0
  set held 0
  foreach cell [lsort [dict keys $counts]] {
    set count [dict get $counts $cell]
    if {[regexp $allowed $cell]} {
      puts [format "cells %-26s %6d  allowed" $cell $count]
      if {[regexp $hold_buffers $cell]} {
        incr held $count
      }
    } else {
      puts [format "cells %-26s %6d" $cell $count]
      incr total $count
    }
  }
  if {$total} {
    puts "cells FAIL $netlist: [plural $total {barred cell}] among $cells, and [plural $held {hold buffer}]"
    incr failures
  } else {
    puts "cells PASS $netlist: no barred cell among $cells, and [plural $held {hold buffer}]"
  }
}

# Logs, a folder of them or one file
foreach folder $log_dirs {
  if {[file isfile $folder]} {
    set logs [list $folder]
  } else {
    set logs [lsort [glob -nocomplain -types f [file join $folder *.log]]]
  }
  if {[llength $logs] == 0} {
    puts "cells FAIL no logs in $folder"
    incr failures
    continue
  }
  set misses [dict create]
  foreach log $logs {
    if {[catch {open $log} file]} {
      puts "cells FAIL cannot read $log"
      incr failures
      continue
    }
    set number 0
    while {[gets $file line] >= 0} {
      incr number
      foreach message $messages {
        if {[regexp -- $message $line]} {
          dict lappend misses [string trim $line] "[file tail $log]:$number"
          break
        }
      }
    }
    close $file
  }
  dict for {line places} $misses {
    puts "cells log [llength $places]x $line ([join [lrange $places 0 3] {, }][expr {[llength $places] > 4 ? ", ..." : ""}])"
  }
  set count [dict size $misses]
  if {$count} {
    puts "cells FAIL $folder: [plural $count {dont-use pattern}] matching no cell, in [plural [llength $logs] log]"
    incr failures
  } else {
    puts "cells PASS $folder: every dont-use pattern matches, in [plural [llength $logs] log]"
  }
}

exit [expr {$failures ? 1 : 0}]
