# Scan units and chain wiring, shared by the first stitch and the reorder

proc output_net {block flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# The buffer that the flow put at a port, found by its pin on the port's net
proc port_buffer {net pin} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc port_side_net {net pin} {
  set buffer [port_buffer $net $pin]
  if {$buffer eq "NULL"} {
    return $net
  }
  return [[$buffer findITerm Y] getNet]
}

# The flop that a first stage feeds, through buffers and inverters
proc next_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "no second stage behind [$flop getName]"
}

# Units to stitch, each {x y members}
# A synchronizer's first stage is followed at once by its own second stage,
# so that it feeds no other flop and never ends a chain.
proc scan_units {block} {
  set first_stages {}
  set paired {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $::env(SYNC_FIRST_STAGES) {
      if {[string match $pattern [$inst getName]]} {
        set second [next_stage $inst]
        lappend first_stages [list $inst $second]
        dict set paired [$second getName] 1
      }
    }
  }
  set units {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $paired [$inst getName]]} {
      continue
    }
    set members [list $inst]
    foreach pair $first_stages {
      if {[lindex $pair 0] eq $inst} {
        set members $pair
      }
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $members]
  }
  return $units
}

proc unit_flops {units} {
  set flops 0
  foreach unit $units {
    incr flops [llength [lindex $unit 2]]
  }
  return $flops
}
