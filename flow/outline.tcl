# Utilization that synthesis gives the outline fixed at RTL freeze
# usage: tclsh flow/outline.tcl CELL_TABLE LEF...

lassign $argv table_file
set lef_files [lrange $argv 1 end]

# Cell sizes from the LEF views
set sizes [dict create]
foreach lef $lef_files {
  set channel [open $lef]
  set master ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set master $name
    } elseif {$master ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      dict set sizes $master [expr {$width * $height}]
      set master ""
    }
  }
  close $channel
}

proc area_of {sizes cell} {
  if {![dict exists $sizes $cell]} {
    error "no LEF size for $cell"
  }
  dict get $sizes $cell
}

# Cell and macro area, with every flop as its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
set channel [open $table_file]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] instance cell
  if {[string match fakeram* $cell]} {
    set macro_area [expr {$macro_area + [area_of $sizes $cell]}]
    continue
  }
  if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_\w+)$} $cell -> drive suffix]} {
    set cell SDFHx${drive}_$suffix
    incr flops
  }
  set cell_area [expr {$cell_area + [area_of $sizes $cell]}]
  incr cells
}
close $channel

# Core of the outline fixed at RTL freeze, as the flow settings give it
set settings [open [file join [file dirname [info script]] config.mk]]
set core ""
while {[gets $settings line] >= 0} {
  regexp {^export CORE_AREA = (.*)$} $line -> core
}
close $settings
if {[llength $core] != 4} {
  error "no CORE_AREA in the flow settings"
}
lassign $core left bottom right top
set width [expr {$right - $left}]
set height [expr {$top - $bottom}]
set utilization_reached [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]

puts "# cells $cells, of them flops $flops"
puts [format "# cell area %.1f um2 with scan flops, macro area %.1f um2" $cell_area $macro_area]
puts [format "# core %.3f x %.3f um, utilization %.2f%%" $width $height $utilization_reached]
