# Standard-cell count and area of a netlist by class of cell
# usage: tclsh area_classes.tcl NETLIST LEF...

proc fail {message} {
  puts "area FAIL $message"
  exit 1
}

if {[llength $argv] < 2} {
  fail "usage: area_classes.tcl NETLIST LEF..."
}
set lefs [lassign $argv netlist]

# Cell sizes
set sizes [dict create]
foreach lef $lefs {
  if {[catch {open $lef} file]} {
    fail "cannot read $lef"
  }
  set macro ""
  while {[gets $file line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      dict set sizes $macro [expr {$width * $height}]
      set macro ""
    }
  }
  close $file
}

# Classes, by the cell's name without its drive and flavour
set classes {
  {hold buffers} {^HB}
  {buffers} {^BUF}
  {inverters} {^(INV|CKINV)}
  {registers} {^(SDF|DFF)}
  {clock gates} {^ICG}
  {NAND, NOR, AND, OR} {^(NAND|NOR|AND|OR)\d}
  {and-or gates} {^(AO|OA|AOI|OAI|A2O|O2A|MAJ)}
  {XOR, XNOR} {^(XOR|XNOR)}
  {adders} {^(FA|HA)}
  {tie cells} {^TIE}
}

if {[catch {open $netlist} file]} {
  fail "cannot read $netlist"
}
set counts [dict create]
set areas [dict create]
set unknown {}
while {[gets $file line] >= 0} {
  if {![regexp {^\s*([A-Z]\w*_ASAP7_75t_\w+)\s+\\?\S+\s*\(} $line -> cell]} {
    continue
  }
  if {![dict exists $sizes $cell]} {
    lappend unknown $cell
    continue
  }
  set class "other"
  foreach {name pattern} $classes {
    if {[regexp $pattern $cell]} {
      set class $name
      break
    }
  }
  if {![dict exists $counts $class]} {
    dict set areas $class 0.0
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [dict get $sizes $cell]}]
}
close $file
if {[llength $unknown]} {
  fail "[llength $unknown] cells with no size in the LEF, first [lindex $unknown 0]"
}
if {[dict size $counts] == 0} {
  fail "no standard cells in $netlist"
}

set total_count 0
set total_area 0.0
puts [format "area %-20s %8s %10s" class cells um2]
foreach {name pattern} [concat $classes {other {}}] {
  if {![dict exists $counts $name]} {
    continue
  }
  puts [format "area %-20s %8d %10.1f" $name [dict get $counts $name] [dict get $areas $name]]
  incr total_count [dict get $counts $name]
  set total_area [expr {$total_area + [dict get $areas $name]}]
}
puts [format "area %-20s %8d %10.1f" total $total_count $total_area]
