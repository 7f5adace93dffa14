# Picture of a layout with a red ring on each listed cell or cluster, larger
# for flops and clusters, and the wiring of any listed nets in yellow
# usage: DEF=... CELLS=list [NETS=list [BASE_DEF=...]] [AREA="x0 y0 x1 y1"] IMAGE=... \
#   QT_QPA_PLATFORM=offscreen openroad -exit scripts/marked_image.tcl
# Each line of CELLS gives a name, a cell (or "cluster") and x and y in um.
# NETS gives a net name a line, AREA a window in um (the die by default).
# With BASE_DEF, only the wiring that the base lacks is drawn.

set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] read_lef.tcl]
read_def $::env(DEF)

# A place in um maps to a pixel by one scale.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[[$block getDieArea] xMax] / double($micron)}] \
  [expr {[[$block getDieArea] yMax] / double($micron)}]]
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
}
lassign $area left bottom right top
set pixels 800
save_image -width $pixels -area $area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Misc/Instances/names false} $::env(IMAGE)

set scale [expr {$pixels / ($right - $left)}]
set rows [expr {round(($top - $bottom) * $scale)}]
proc pixel {x y} {
  upvar scale scale rows rows left left bottom bottom
  return [list [expr {round(($x - $left) * $scale)}] [expr {$rows - round(($y - $bottom) * $scale)}]]
}

# Wiring of the listed nets, read from the DEF's routing statements
set lines {}
set wired 0
if {[info exists ::env(NETS)]} {
  set names [open $::env(NETS)]
  set wanted [dict create]
  foreach name [split [string trim [read $names]] "\n"] {
    dict set wanted $name 1
  }
  close $names

  # Routing statements of the wanted nets, one a line with its net
  proc net_segments {path wanted} {
    set segments {}
    set def [open $path]
    set current ""
    set in_nets 0
    while {[gets $def line] >= 0} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
      }
      if {!$in_nets} {
        continue
      }
      if {[regexp {^\s*- (\S+)} $line -> name]} {
        set current [expr {[dict exists $wanted $name] ? $name : ""}]
      }
      if {$current ne "" && [regexp {(?:ROUTED|NEW) (M\d .*)$} $line -> statement]} {
        lappend segments "$current [string trimright $statement { ;}]"
      }
    }
    close $def
    return $segments
  }
  set old [dict create]
  if {[info exists ::env(BASE_DEF)]} {
    foreach segment [net_segments $::env(BASE_DEF) $wanted] {
      dict set old $segment 1
    }
  }
  set drawn [dict create]
  foreach segment [net_segments $::env(DEF) $wanted] {
    if {[dict exists $old $segment]} {
      continue
    }
    set line $segment
    dict set drawn [lindex $segment 0] 1
    # one segment: ( x y ) ( x y ), where * repeats the last value
    if {[regexp {\( (\d+) (\d+) \) \( (\S+) (\S+) \)} $line -> x0 y0 x1 y1]} {
      if {$x1 eq "*"} {
        set x1 $x0
      }
      if {$y1 eq "*"} {
        set y1 $y0
      }
      lassign [pixel [expr {$x0 / double($micron)}] [expr {$y0 / double($micron)}]] c0 r0
      lassign [pixel [expr {$x1 / double($micron)}] [expr {$y1 / double($micron)}]] c1 r1
      lappend lines -draw "line $c0,$r0 $c1,$r1"
    }
  }
  set wired [dict size $drawn]
}
if {[llength $lines]} {
  exec convert $::env(IMAGE) -fill none -stroke yellow -strokewidth 2 {*}$lines $::env(IMAGE)
}

# Rings on the listed cells
set marks {}
set cells [open $::env(CELLS)]
foreach line [split [string trim [read $cells]] "\n"] {
  lassign $line name master x y
  lassign [pixel $x $y] column row
  set radius [expr {[string match SDFH* $master] || $master eq "cluster" ? 6 : 4}]
  lappend marks -draw "circle $column,$row [expr {$column + $radius}],$row"
}
close $cells
exec convert $::env(IMAGE) -fill none -stroke red -strokewidth 2 {*}$marks $::env(IMAGE)
puts "image: [expr {[llength $marks] / 2}] cells marked and new wiring of $wired nets drawn in $::env(IMAGE)"
