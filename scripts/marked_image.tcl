# Picture of a layout with a red ring on each listed cell or cluster, larger
# for flops and clusters
# usage: DEF=... CELLS=list IMAGE=... QT_QPA_PLATFORM=offscreen openroad -exit scripts/marked_image.tcl
# Each line of the list gives a name, a cell (or "cluster") and x and y in um.

set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] read_lef.tcl]
read_def $::env(DEF)

# The die fills the picture, so a place in um maps to a pixel by one scale.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($micron)}]
set height [expr {[[$block getDieArea] yMax] / double($micron)}]
set pixels 800
save_image -width $pixels -area [list 0 0 $width $height] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Misc/Instances/names false} $::env(IMAGE)

set scale [expr {$pixels / $width}]
set rows [expr {round($height * $scale)}]
set marks {}
set cells [open $::env(CELLS)]
foreach line [split [string trim [read $cells]] "\n"] {
  lassign $line name master x y
  set column [expr {round($x * $scale)}]
  set row [expr {$rows - round($y * $scale)}]
  set radius [expr {[string match SDFH* $master] || $master eq "cluster" ? 6 : 4}]
  lappend marks -draw "circle $column,$row [expr {$column + $radius}],$row"
}
close $cells
exec convert $::env(IMAGE) -fill none -stroke red -strokewidth 2 {*}$marks $::env(IMAGE)
puts "image: [expr {[llength $marks] / 2}] cells marked in $::env(IMAGE)"
