# Spare cells for metal-only changes
# Clusters stand on a regular grid over the core, off the macros, their
# halos and the channels beside them. Every input is tied low through the cluster's own tie cells and every
# output is left open, so a later change that takes a spare moves only metal.
# Spare flops hang on the clock of the registers around them, above any fine
# clock gate, and are stitched into the chains with the rest. Gates, ties
# and tie nets are held from sizing and removal. The flops are not, because
# the tree builder stops on a held flop.
# Every spare is put on legal sites and made FIRM here, so that each later
# legalization moves the logic around a cluster rather than the cluster.
# Left movable, a spare flop was carried 5.5 um from its cluster's centre.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

set spare_columns $::env(SPARE_COLUMNS)
set spare_rows $::env(SPARE_ROWS)
set spare_cells {
  flop {SDFHx1 2}
  inv1 {INVx1 3}
  inv2 {INVx2 1}
  buf2 {BUFx2 1}
  buf4 {BUFx4 1}
  nand2 {NAND2x1 1}
  nor2 {NOR2x1 1}
  aoi22 {AOI22x1 2}
  oai22 {OAI22x1 1}
  xor2 {XOR2x1 1}
  ao22 {AO22x1 1}
  tiehi {TIEHIx1 1}
}
set tie_master TIELOx1_ASAP7_75t_L
set tie_fanout 12

# Keep-out around each macro
# The halo and as much again, so that no cluster sits in a channel between
# a macro and the core edge or between two macros.
set keep_out [expr {2 * $::env(MACRO_HALO) * $micron}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
      [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
  }
}

proc overlaps_box {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Rows and sites
# Cluster rows go on core rows and their cells on the site grid, with each
# row's orientation. Taps and other fixed cells are kept clear. The flow
# sources this file inside a procedure, so what clear_place reads is global.
global fixed_boxes site_x site_width row_first row_ys
set row_orients [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_orients $row_y [$row getOrient]
  set site_width [[$row getSite] getWidth]
  set site_x $row_x
}
set row_ys [lsort -integer [dict keys $row_orients]]
set row_first [lindex $row_ys 0]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc snap {value origin step} {
  expr {$origin + int(round(double($value - $origin) / $step)) * $step}
}

# Place of a cluster
# A grid point whose cluster would touch a keep-out or a fixed cell moves to
# the nearest clear place whose edge stays within half a pitch of it, in
# steps of one row, or is left out. The place comes back as its lower left
# corner and its offset. Bounding the centre instead left out the clusters
# beside the term tables, and registers in the channel between the tables
# then stood over 20 um from any cluster.
proc clear_place {boxes core centre_x centre_y width height reach_x reach_y step} {
  global fixed_boxes site_x site_width row_first row_ys
  set best ""
  set best_distance ""
  set steps_x [expr {$reach_x / $step}]
  set steps_y [expr {$reach_y / $step}]
  for {set row [expr {-$steps_y}]} {$row <= $steps_y} {incr row} {
    for {set column [expr {-$steps_x}]} {$column <= $steps_x} {incr column} {
      set dx [expr {$column * $step}]
      set dy [expr {$row * $step}]
      set distance [expr {abs($dx) + abs($dy)}]
      if {$best_distance ne "" && $distance >= $best_distance} {
        continue
      }
      set x0 [snap [expr {$centre_x + $dx - $width / 2}] $site_x $site_width]
      set y0 [snap [expr {$centre_y + $dy - $height / 2}] $row_first $step]
      if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x0 + $width > [$core xMax] || $y0 + $height > [$core yMax]} {
        continue
      }
      if {[lsearch -integer $row_ys $y0] < 0 || [lsearch -integer $row_ys [expr {$y0 + $height - $step}]] < 0} {
        continue
      }
      set x1 [expr {$x0 + $width}]
      set y1 [expr {$y0 + $height}]
      if {![overlaps_box $boxes $x0 $y0 $x1 $y1] && ![overlaps_box $fixed_boxes $x0 $y0 $x1 $y1]} {
        set best [list $x0 $y0 $dx $dy]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Registers and the clock domain of each
# A register's clock is followed up through fine clock gates to the net of
# its root gate, or to the clock port's net.
proc domain_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match ICG* [[$inst getMaster] getName]] || [string match $::env(CLOCK_ROOT_GATES) [$inst getName]]} {
      return $net
    }
    set net [[$inst findITerm CLK] getNet]
  }
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y [[$inst findITerm CLK] getNet]]
  }
}

# Clocks of a cluster's two flops
# Both take the domain that most of the nearest registers are in, unless the
# next domain has nearly as many, in which case each flop takes one of them.
proc nearby_domains {registers x y count} {
  set distances {}
  foreach register $registers {
    lassign $register rx ry net
    lappend distances [list [expr {abs($rx - $x) + abs($ry - $y)}] $net]
  }
  set votes [dict create]
  foreach entry [lrange [lsort -real -index 0 $distances] 0 [expr {$count - 1}]] {
    dict incr votes [domain_net [lindex $entry 1]]
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap {net votes_for} $votes {list $net $votes_for}]]
  lassign [lindex $ranked 0] first most
  lassign [lindex $ranked 1] second next
  if {$second ne "" && $most - $next <= 3} {
    return [list $first $second]
  }
  return [list $first $first]
}

# Cluster shape
# Four rows, filled in the order of the list, each about a quarter of the
# cluster's width.
set row_height [expr {int(0.27 * $micron)}]
set width 0
dict for {kind entry} $spare_cells {
  lassign $entry cell count
  set master [$db findMaster ${cell}_ASAP7_75t_L]
  incr width [expr {$count * [$master getWidth]}]
}
set ties_per_cluster 3
incr width [expr {$ties_per_cluster * [[$db findMaster $tie_master] getWidth]}]
set row_width [expr {$width / 4 + int(1.4 * $micron)}]
set row_width [expr {int(ceil(double($row_width) / $site_width)) * $site_width}]
set cluster_height [expr {4 * $row_height}]

# Clusters
set core [$block getCoreArea]
set pitch_x [expr {([$core xMax] - [$core xMin]) / $spare_columns}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / $spare_rows}]
set clusters 0
set moved 0
set left_out 0
set spares 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set centre_x [expr {[$core xMin] + int(($column + 0.5) * $pitch_x)}]
    set centre_y [expr {[$core yMin] + int(($row + 0.5) * $pitch_y)}]
    set place [clear_place $macro_boxes $core $centre_x $centre_y $row_width $cluster_height \
      [expr {int(($pitch_x + $row_width) / 2)}] [expr {int(($pitch_y + $cluster_height) / 2)}] $row_height]
    if {$place eq ""} {
      incr left_out
      continue
    }
    lassign $place x0 y0 dx dy
    if {$dx != 0 || $dy != 0} {
      incr moved
    }
    set name "spare_$clusters"
    set clocks [nearby_domains $registers [expr {$x0 + $row_width / 2}] [expr {$y0 + $cluster_height / 2}] 16]

    set ties {}
    for {set tie 0} {$tie < $ties_per_cluster} {incr tie} {
      set inst [odb::dbInst_create $block [$db findMaster $tie_master] "${name}_tie_$tie"]
      set net [odb::dbNet_create $block "${name}_tied_$tie"]
      [$inst findITerm L] connect $net
      lappend ties [list $inst $net]
    }

    set x $x0
    set y $y0
    set inputs 0
    dict for {kind entry} [concat {tie {}} $spare_cells] {
      if {$kind eq "tie"} {
        set members [lmap tie $ties {lindex $tie 0}]
      } else {
        lassign $entry cell count
        set members {}
        for {set index 0} {$index < $count} {incr index} {
          set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] "${name}_${kind}_$index"]
          lappend members $inst
          foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || [$iterm isClocked] && $kind eq "flop"} {
              continue
            }
            if {$kind eq "flop" && $pin eq "SE"} {
              $iterm connect $scan_enable
            } elseif {$kind eq "flop" && $pin eq "SI"} {
              continue
            } else {
              $iterm connect [lindex $ties [expr {$inputs % $ties_per_cluster}] 1]
              incr inputs
            }
          }
          if {$kind eq "flop"} {
            [$inst findITerm CLK] connect [lindex $clocks $index]
          }
        }
      }
      foreach inst $members {
        if {$x + [[$inst getMaster] getWidth] > $x0 + $row_width} {
          set x $x0
          incr y $row_height
        }
        $inst setOrient [dict get $row_orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
        if {$kind ne "flop"} {
          $inst setDoNotTouch 1
        }
        incr spares
      }
    }
    foreach tie $ties {
      [lindex $tie 1] setDoNotTouch 1
    }
    if {$inputs > $ties_per_cluster * $tie_fanout} {
      error "$name has $inputs tied inputs for $ties_per_cluster ties of $tie_fanout"
    }
    incr clusters
  }
}
global_connect
puts "Spares: $spares cells in $clusters clusters on a $spare_columns by $spare_rows grid, $moved moved off a macro's keep-out, $left_out left out"
