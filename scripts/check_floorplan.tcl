# Floorplan and scan targets, held against a floorplan or placed DEF
# usage: STAGE=floorplan|placed DEF=... FLOW_HOME=... openroad -exit scripts/check_floorplan.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set stage $::env(STAGE)
set channel [open flow/config.mk]
set settings [read $channel]
close $channel
set failures 0

proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc setting {name} {
  global settings
  if {![regexp -line "^\\s*(?:override\\s+)?(?:export\\s+)?$name\\s*\\??=\\s*(.*)$" $settings -> value]} {
    error "flow/config.mk has no $name"
  }
  string trim $value
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc corners {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc box_of {object} {
  corners [$object getBBox]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grow {box by} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc plain {name} {
  string map {\\ ""} $name
}

proc tcl::mathfunc::near {a b tolerance} {
  expr {abs($a - $b) <= $tolerance}
}

# Repair builds trees of buffers and inverter pairs, and the checks look
# through them, counting inversions.
proc repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [master_of $inst] -> kind
  if {![info exists kind]} {
    return ""
  }
  expr {$kind in {INV CKINV} ? "invert" : "buffer"}
}

# Scan inputs of flops and scan output ports behind a net, each with its
# inversions
proc followers {net} {
  set found {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inversions]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [plain [$bterm getName]]]} {
        lappend found [list [plain [$bterm getName]] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [repeater $inst]
      if {$kind ne "" && [$iterm isInputSignal]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {$inversions + ($kind eq "invert")}]
      } elseif {[string match SDFH* [master_of $inst]] && $pin eq "SI"} {
        lappend found [list $inst $inversions]
      }
    }
  }
  return $found
}

# The port or cell that drives a net through repeaters, and the inversions
proc driver_of {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [plain [$bterm getName]] $inversions]
      }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || [repeater $source] eq ""} {
      return [list $source $inversions]
    }
    if {[repeater $source] eq "invert"} {
      incr inversions
    }
    set net [[$source findITerm A] getNet]
  }
}

# The flop whose data input a flop drives, through buffers and inverters
proc second_stage_of {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set reader [$iterm getInst]
      if {[repeater $reader] ne "" && [$iterm isInputSignal]} {
        lappend nets [[$reader findITerm Y] getNet]
      } elseif {[string match SDFH* [master_of $reader]] && [[$iterm getMTerm] getName] eq "D"} {
        return $reader
      }
    }
  }
  return ""
}

source [file join [file dirname [info script]] read_lef.tcl]
read_def $::env(DEF)
set block [ord::get_db_block]
lassign [corners [$block getDieArea]] die_left die_bottom die_right die_top
lassign [corners [$block getCoreArea]] left bottom right top
set halo [setting MACRO_HALO]
puts "checking $stage $::env(DEF)"

# Outline
set aspect [expr {($right - $left) / ($top - $bottom)}]
check {near($aspect, 1.4, 0.01)} [format "core %.2f x %.2f um, aspect %.3f against 1.4" [expr {$right - $left}] [expr {$top - $bottom}] $aspect]

# Utilization at the floorplan
# Cells with their scan flops, and the macros, over the core and without taps.
if {$stage eq "floorplan"} {
  set used 0.0
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [master_of $inst]]} {
      set master [$inst getMaster]
      set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set utilization [expr {100 * $used / (($right - $left) * ($top - $bottom))}]
  check {near($utilization, 53, 1)} [format "utilization %.2f%% against 53%%" $utilization]
}

# Macros
set adapter {}
set capture {}
set tables {}
foreach inst [$block getInsts] {
  switch [master_of $inst] {
    fakeram_256x128 { lappend adapter $inst }
    fakeram_256x64 { lappend capture $inst }
    fakeram7_64x28 { lappend tables $inst }
  }
}
set terms $::env(TERMS)
check {[llength $adapter] == 1 && [llength $capture] == 1 && [llength $tables] == 2 * $terms} \
  "one adapter SRAM, one capture SRAM and [expr {2 * $terms}] tables"
set macros [concat $adapter $capture $tables]
foreach inst $macros {
  set name [plain [$inst getName]]
  lassign [box_of $inst] x0 y0 x1 y1
  check {[$inst getPlacementStatus] in {FIRM LOCKED}} "$name is fixed"
  check {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} "$name lies inside the core"
  check {near($y0 / 2.16, round($y0 / 2.16), 0.0005)} "$name lies on the 2.16 um grid, its pins on M4 tracks"
  foreach other $macros {
    if {$other ne $inst && [overlap [box_of $inst] [box_of $other]]} {
      check 0 "$name overlaps [plain [$other getName]]"
    }
  }
}

lassign [box_of $adapter] adapter_left adapter_bottom adapter_right adapter_top
check {[$adapter getOrient] eq "MY"} "adapter SRAM mirrored, pins east"
check {near($adapter_left, $left, 0.001) && near($adapter_bottom, $bottom, 0.001)} "adapter SRAM in the south-west corner"

lassign [box_of $capture] capture_left capture_bottom capture_right capture_top
check {[$capture getOrient] eq "R0"} "capture SRAM pins west, to the adapter logic and observation pins"
check {near($capture_bottom, $bottom, 0.001)} "capture SRAM on the south edge"
check {$capture_left > $adapter_right + 20} "capture SRAM east of the adapter logic"

set main_low 1e9
set peak_high -1e9
foreach table $tables {
  set name [plain [$table getName]]
  lassign [box_of $table] x0 y0 x1 y1
  check {[$table getOrient] eq "MY"} "$name mirrored, pins east to its multiplier"
  check {$x0 >= $capture_right && $x1 <= $left + 0.65 * ($right - $left)} "$name in the middle of the die, east of the capture SRAM"
  if {[string first "g_branch\[0\]" $name] == 0} {
    set main_low [expr {min($main_low, $y0)}]
  } else {
    set peak_high [expr {max($peak_high, $y1)}]
  }
}
check {$main_low > $peak_high} "main tables above peak tables"

# Keep-outs
# No row, and after placement no cell, within a macro's halo.
set crowded 0
foreach row [$block getRows] {
  foreach inst $macros {
    if {[overlap [box_of $row] [grow [box_of $inst] [expr {$halo - 0.001}]]]} {
      incr crowded
    }
  }
}
check {$crowded == 0} "no row within $halo um of a macro ($crowded found)"
if {$stage eq "placed"} {
  set crowded 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach macro $macros {
      if {[overlap [box_of $inst] [grow [box_of $macro] [expr {$halo - 0.001}]]]} {
        incr crowded
      }
    }
  }
  check {$crowded == 0} "no cell within $halo um of a macro ($crowded found)"
}

# Pins by edge
set edges {
  smp_* west sts_* west rst_n west obs_* south main_* east peak_* east tx_en east
  clk north scan_* north
}
set main_pins {}
set peak_pins {}
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {$name in {VDD VSS}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    check 0 "$name is placed"
    continue
  }
  lassign [box_of $bterm] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set pin($name) [list $x $y]
  set edge [expr {near($x, $die_left, 0.5) ? "west" : near($x, $die_right, 0.5) ? "east" : near($y, $die_bottom, 0.5) ? "south" : near($y, $die_top, 0.5) ? "north" : "inside"}]
  set wanted ""
  foreach {pattern side} $edges {
    if {$wanted eq "" && [string match $pattern $name]} {
      set wanted $side
    }
  }
  if {$edge ne $wanted} {
    check 0 "$name on the $wanted edge, found $edge"
  }
  switch -glob $name {
    smp_* - sts_* - rst_n {
      if {$y0 < $adapter_top} {
        check 0 "$name above the adapter SRAM"
      }
    }
    obs_* {
      if {$x < $adapter_right || $x > $capture_left} {
        check 0 "$name between the adapter SRAM and the capture SRAM"
      }
    }
    main_* { lappend main_pins $y }
    peak_* { lappend peak_pins $y }
  }
}
check {[tcl::mathfunc::min {*}$main_pins] > [tcl::mathfunc::max {*}$peak_pins]} "main outputs above peak outputs on the east edge"
lassign $pin(clk) clock_x clock_y
check {near($clock_x, ($die_left + $die_right) / 2, 1)} [format "clk at the middle of the north edge, x %.2f um" $clock_x]
set scan_spread 0
foreach name [array names pin scan_*] {
  set scan_spread [expr {max($scan_spread, abs([lindex $pin($name) 0] - $clock_x))}]
}
check {$scan_spread <= 20} [format "scan ports beside clk, the farthest %.1f um away" $scan_spread]

# Layers
# Signals route on M1 to M7. Supply stripes use M1, M2, M5, M6, M8 and M9, and
# the M9 stripes are the only supply pins.
set routing [list [setting MIN_ROUTING_LAYER] [setting MAX_ROUTING_LAYER]]
check {[lindex $routing 1] eq "M7" && [lindex $routing 0] in {M1 M2}} "signal routing on [join $routing { to }]"
foreach net {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  check {[dict keys $layers] eq "M9"} "$net pins on [join [dict keys $layers] {, }], only M9 wanted"
  set stripes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) > 5 * [$block getDbUnitsPerMicron]} {
        dict set stripes [[$box getTechLayer] getName] 1
      }
    }
  }
  set stripes [lsort [dict keys $stripes]]
  check {$stripes eq {M1 M2 M5 M6 M8 M9}} "$net stripes on [join $stripes {, }]"
}

# Scan
if {$stage eq "placed"} {
  set plain_flops 0
  set scan_flops {}
  set gates {}
  foreach inst [$block getInsts] {
    switch -glob [master_of $inst] {
      DFF* - DHL* - DLL* { incr plain_flops }
      SDFH* { lappend scan_flops $inst }
      ICG* { lappend gates $inst }
    }
  }
  check {$plain_flops == 0 && [llength $scan_flops] > 0} "every flop a scan flop: [llength $scan_flops] scan, $plain_flops plain"

  set loose 0
  foreach inst [concat $scan_flops $gates] {
    lassign [driver_of [[$inst findITerm SE] getNet]] source inversions
    if {$source ne "scan_en" || $inversions % 2} {
      incr loose
    }
  }
  check {$loose == 0} "every scan flop and clock gate enabled by scan_en ($loose not)"

  set chains [setting SCAN_CHAINS]
  set on_chain {}
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    set odd 0
    while {1} {
      set next [followers $net]
      set flops [lsearch -all -inline -not -index 0 $next scan_out*]
      if {[llength $flops] != 1} {
        break
      }
      lassign [lindex $flops 0] flop inversions
      incr odd [expr {$inversions % 2}]
      lappend order $flop
      set net [[$flop findITerm QN] getNet]
    }
    check {$odd == 0} "chain $chain has no inversion beside its flops"
    check {[llength $next] == 1 && [lindex $next 0 0] eq "scan_out\[$chain\]"} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through [llength $order] flops"
    lappend lengths [llength $order]
    dict set traced $chain $order
    foreach flop $order {
      dict incr on_chain $flop
    }

    # A synchronizer's first stage feeds only its second stage
    foreach flop $order position [lsearch -all $order *] {
      foreach pattern [setting SYNC_FIRST_STAGES] {
        if {[string match $pattern [plain [$flop getName]]]} {
          set successor [lindex $order [expr {$position + 1}]]
          check {$successor ne "" && $successor eq [second_stage_of $flop]} "[plain [$flop getName]] is followed by its second stage"
        }
      }
    }
  }
  set twice [llength [lsearch -all -inline -not [dict values $on_chain] 1]]
  check {[dict size $on_chain] == [llength $scan_flops] && $twice == 0} "every scan flop on one chain: [dict size $on_chain] of [llength $scan_flops]"
  # An ECO inserts its flops beside neighbours on their clock leaves, so its
  # chains are held to the start's chains instead: each must be the start's
  # chain of the same number with only new flops added.
  if {[info exists ::env(SCAN_CHAINS_BASE)]} {
    set base_flops {}
    set report [open $::env(SCAN_CHAINS_BASE)]
    foreach line [split [read $report] "\n"] {
      if {[lindex $line 0] eq "chain"} {
        dict set base_chains [lindex $line 1] [lmap flop [lrange $line 3 end] {plain $flop}]
      }
    }
    close $report
    foreach flop [concat {*}[dict values $base_chains]] {
      dict set base_flops $flop 1
    }
    set added 0
    for {set chain 0} {$chain < $chains} {incr chain} {
      set order [lmap flop [dict get $traced $chain] {plain [$flop getName]}]
      set kept [lmap flop $order {expr {[dict exists $base_flops $flop] ? $flop : [continue]}}]
      set new [expr {[llength $order] - [llength $kept]}]
      incr added $new
      check {$kept eq [dict get $base_chains $chain]} "chain $chain is the start's chain $chain with $new flops added, [llength $order] flops"
    }
    check {$added == [llength $scan_flops] - [dict size $base_flops]} "chains hold every flop that the start lacks: $added"
  } else {
    check {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 2} "chains balanced, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
  }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
