# Pins and macros, placed along the data flow

# Cells kept out
# The flow's floorplan step repairs timing after this script without setting
# the cell list, as its later steps do, so the list is set here. Without it a
# repair at the floorplan sized thousands of cells to barred fractional drives.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / double($micron)}]
set height [expr {[$die dy] / double($micron)}]
set left [expr {[$core xMin] / double($micron)}]
set bottom [expr {[$core yMin] / double($micron)}]
set right [expr {[$core xMax] / double($micron)}]
set top [expr {[$core yMax] / double($micron)}]
set halo $::env(MACRO_HALO)

# Macros sit on a 2.16 um grid in y, which is a whole number of rows and of
# M4 tracks, so their M4 pins land on tracks.
proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# The table of one branch and term, by its instance name in the top level
proc table_of {tables branch term} {
  foreach table $tables {
    set name [string map {\\ ""} [$table getName]]
    if {[string first "g_branch\[$branch\].g_term\[$term\]." $name] == 0} {
      return $table
    }
  }
  error "no table for branch $branch, term $term"
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc spread {ports layer edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$die dx] / double($micron)}]
  set height [expr {[$die dy] / double($micron)}]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
  set place $from
  foreach port $ports {
    switch $edge {
      west { set location [list 0 $place] }
      east { set location [list $width $place] }
      south { set location [list $place 0] }
      north { set location [list $place $height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set place [expr {$place + $step}]
  }
}

proc bus {name high} {
  set bits {}
  for {set i $high} {$i >= 0} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Adapter SRAM
# Flush with the west and south edges of the core, mirrored so that its pins
# face east.
set adapter [macros_of $block fakeram_256x128]
place_fixed $adapter $left $bottom MY
set adapter_top [expr {$bottom + [[$adapter getMaster] getHeight] / double($micron)}]

# Capture SRAM
# On the south edge east of the adapter logic, pins facing west to the
# adapter and the observation pins.
set capture [macros_of $block fakeram_256x64]
set capture_x [expr {$left + [snap [expr {0.36 * ($right - $left)}] 0.216]}]
place_fixed $capture $capture_x $bottom R0
set capture_right [expr {$capture_x + [[$capture getMaster] getWidth] / double($micron)}]

# Term tables
# One column at the middle of the die, east of the capture SRAM and clear of
# its halo, the main branch's tables above the peak branch's. Each table is
# mirrored so that its pins face east to its multiplier, while the index
# broadcast comes from the west.
set tables [macros_of $block fakeram7_64x28]
set terms [expr {[llength $tables] / 2}]
set table_height [expr {[[[lindex $tables 0] getMaster] getHeight] / double($micron)}]
set pair_gap 8.64
set table_gap 4.32
set stack [expr {2 * $terms * $table_height + 2 * ($terms - 1) * $table_gap + $pair_gap}]
set column [expr {$capture_right + 2 * $halo}]
set y [snap [expr {($bottom + $top + $stack) / 2 - $table_height}] 2.16]
foreach branch {0 1} {
  for {set term 0} {$term < $terms} {incr term} {
    set table [table_of $tables $branch $term]
    place_fixed $table $column $y MY
    set y [snap [expr {$y - $table_height - $table_gap}] 2.16]
  }
  set y [snap [expr {$y - $pair_gap + $table_gap}] 2.16]
}

# West pins, samples and status above the adapter SRAM
set west [concat smp_valid [bus smp_i 15] [bus smp_q 15] sts_ready sts_valid [bus sts_data 15] rst_n]
spread [lreverse $west] M4 west [expr {$adapter_top + $halo + 2}] [expr {$top - 2}]

# East pins, main branch above peak branch
set main [concat main_valid [bus main_i 15] [bus main_q 15]]
set peak [concat peak_valid [bus peak_i 15] [bus peak_q 15]]
spread [lreverse $main] M4 east [expr {$height / 2 + 1.5}] [expr {$top - 1.5}]
spread [list tx_en] M4 east [expr {$height / 2}] [expr {$height / 2}]
spread [lreverse $peak] M4 east [expr {$bottom + 1.5}] [expr {$height / 2 - 1.5}]

# South pins, observation just west of the capture SRAM
set observation [concat obs_valid [bus obs_i 15] [bus obs_q 15]]
spread $observation M5 south [expr {$capture_x - $halo - 34}] [expr {$capture_x - $halo - 1}]

# North pins, clock in the middle with scan ports on either side
set middle [expr {$width / 2}]
spread [list clk] M5 north $middle $middle
spread [concat [bus scan_in 15] scan_en] M5 north [expr {$middle - 17}] [expr {$middle - 1}]
spread [lreverse [bus scan_out 15]] M5 north [expr {$middle + 1}] [expr {$middle + 16}]
