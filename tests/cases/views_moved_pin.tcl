# A routed DEF with clk moved one track along the north edge and the first
# SRAM mirrored, which compare_views.tcl must report against the original.
# usage: tclsh tests/cases/views_moved_pin.tcl DEF FAULTY_DEF

lassign $argv source target
set pin clk
set flips {N FN FN N S FS FS S E FE FE E W FW FW W}

set input [open $source]
set output [open $target w]
set section ""
set moved 0
set flipped ""
set inside 0
while {[gets $input line] >= 0} {
  if {[regexp {^TRACKS ([XY]) \S+ DO \S+ STEP (\d+) LAYER (\S+)} $line -> axis step layer]} {
    dict set steps $axis $layer $step
  } elseif {[regexp {^DIEAREA \( \S+ \S+ \) \( (\d+) (\d+) \)} $line -> width height]} {
  } elseif {[regexp {^(COMPONENTS|PINS) } $line -> section]} {
  } elseif {[regexp {^END (COMPONENTS|PINS)} $line]} {
    set section ""
  }

  if {$section eq "COMPONENTS" && $flipped eq "" \
      && [regexp {^(\s*- (\S+) fakeram\S* .*\) )(\S+)( ;)$} $line -> head flipped orient tail]} {
    set line "$head[dict get $flips $orient]$tail"
  }

  if {$section eq "PINS"} {
    if {[regexp {^\s*- (\S+) } $line -> name]} {
      set inside [expr {$name eq $pin}]
    }
    if {$inside} {
      regexp {\+ LAYER (\S+)} $line -> pin_layer
    }

    # A pin on the north or south edge moves in x by its layer's pitch,
    # one on the west or east edge in y.
    if {$inside && [regexp {^(.*\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \).*)$} $line -> head x y tail]} {
      set nearest [lindex [lsort -integer [list $x [expr {$width - $x}] $y [expr {$height - $y}]]] 0]
      if {$nearest == $y || $nearest == $height - $y} {
        set x [expr {$x + [dict get $steps X $pin_layer]}]
      } else {
        set y [expr {$y + [dict get $steps Y $pin_layer]}]
      }
      set line "$head$x $y$tail"
      set moved 1
    }
  }
  puts $output $line
}
close $input
close $output

if {!$moved || $flipped eq ""} {
  puts stderr "views_moved_pin: pin $pin or an SRAM not found in $source"
  exit 1
}
puts "views_moved_pin: $pin moved one track, $flipped mirrored, written to $target"
