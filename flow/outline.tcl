# Outline of a macro from its synthesized area, and the utilization that
# synthesis gives the outline fixed for it
# usage: tclsh flow/outline.tcl TOP CELL_TABLE LEF...

lassign $argv top table_file
set lef_files [lrange $argv 2 end]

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

puts "# cells $cells, of them flops $flops"
puts [format "# cell area %.1f um2 with scan flops, macro area %.1f um2" $cell_area $macro_area]

# Outline at 53% and 1.4 : 1
# The core's height is a whole number of 2.16 um steps (eight rows, and the
# macros' grid), its width a whole number of 0.216 um steps, and the core
# sits 2.16 um inside the die.
set utilization 0.53
set aspect 1.4
set margin 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {round(sqrt($core_area / $aspect) / 2.16) * 2.16}]
set width [expr {round($aspect * $height / 0.216) * 0.216}]
puts [format "# outline at 53%% and 1.4 : 1: core %.3f x %.3f um" $width $height]
puts [format "export DIE_AREA = 0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

# Core of the outline fixed for this macro, as the flow settings give it
set settings [open [file join [file dirname [info script]] config.mk]]
set core ""
set macro ""
while {[gets $settings line] >= 0} {
  if {[regexp {^ifeq \(\$\(TOP\),(\w+)\)$} $line -> name]} {
    set macro $name
  } elseif {$line eq "endif"} {
    set macro ""
  } elseif {$macro eq $top} {
    regexp {^export CORE_AREA = (.*)$} $line -> core
  }
}
close $settings
if {[llength $core] != 4} {
  puts "# no outline is fixed for $top in the flow settings yet"
  exit 0
}
lassign $core left bottom right top_edge
set width [expr {$right - $left}]
set height [expr {$top_edge - $bottom}]
set utilization_reached [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "# fixed core %.3f x %.3f um, utilization %.2f%%" $width $height $utilization_reached]
