# Spare-cell clusters of a placed or routed DEF
# usage: DEF=... SPARE_DISTANCE=um FLOW_HOME=... openroad -exit scripts/check_spares.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

# Cells of a cluster, as flow/spares.tcl makes them
set library _ASAP7_75t_L
set plan {
  flop  {SDFHx1 2}
  inv1  {INVx1 3}
  inv2  {INVx2 1}
  buf2  {BUFx2 1}
  buf4  {BUFx4 1}
  nand2 {NAND2x1 1}
  nor2  {NOR2x1 1}
  aoi22 {AOI22x1 2}
  oai22 {OAI22x1 1}
  xor2  {XOR2x1 1}
  ao22  {AO22x1 1}
  tiehi {TIEHIx1 1}
  tie   {TIELOx1 3}
}
set tie_fanout 12

# The legalizer moves a flop by a few sites or a row. A flop that the tree
# builder or the repair carried off would stand farther away.
set flop_reach 5.0

proc result {name faults text {summary ""}} {
  global failures
  if {[llength $faults]} {
    set shown [join [lrange $faults 0 9] ", "]
    if {[llength $faults] > 10} {
      append shown ", and [expr {[llength $faults] - 10}] more"
    }
    if {$summary ne ""} {
      set summary "$summary, "
    }
    puts "spares FAIL $name: $summary[plural [llength $faults] fault]: $shown"
    incr failures
  } else {
    puts "spares pass $name: $text"
  }
}

proc plural {count noun} {
  expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc plain {name} {
  string map {\\ ""} $name
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

source [file join [file dirname [info script]] scan_chains.tcl]

# The cell or input port that drives a net, and its pin
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [plain [$bterm getName]]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

# The input port that a net comes from through buffers and inverters, or ""
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] source pin
    if {$source eq "port"} {
      return $pin
    }
    if {$source eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [master_of $source]]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# The clock port behind a clock net, through the tree's buffers, inverters
# and clock gates, or ""
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] source pin
    if {$source eq "port"} {
      return $pin
    }
    if {$source eq ""} {
      return ""
    }
    set master [master_of $source]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

source [file join [file dirname [info script]] read_lef.tcl]
read_def $::env(DEF)
set block [ord::get_db_block]
puts "checking spares in $::env(DEF)"

# Clusters
set clusters [dict create]
set strays {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind index]} {
    dict set clusters $cluster "${kind}_$index" $inst
  } elseif {[string match spare_* $name]} {
    lappend strays $name
  }
}
set numbers [lsort -integer [dict keys $clusters]]
set count [llength $numbers]
set spare_cells 0
dict for {cluster members} $clusters {
  incr spare_cells [dict size $members]
}
puts "spares clusters $count, spare cells $spare_cells with their ties"

# Count and mix of each cluster
set faults [lmap name $strays {expr {"$name is in no cluster"}}]
if {$count == 0} {
  lappend faults "no spare cells"
}
for {set cluster 0} {$count && $cluster <= [lindex $numbers end]} {incr cluster} {
  if {![dict exists $clusters $cluster]} {
    lappend faults "spare_$cluster is missing"
    continue
  }
  set members [dict get $clusters $cluster]
  set planned {}
  foreach {kind entry} $plan {
    lassign $entry cell number
    for {set index 0} {$index < $number} {incr index} {
      set key "${kind}_$index"
      lappend planned $key
      if {![dict exists $members $key]} {
        lappend faults "spare_${cluster}_$key is missing"
      } elseif {[master_of [dict get $members $key]] ne "$cell$library"} {
        lappend faults "spare_${cluster}_$key is [master_of [dict get $members $key]], not $cell$library"
      }
    }
  }
  foreach key [dict keys $members] {
    if {$key ni $planned} {
      lappend faults "spare_${cluster}_$key is extra"
    }
  }
}
set per_cluster 0
foreach {kind entry} $plan {
  incr per_cluster [lindex $entry 1]
}
result "cluster mix" $faults "$count clusters of $per_cluster cells each"

# Centres
# A cluster's centre is taken from its gates and ties, which are held from
# sizing and removal, so that a flop carried off does not shift it.
set centres [dict create]
foreach cluster $numbers {
  set members [dict get $clusters $cluster]
  set held [dict filter $members script {key inst} {expr {![string match flop_* $key]}}]
  if {[dict size $held]} {
    set members $held
  }
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  dict for {key inst} $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [microns [$box xMin]])}]
    set y0 [expr {min($y0, [microns [$box yMin]])}]
    set x1 [expr {max($x1, [microns [$box xMax]])}]
    set y1 [expr {max($y1, [microns [$box yMax]])}]
  }
  dict set centres $cluster [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  puts [format "spares centre spare_%d %.2f %.2f" $cluster {*}[dict get $centres $cluster]]
}

# Spares in use
# A gate is in use once its output drives a load or an input is on a driven
# net other than a tie net. A flop is in use once its D leaves the tie nets.
proc tie_net_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  lassign [driver_of $net] source
  if {$source eq "" || $source eq "port" || ![regexp {^TIE(LO|HI)} [master_of $source]]
      || ![regexp {^spare_(\d+)_tie_\d+$} [plain [$source getName]] -> cluster]} {
    return ""
  }
  return $cluster
}

proc load_count {net} {
  expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}
}

proc spare_inputs {key inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [string match flop_* $key] && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    lappend inputs $iterm
  }
  return $inputs
}

proc in_use {key inst} {
  foreach iterm [spare_inputs $key $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [tie_net_of $net] eq "" && ([string match flop_* $key] || [llength [driver_of $net]])} {
      return 1
    }
  }
  if {[string match flop_* $key]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
      return 1
    }
  }
  return 0
}

set used [dict create]
dict for {cluster members} $clusters {
  dict for {key inst} $members {
    if {![string match tie_* $key] && [in_use $key $inst]} {
      dict set used [$inst getName] $inst
    }
  }
}
set used_cells [dict create]
dict for {name inst} $used {
  dict incr used_cells [master_of $inst]
}
set counts [lmap cell [lsort [dict keys $used_cells]] {expr {"[dict get $used_cells $cell] $cell"}}]
set spares 0
dict for {cluster members} $clusters {
  incr spares [llength [lsearch -all -not [dict keys $members] tie_*]]
}
puts "spares used [dict size $used] of $spares[expr {[llength $counts] ? ": [join $counts {, }]" : ""}]"
foreach name [lsort -dictionary [lmap inst [dict values $used] {plain [$inst getName]}]] {
  puts "spares used $name [master_of [$block findInst $name]]"
}

# Ties
# Each input of an unused spare is on a tie net of its own cluster. Every
# tie net keeps between one and twelve loads, because a tie cell with no load
# fails LVS and is lost to the cluster's later changes.
set faults {}
set tie_nets 0
set tied 0
dict for {cluster members} $clusters {
  dict for {key inst} $members {
    if {[string match tie_* $key] || [dict exists $used [$inst getName]]} {
      continue
    }
    foreach iterm [spare_inputs $key $inst] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[pin_name $iterm] is open"
      } elseif {[driver_of $net] eq ""} {
        lappend faults "[pin_name $iterm] is on [plain [$net getName]], which has no driver"
      } elseif {[tie_net_of $net] ne $cluster} {
        lappend faults "[pin_name $iterm] is on [plain [$net getName]], not a tie of spare_$cluster"
      } else {
        incr tied
      }
    }
  }
  dict for {key inst} $members {
    if {![string match tie_* $key]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[pin_name $iterm] drives nothing"
        continue
      }
      incr tie_nets
      set loads [load_count $net]
      if {$loads == 0} {
        lappend faults "[plain [$net getName]] has no load"
      } elseif {$loads > $tie_fanout} {
        lappend faults "[plain [$net getName]] has [plural $loads load]"
      }
    }
  }
}
result "tied inputs" $faults "$tied inputs of unused spares on $tie_nets tie nets of 1 to $tie_fanout loads"

# Open outputs
set faults {}
set outputs 0
dict for {cluster members} $clusters {
  dict for {key inst} $members {
    if {[string match tie_* $key] || [string match flop_* $key] || [dict exists $used [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend faults "[pin_name $iterm] drives [plain [$net getName]] with [plural [load_count $net] load]"
      }
    }
  }
}
result "open outputs" $faults "$outputs outputs of unused gates on no net"

# Gates in use
# Every input is on a driven net and off the tie nets, and the output has a
# load.
set faults {}
set gates 0
dict for {name inst} $used {
  if {[string match SDFH* [master_of $inst]]} {
    continue
  }
  incr gates
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend faults "[pin_name $iterm] is open"
      } elseif {[driver_of $net] eq ""} {
        lappend faults "[pin_name $iterm] is on [plain [$net getName]], which has no driver"
      } elseif {[tie_net_of $net] ne ""} {
        lappend faults "[pin_name $iterm] is still on tie net [plain [$net getName]]"
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} {
        lappend faults "[pin_name $iterm] is open"
      } elseif {[load_count $net] == 0} {
        lappend faults "[pin_name $iterm] drives [plain [$net getName]], which has no load"
      }
    }
  }
}
result "gates in use" $faults "[plural $gates gate], every input driven and off the ties, every output loaded"

# Flops
set flops {}
dict for {cluster members} $clusters {
  dict for {key inst} $members {
    if {[string match flop_* $key]} {
      lappend flops [list $cluster $inst]
    }
  }
}

set faults {}
foreach entry $flops {
  lassign $entry cluster flop
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    lappend faults "[plain [$flop getName]]/QN is open"
    continue
  }
  lassign [scan_loads $net] ends others
  if {[llength $others] && ![dict exists $used [$flop getName]]} {
    lappend faults "[plain [$flop getName]]/QN reaches [join [lrange $others 0 2] { and }]"
  } elseif {[llength $ends] != 1} {
    lappend faults "[plain [$flop getName]]/QN reaches [plural [llength $ends] scan input]"
  }
}
result "flop outputs" $faults "each of [llength $flops] flops reaches one scan input or scan_out, and only a flop in use reaches logic as well"

# Flops in use
set faults {}
set used_flops 0
foreach entry $flops {
  lassign $entry cluster flop
  if {![dict exists $used [$flop getName]]} {
    continue
  }
  incr used_flops
  set net [[$flop findITerm D] getNet]
  if {[driver_of $net] eq ""} {
    lappend faults "[plain [$flop getName]]/D is on [plain [$net getName]], which has no driver"
  }
}
result "flops in use" $faults "[plural $used_flops flop] with D on a driven net off the ties"

set faults {}
foreach entry $flops {
  lassign $entry cluster flop
  set net [[$flop findITerm SE] getNet]
  if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
    lappend faults "[plain [$flop getName]]/SE is not on scan_en"
  }
}
result "flop scan enables" $faults "[llength $flops] flops on scan_en"

set faults {}
set clock_nets [dict create]
foreach entry $flops {
  lassign $entry cluster flop
  set name [plain [$flop getName]]
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    lappend faults "$name/CLK is open"
    continue
  }
  lassign [driver_of $net] source
  if {$source eq ""} {
    lappend faults "$name/CLK is on [plain [$net getName]], which has no driver"
  } elseif {$source ne "port" && ![regexp {^(ICG|BUF|CKINV|INV)} [master_of $source]]} {
    lappend faults "$name/CLK is driven by [master_of $source]"
  } elseif {[clock_port $net] ne "clk"} {
    lappend faults "$name/CLK is on [plain [$net getName]], which is not on the tree from clk"
  } else {
    dict incr clock_nets [plain [$net getName]]
  }
}
result "flop clocks" $faults "[llength $flops] flops on [dict size $clock_nets] nets of the tree from clk"

set faults {}
set farthest 0.0
foreach entry $flops {
  lassign $entry cluster flop
  lassign [dict get $centres $cluster] cx cy
  lassign [centre_of $flop] x y
  set distance [expr {hypot($x - $cx, $y - $cy)}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $flop_reach} {
    lappend faults [format "%s is %.1f um from its cluster's centre" [plain [$flop getName]] $distance]
  }
}
result "flop places" $faults [format "farthest %.1f um from its cluster's centre, bar %.1f um" $farthest $flop_reach]

# Chains
# Every chain is walked from its scan input, and every spare flop must be on
# one of them.
lassign [chain_places $block] chains on_chain
# A flop whose own scan input is open comes first, ahead of the flops that
# its break leaves behind.
set cut {}
set faults {}
foreach entry $flops {
  lassign $entry cluster flop
  if {[[$flop findITerm SI] getNet] eq "NULL"} {
    lappend cut "[plain [$flop getName]]/SI is open"
  } elseif {![dict exists $on_chain [$flop getName]]} {
    lappend faults "[plain [$flop getName]] is on no chain"
  }
}
set faults [concat $cut $faults]
if {$chains == 0} {
  lappend faults "no scan_in ports"
}
result "flops on chains" $faults "[llength $flops] spare flops among [dict size $on_chain] on $chains chains"

# Distance from each register to the nearest cluster
set distances {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [master_of $inst]] || [string match spare_* [plain [$inst getName]]]} {
    continue
  }
  lassign [centre_of $inst] x y
  set nearest 1e9
  dict for {cluster centre} $centres {
    lassign $centre cx cy
    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
  }
  lappend distances [list $nearest [plain [$inst getName]]]
}
set faults {}
if {![info exists ::env(SPARE_DISTANCE)] || ![string is double -strict $::env(SPARE_DISTANCE)]} {
  lappend faults "no bar in SPARE_DISTANCE"
  set bar none
} else {
  set bar $::env(SPARE_DISTANCE)
}
if {[llength $distances] == 0 || [dict size $centres] == 0} {
  lappend faults "no registers or no clusters"
  set text ""
} else {
  set distances [lsort -real -index 0 $distances]
  lassign [lindex $distances end] worst worst_register
  set percentile [lindex $distances [expr {int(ceil(0.99 * [llength $distances])) - 1}] 0]
  set text [format "worst %.1f um (%s), 99%% within %.1f um, of %d registers, %s" \
    $worst $worst_register $percentile [llength $distances] [expr {$bar eq "none" ? "no bar" : "bar $bar um"}]]
  foreach entry [lreverse $distances] {
    lassign $entry distance name
    if {$bar eq "none" || $distance <= $bar} {
      break
    }
    lappend faults [format "%s at %.1f um" $name $distance]
  }
}
result "register distance" $faults $text $text

if {$failures} {
  puts "spares FAIL [plural $failures check]"
  exit 1
}
puts "spares pass every check"
