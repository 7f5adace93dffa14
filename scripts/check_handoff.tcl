# Hand-off views against the interface specification and each other

set views $::env(HANDOFF_DIR)
set top $::env(TOP)
set terms $::env(TERMS)
set failures 0

proc verdict {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "handoff [expr {$ok ? "PASS" : "FAIL"}] $text"
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# The group that opens at the first brace after index start
proc group_at {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set i $open} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $open $i]
        }
      }
    }
  }
  error "unclosed group at $start"
}

# Port bits of a name, a direction and a width
proc port_bits {name direction width} {
  if {$width == 1} {
    return [list $name $direction]
  }
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]" $direction
  }
  return $bits
}

# Ports of the interface specification
set expected [dict create]
set edges [dict create]
set in_ports 0
foreach line [split [read_text $::env(INTERFACE)] "\n"] {
  if {$line eq "Ports"} {
    set in_ports 1
  } elseif {$in_ports && [regexp {^Sample input} $line]} {
    break
  }
  if {$in_ports && [regexp {^``(\w+)``(?:, ``(\w+)``)?\s+(in|out)\s+(\d+)(?:, (\d+))?\s+(\w+)\s} \
      $line -> first second direction width second_width edge]} {
    set direction [expr {$direction eq "in" ? "input" : "output"}]
    foreach name [list $first $second] size [list $width $second_width] {
      if {$name eq ""} {
        continue
      }
      foreach {bit dir} [port_bits $name $direction $size] {
        dict set expected $bit $dir
        dict set edges $bit $edge
      }
    }
  }
}
puts "handoff interface: [dict size $expected] port bits"
if {[dict size $expected] == 0} {
  verdict 0 "no ports read from $::env(INTERFACE)"
  exit 1
}

proc compare_ports {view found} {
  global expected
  set missing {}
  set turned {}
  dict for {bit dir} $expected {
    if {![dict exists $found $bit]} {
      lappend missing $bit
    } elseif {[dict get $found $bit] ne $dir} {
      lappend turned $bit
    }
  }
  set extra {}
  foreach bit [dict keys $found] {
    if {![dict exists $expected $bit]} {
      lappend extra $bit
    }
  }
  verdict [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
    "$view: [dict size $found] ports, missing {[lrange $missing 0 4]}, extra {[lrange $extra 0 4]},\
 wrong direction {[lrange $turned 0 4]}"
}

# Netlist
set text [read_text $views/$top.v]
set declarations [string range $text 0 [string first "\n wire " $text]]
set found [dict create]
foreach {- direction msb name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);} $declarations] {
  foreach {bit dir} [port_bits $name $direction [expr {$msb eq "" ? 1 : $msb + 1}]] {
    dict set found $bit $dir
  }
}
compare_ports "netlist $top.v" $found
set physical [regexp -all {\n\s*(TAPCELL|FILLER|DECAP)\w*\s} $text]
set srams [regexp -all {\n\s*fakeram\w*\s} $text]
verdict [expr {$physical == 0 && $srams == 2 * $terms + 2}] "netlist $top.v: $physical tap, fill or decap instances, $srams SRAMs"

# Abstract LEF
set text [read_text $views/$top.lef]
regexp {SIZE ([\d.]+) BY ([\d.]+) ;} $text -> width height
set found [dict create]
set wrong_edge {}
set supply_layers {}
set use ""
foreach line [split $text "\n"] {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set use ""
  } elseif {[regexp {^    DIRECTION (\w+)} $line -> direction]} {
    set direction [string tolower $direction]
  } elseif {[regexp {^    USE (\w+)} $line -> use]} {
    if {$use eq "SIGNAL"} {
      dict set found $pin $direction
    }
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    if {$use in {POWER GROUND}} {
      dict set supply_layers $pin $layer 1
    }
  } elseif {[regexp {^\s+RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)} $line -> x0 y0 x1 y1] && $use eq "SIGNAL"} {
    set side [expr {$x0 == 0 ? "west" : $x1 == $width ? "east" : $y0 == 0 ? "south" : $y1 == $height ? "north" : "inside"}]
    if {[dict exists $edges $pin] && [dict get $edges $pin] ne $side} {
      lappend wrong_edge "$pin $side"
    }
  } elseif {[regexp {^  OBS} $line]} {
    set use OBS
  }
}
puts "handoff $top.lef: $width x $height um"
compare_ports "abstract $top.lef" $found
verdict [expr {![llength $wrong_edge]}] "abstract $top.lef: signal pins on the edges of the specification,\
 [llength $wrong_edge] elsewhere {[lrange $wrong_edge 0 4]}"
set power [regexp -all {\n  PIN (VDD|VSS)\n} $text]
set stripes [regexp -all {\n\s+RECT[^\n]*} [lindex [regexp -inline {PIN VDD\n.*?END VDD} $text] 0]]
set layers [lsort -unique [concat {*}[lmap pin [dict keys $supply_layers] { dict keys [dict get $supply_layers $pin] }]]]
verdict [expr {$power == 2 && $layers eq "M9"}] "abstract $top.lef: VDD and VSS pins on {$layers}, $stripes VDD stripes"
set obstruction [lindex [regexp -inline {\n  OBS\n.*?\n  END\n} $text] 0]
set blocked [lmap {- layer} [regexp -all -inline {LAYER (M\d) ;} $obstruction] { set layer }]
verdict [expr {$blocked eq {M1 M2 M3 M4 M5 M6 M7 M8}}] "abstract $top.lef: obstructions on {$blocked}"

# Timing models
foreach corner {ss ff} {
  set text [read_text $views/${top}_$corner.lib]
  set cell [group_at $text [string first "cell (\"$top\")" $text]]
  set found [dict create]
  foreach {- pin direction} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : (\w+);} $cell] {
    dict set found $pin $direction
  }
  compare_ports "timing model ${top}_$corner.lib" $found

  # Clock latency and clock to output of main_i[0]
  # The first table entries are taken, for an ideal edge and the least load.
  set clock [group_at $cell [string first "pin(\"clk\")" $cell]]
  verdict [regexp {clock : true;} $clock] "timing model ${top}_$corner.lib: clk is the clock pin"
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([\d.]+)} $kind]
    regexp $pattern $clock -> latency($corner,$kind)
  }
  regexp {minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([\d.]+)} $clock -> period($corner)
  set output [group_at $cell [string first "pin(\"main_i\[0\]\")" $cell]]
  foreach group [regexp -all -inline {timing\(\) \{.*?\n      \}} $output] {
    if {[string match *rising_edge* $group] && ![string match *sdf_cond* $group]} {
      regexp {cell_rise\(\w+\) \{\s*values\("([\d.]+)} $group -> clock_to_output($corner)
    }
  }
  puts [format "handoff ${top}_%s.lib: clock tree %s to %s ps, minimum period %s ps, main_i\[0\] clock to output %s ps" \
    $corner $latency($corner,min) $latency($corner,max) $period($corner) $clock_to_output($corner)]
}
verdict [expr {$clock_to_output(ff) < $clock_to_output(ss)}] \
  "timing models: main_i\[0\] clock to output $clock_to_output(ss) ps at SS, $clock_to_output(ff) ps at FF"

# Parasitics against the flow's extraction
proc spef_nets {path} {
  set file [open $path]
  set nets 0
  set total 0.0
  while {[gets $file line] >= 0} {
    if {[string match "\*D_NET *" $line]} {
      incr nets
      set total [expr {$total + [lindex $line 2]}]
    }
  }
  close $file
  list $nets $total
}
lassign [spef_nets $::env(FLOW_SPEF)] flow_nets flow_total
foreach corner {ss ff} {
  lassign [spef_nets $views/${top}_$corner.spef] nets total
  verdict [expr {$nets == $flow_nets && abs($total - $flow_total) <= 1e-6 * $flow_total}] \
    [format "parasitics ${top}_%s.spef: %d nets, %.4f pF, flow %d nets, %.4f pF" $corner $nets $total $flow_nets $flow_total]
}

exit [expr {$failures ? 1 : 0}]
