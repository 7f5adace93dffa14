# Floorplan and hand-off views of a new release against a base release
# usage: tclsh scripts/compare_views.tcl BASE_DIR BASE_DEF NEW_DIR NEW_DEF

if {$argc != 4} {
  puts stderr "usage: tclsh compare_views.tcl BASE_DIR BASE_DEF NEW_DIR NEW_DEF"
  exit 1
}
lassign $argv base_dir base_def new_dir new_def
set failures 0
set items 0

proc verdict {ok text} {
  global failures items
  incr items
  if {!$ok} {
    incr failures
  }
  puts "views [expr {$ok ? "pass" : "FAIL"}] $text"
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Count of each element, so that two lists compare as multisets
proc tally {elements} {
  set counts [dict create]
  foreach element $elements {
    dict incr counts $element
  }
  return $counts
}

# Elements of the first tally beyond the second, with repeats
proc surplus {first second} {
  set extra {}
  dict for {element count} $first {
    set other [expr {[dict exists $second $element] ? [dict get $second $element] : 0}]
    for {set i $other} {$i < $count} {incr i} {
      lappend extra $element
    }
  }
  return $extra
}

proc first_few {elements {count 3}} {
  set text [join [lrange $elements 0 [expr {$count - 1}]] ", "]
  if {[llength $elements] > $count} {
    append text ", and [expr {[llength $elements] - $count}] more"
  }
  return $text
}

# Keys of two dicts that are missing, extra or changed in the second
proc key_changes {base new} {
  set missing {}
  set changed {}
  dict for {key value} $base {
    if {![dict exists $new $key]} {
      lappend missing $key
    } elseif {[dict get $new $key] ne $value} {
      lappend changed $key
    }
  }
  set extra {}
  foreach key [dict keys $new] {
    if {![dict exists $base $key]} {
      lappend extra $key
    }
  }
  return [list $missing $extra $changed]
}

# LEF

# Each line carries the macro, pin and layer it stands under, so that the
# comparison ignores the order of pins but not a shape moved between them.
proc lef_lines {path} {
  set macro ""
  set pin ""
  set layer ""
  set lines {}
  foreach line [split [read_text $path] "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
    } elseif {[regexp {^PIN (\S+)} $line -> pin]} {
      set layer ""
    } elseif {$line eq "OBS"} {
      set pin OBS
    } elseif {[regexp {^LAYER (\S+)} $line -> layer]} {
    } elseif {$line eq "END"} {
      set layer ""
      if {$pin eq "OBS"} {
        set pin ""
      }
    } elseif {$line eq "END $pin"} {
      set pin ""
    }
    lappend lines "$macro/$pin/$layer: $line"
  }
  return $lines
}

proc compare_lef {base new} {
  if {[read_text $base] eq [read_text $new]} {
    verdict 1 "lef: byte-identical ([file size $new] bytes)"
    return
  }
  set base_lines [tally [lef_lines $base]]
  set new_lines [tally [lef_lines $new]]
  set differing {}
  foreach line [surplus $base_lines $new_lines] {
    lappend differing "base {$line}"
  }
  foreach line [surplus $new_lines $base_lines] {
    lappend differing "new {$line}"
  }
  set data {}
  foreach line $differing {
    if {![regexp {: (#.*)?\}$} $line]} {
      lappend data $line
    }
  }
  if {![llength $differing]} {
    verdict 1 "lef: same lines in another order or spacing"
  } elseif {![llength $data]} {
    verdict 1 "lef: [llength $differing] lines differ, all comments or blank ([first_few $differing])"
  } else {
    verdict 0 "lef: [llength $data] lines with geometry or pin data differ ([first_few $data])"
  }
}

# DEF

# Rows, tracks, signal and power pins, SRAM macros and the power grid of a
# routed DEF. The nets section is read past, line by line, for speed.
proc read_def {path} {
  set def [dict create design "" die "" rows {} tracks {} pins {} macros {} grid {} vias {}]
  set file [open $path]
  set section ""
  set statement ""
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$section eq ""} {
      if {[regexp {^DESIGN (\S+)} $line -> design]} {
        dict set def design $design
      } elseif {[regexp {^DIEAREA (.*) ;} $line -> die]} {
        dict set def die $die
      } elseif {[string match "ROW *" $line]} {
        dict lappend def rows $line
      } elseif {[string match "TRACKS *" $line]} {
        dict lappend def tracks $line
      } elseif {[regexp {^([A-Z]+) \d+ ;$} $line -> section]} {
      }
      continue
    }
    if {$line eq "END $section"} {
      set section ""
      continue
    }

    switch -- $section {
      VIAS - PINS - COMPONENTS {
        append statement " " $line
        if {![string match "*;" $line]} {
          continue
        }
        set statement [regsub -all {\s+} [string trim $statement] " "]
        set name [lindex [split $statement " "] 1]
        if {$section eq "VIAS"} {
          dict set def vias $name [lrange [split $statement " "] 2 end]
        } elseif {$section eq "PINS"} {
          dict set def pins $name $statement
        } elseif {[regexp {^- (\S+) (fakeram\S*) .*\+ (?:FIXED|PLACED|COVER) (\( \S+ \S+ \)) (\S+)} \
            $statement -> name master place orient]} {
          dict set def macros $name "$master $place $orient"
        }
        set statement ""
      }
      SPECIALNETS {
        set line [regsub -all {\s+} [string trimright $line " ;"] " "]
        if {[regexp {^- (\S+)} $line -> net]} {
          dict lappend def grid "$net [lrange [split $line " "] 2 end]"
        } elseif {[regexp {^(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) (.*)$} $line -> shape]} {
          dict lappend def grid "$net shape $shape"
        } else {
          dict lappend def grid "$net $line"
        }
      }
    }
  }
  close $file
  if {[dict get $def die] eq "" || ![dict size [dict get $def pins]] || ![llength [dict get $def grid]]} {
    error "$path: no DIEAREA, PINS or SPECIALNETS"
  }
  return $def
}

# Fields of a pin statement that an integrator sees
proc pin_fields {statement} {
  set direction ""
  set use ""
  regexp {\+ DIRECTION (\S+)} $statement -> direction
  regexp {\+ USE (\S+)} $statement -> use
  set shapes [regexp -all -inline {\+ LAYER \S+ \( \S+ \S+ \) \( \S+ \S+ \)} $statement]
  set place ""
  regexp {\+ (?:FIXED|PLACED|COVER) \( (\S+) (\S+) \) (\S+)} $statement place
  return [dict create direction $direction use $use shape $shapes place $place]
}

# Signal pins of each edge in order of position, west and east from south
# to north, south and north from west to east
proc edge_order {def} {
  lassign [regexp -all -inline {\-?\d+} [dict get $def die]] left bottom right top
  set edges [dict create west {} east {} south {} north {}]
  dict for {name statement} [dict get $def pins] {
    if {[regexp {\+ SPECIAL|\+ USE (POWER|GROUND)} $statement]} {
      continue
    }
    regexp {\+ (?:FIXED|PLACED|COVER) \( (\S+) (\S+) \)} $statement -> x y
    set distances [list [expr {$x - $left}] west [expr {$right - $x}] east \
                        [expr {$y - $bottom}] south [expr {$top - $y}] north]
    set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    set position [expr {$edge in {west east} ? $y : $x}]
    dict lappend edges $edge [list $position $name]
  }
  dict for {edge pins} $edges {
    set names {}
    foreach pin [lsort -integer -index 0 $pins] {
      lappend names [lindex $pin 1]
    }
    dict set edges $edge $names
  }
  return $edges
}

# Power grid shapes, with each generated via replaced by its definition so
# that a renamed via of the same geometry compares equal
proc grid_shapes {def} {
  set vias [dict get $def vias]
  set shapes {}
  foreach shape [dict get $def grid] {
    set via [lindex [split $shape " "] end]
    if {[dict exists $vias $via]} {
      set shape "[lrange [split $shape " "] 0 end-1] {[dict get $vias $via]}"
    }
    lappend shapes $shape
  }
  return $shapes
}

proc compare_def {base new} {
  verdict [expr {[dict get $base die] eq [dict get $new die] && [dict get $base design] eq [dict get $new design]}] \
    "def die area: [dict get $base design] [dict get $base die] and [dict get $new design] [dict get $new die]"

  foreach kind {rows tracks} {
    set base_lines [tally [dict get $base $kind]]
    set new_lines [tally [dict get $new $kind]]
    set missing [surplus $base_lines $new_lines]
    set extra [surplus $new_lines $base_lines]
    verdict [expr {![llength $missing] && ![llength $extra]}] \
      "def $kind: [llength [dict get $new $kind]] lines, [llength $missing] missing\
 ([first_few $missing 1]), [llength $extra] new ([first_few $extra 1])"
  }

  set base_pins [dict get $base pins]
  set new_pins [dict get $new pins]
  lassign [key_changes $base_pins $new_pins] missing extra changed
  set faults {}
  foreach name $changed {
    set before [pin_fields [dict get $base_pins $name]]
    set after [pin_fields [dict get $new_pins $name]]
    dict for {field value} $before {
      if {[dict get $after $field] ne $value} {
        lappend faults "$name $field from {$value} to {[dict get $after $field]}"
      }
    }
  }
  verdict [expr {![llength $missing] && ![llength $extra] && ![llength $changed]}] \
    "def pins: [dict size $new_pins] pins, missing {[first_few $missing]},\
 extra {[first_few $extra]}, [llength $changed] changed {[first_few $faults]}"

  set base_edges [edge_order $base]
  set new_edges [edge_order $new]
  set faults {}
  set counts {}
  foreach edge {west east south north} {
    set before [dict get $base_edges $edge]
    set after [dict get $new_edges $edge]
    lappend counts "$edge [llength $after]"
    if {$before ne $after} {
      for {set i 0} {[lindex $before $i] eq [lindex $after $i]} {incr i} {}
      lappend faults "$edge edge from place $i: {[lrange $before $i [expr {$i + 2}]]}\
 now {[lrange $after $i [expr {$i + 2}]]}"
    }
  }
  verdict [expr {![llength $faults]}] \
    "def pin order: [join $counts ", "] pins[expr {[llength $faults] ? ", [join $faults ", "]" : " in the same order"}]"

  set base_macros [dict get $base macros]
  set new_macros [dict get $new macros]
  lassign [key_changes $base_macros $new_macros] missing extra changed
  set faults {}
  foreach name $changed {
    lappend faults "$name from {[dict get $base_macros $name]} to {[dict get $new_macros $name]}"
  }
  verdict [expr {[dict size $base_macros] && ![llength $missing] && ![llength $extra] && ![llength $changed]}] \
    "def macros: [dict size $new_macros] SRAMs, missing {[first_few $missing]},\
 extra {[first_few $extra]}, [llength $changed] moved or turned {[join $faults ", "]}"

  set base_shapes [tally [grid_shapes $base]]
  set new_shapes [tally [grid_shapes $new]]
  set missing [surplus $base_shapes $new_shapes]
  set extra [surplus $new_shapes $base_shapes]
  set counts {}
  foreach def [list $base $new] {
    lappend counts [llength [lsearch -all [dict get $def grid] "* shape *"]]
  }
  verdict [expr {![llength $missing] && ![llength $extra]}] \
    "def power grid: [join $counts " and "] wires and vias, [llength $missing] lines only in base\
 ([first_few $missing 1]), [llength $extra] only in new ([first_few $extra 1])"
}

# Liberty

# Pins and their directions, timing arcs per pin as "related_pin
# timing_type", and the delay and constraint tables of each arc with their
# template's indices. Values are scaled to ps.
proc read_liberty {path} {
  set library [dict create pins {} arcs {} tables {}]
  set arcs [dict create]
  set templates [dict create scalar {}]
  set scale 1.0
  set stack {}
  set pin ""
  set enclosing {}
  set values ""
  set table ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$table ne "" && [string match "values(*" $line] && [lindex $stack end] eq $table} {
      # The arc's count among earlier arcs of the pin with the same related
      # pin and type tells apart the early and late groups that share both.
      set arc "$related $type"
      set earlier [expr {[dict exists $arcs $pin] ? [dict get $arcs $pin] : {}}]
      append arc " #[llength [lsearch -all -exact $earlier $arc]]"
      set values " "
      set line [string range $line 7 end]
    }
    if {$values ne ""} {
      append values $line
      if {[string match "*);" $line]} {
        set numbers [regexp -all -inline {[-+.\deE]+} $values]
        dict set library tables "$pin $arc $table" \
          [list [dict get $templates $template] [lmap value $numbers {expr {$value * $scale}}]]
        set values ""
      }
      continue
    }

    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
      lappend stack $group
      switch -- $group {
        pin - bus {
          lappend enclosing $pin
          set pin $name
          dict set library pins $pin ""
        }
        timing {
          set related ""
          set type combinational
        }
        lu_table_template {
          set template_name $name
          dict set templates $name {}
        }
        cell_rise - cell_fall - rise_constraint - fall_constraint {
          set table $group
          set template $name
        }
      }
      continue
    }
    if {$line eq "\}"} {
      switch -- [lindex $stack end] {
        pin - bus {
          set pin [lindex $enclosing end]
          set enclosing [lrange $enclosing 0 end-1]
        }
        timing {
          dict lappend arcs $pin "$related $type"
        }
      }
      set stack [lrange $stack 0 end-1]
      continue
    }

    if {[regexp {^time_unit\s*:\s*"1(\w+)"} $line -> unit]} {
      set scale [dict get {ps 1.0 ns 1000.0} $unit]
    } elseif {[regexp {^direction\s*:\s*(\w+)} $line -> direction] && [lindex $stack end] in {pin bus}} {
      dict set library pins $pin $direction
    } elseif {[regexp {^related_pin\s*:\s*"([^"]*)"} $line -> related]} {
    } elseif {[regexp {^timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[string match "index_*" $line] && [lindex $stack end] eq "lu_table_template"} {
      dict lappend templates $template_name [regexp -all -inline {[-+.\deE]+} [string range $line 8 end]]
    }
  }
  close $file
  dict set library arcs $arcs
  if {![dict size [dict get $library pins]] || ![dict size $arcs]} {
    error "$path: no pins or timing arcs"
  }
  return $library
}

# Offsets into two flattened tables of the index points they share
proc common_points {base_axes new_axes} {
  set pairs {{0 0}}
  foreach base_axis $base_axes new_axis $new_axes {
    set next {}
    foreach pair $pairs {
      lassign $pair base_offset new_offset
      set i 0
      foreach point $base_axis {
        set j [lsearch -exact -real $new_axis $point]
        if {$j >= 0} {
          lappend next [list [expr {$base_offset * [llength $base_axis] + $i}] \
                             [expr {$new_offset * [llength $new_axis] + $j}]]
        }
        incr i
      }
    }
    set pairs $next
  }
  return $pairs
}

proc compare_liberty {corner base new} {
  lassign [key_changes [dict get $base pins] [dict get $new pins]] missing extra turned
  set base_arcs [dict map {pin arcs} [dict get $base arcs] {lsort $arcs}]
  set new_arcs [dict map {pin arcs} [dict get $new arcs] {lsort $arcs}]
  lassign [key_changes $base_arcs $new_arcs] - - arc_changes
  foreach pin [concat [dict keys [dict get $base pins]] [dict keys [dict get $new pins]]] {
    if {[dict exists $base_arcs $pin] != [dict exists $new_arcs $pin] && $pin ni $arc_changes} {
      lappend arc_changes $pin
    }
  }

  # Values are compared only at the index points that both tables share,
  # since the slew and load ranges follow the layout.
  set largest 0.0
  set where ""
  set points 0
  dict for {key table} [dict get $base tables] {
    if {![dict exists $new tables $key]} {
      continue
    }
    lassign $table axes before
    lassign [dict get $new tables $key] new_axes after
    foreach pair [common_points $axes $new_axes] {
      lassign $pair base_offset new_offset
      set change [expr {[lindex $after $new_offset] - [lindex $before $base_offset]}]
      incr points
      if {abs($change) > abs($largest)} {
        set largest $change
        set where $key
      }
    }
  }

  set arc_count 0
  dict for {pin arcs} $new_arcs {
    incr arc_count [llength $arcs]
  }
  verdict [expr {![llength $missing] && ![llength $extra] && ![llength $turned] && ![llength $arc_changes]}] \
    "liberty $corner: [dict size [dict get $new pins]] pins and buses, missing {[first_few $missing]},\
 extra {[first_few $extra]}, direction changed {[first_few $turned]}, $arc_count arcs,\
 arcs changed at {[first_few $arc_changes]}, largest value change [format %+.2f $largest] ps\
 ($where) over $points shared index points"
}

# SDC

# Commands with continuations joined. A reference pin names a register's
# clock pin, which the layout may rename, so it is compared by its place in
# the command only.
proc read_sdc {path} {
  set text [regsub -all {\\\n\s*} [read_text $path] " "]
  set commands {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend commands $line
    }
  }
  if {![llength [lsearch -all -regexp $commands {^create_(generated_)?clock }]]} {
    error "$path: no clock defined"
  }
  return $commands
}

proc compare_sdc {mode base new} {
  set base_commands [read_sdc $base]
  set new_commands [read_sdc $new]
  set raw [llength [surplus [tally $base_commands] [tally $new_commands]]]
  set pattern {-reference_pin \[get_pins (\{[^\}]*\}|[^\]\s]+)\]}
  set base_left [tally [lmap command $base_commands {regsub -all -- $pattern $command "-reference_pin REGISTER"}]]
  set new_left [tally [lmap command $new_commands {regsub -all -- $pattern $command "-reference_pin REGISTER"}]]
  set missing [surplus $base_left $new_left]
  set extra [surplus $new_left $base_left]
  set faults {}
  set others {}
  foreach command [concat $missing $extra] {
    if {[regexp {^(create_clock|create_generated_clock|set_clock_\w+|set_propagated_clock)\M} $command] \
        || [string match "*get_ports*" $command]} {
      lappend faults $command
    } else {
      lappend others $command
    }
  }
  verdict [expr {![llength $faults]}] \
    "sdc $mode: [llength $new_commands] commands, [expr {$raw - [llength $missing]}] differ only in a reference pin,\
 [llength $others] other commands differ {[first_few $others 2]},\
 [llength $faults] port or clock commands differ {[first_few $faults 2]}"
}

# Netlist

# Port names in header order, each with its direction and range
proc netlist_ports {path design} {
  set text [read_text $path]
  if {![regexp -indices -line "^\\s*module\\s+$design\\s*\\(" $text span]
      || ![regexp -start [lindex $span 1] {\(([^;]*)\);} $text header names]} {
    error "$path: no module $design"
  }
  set start [expr {[lindex $span 1] + [string length $header]}]
  set body [string range $text $start [string first "endmodule" $text $start]]
  set declared [dict create]
  foreach {- direction range name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^\s;]+)\s*;} $body] {
    dict set declared $name "$direction [string trim $range]"
  }
  set ports {}
  foreach name [regexp -all -inline {[^\s,]+} $names] {
    if {![dict exists $declared $name]} {
      error "$path: port $name not declared"
    }
    lappend ports "$name [dict get $declared $name]"
  }
  return $ports
}

proc compare_netlist {base new design} {
  set before [netlist_ports $base $design]
  set after [netlist_ports $new $design]
  set missing [surplus [tally $before] [tally $after]]
  set extra [surplus [tally $after] [tally $before]]
  set order [expr {$before eq $after ? "same order" : "other order"}]
  verdict [expr {$before eq $after}] \
    "netlist ports: [llength $after] ports of $design, missing {[first_few $missing]},\
 extra {[first_few $extra]}, $order"
}

# Items

proc item {name script} {
  if {[catch {uplevel #0 $script} message]} {
    verdict 0 "$name: cannot read or parse ($message)"
  }
}

item lef {compare_lef $base_dir/dpd.lef $new_dir/dpd.lef}

item def {
  compare_def [read_def $base_def] [read_def $new_def]
}

foreach corner {ss ff} {
  item "liberty $corner" {
    compare_liberty $corner [read_liberty $base_dir/dpd_$corner.lib] [read_liberty $new_dir/dpd_$corner.lib]
  }
}

foreach mode {func shift} {
  item "sdc $mode" {compare_sdc $mode $base_dir/dpd_$mode.sdc $new_dir/dpd_$mode.sdc}
}

item "netlist ports" {compare_netlist $base_dir/dpd.v $new_dir/dpd.v dpd}

if {$failures} {
  puts "views FAIL ($failures of $items items)"
  exit 1
}
puts "views PASS ($items items)"
