# A small change on spares that check_spares.tcl must pass: spare_40_nand2_0
# takes the QN of the two registers nearest to it, and its output drives the
# D of spare_40_flop_0 in place of the tie. Cluster 40 is unused in release
# 2.0 and in release 2.1's change, so the case serves both layouts.
# usage: DEF=... USED_DEF=... FLOW_HOME=... openroad -exit tests/cases/spare_used.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. .. scripts read_lef.tcl]
read_def $::env(DEF)
set block [ord::get_db_block]

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no $name in $::env(DEF)"
  }
  return $inst
}

# QN nets of the registers nearest to a cell, nearest first
proc nearest_outputs {inst count} {
  lassign [$inst getLocation] x y
  set found {}
  foreach register [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$register getMaster] getName]] || [string match spare_* [$register getName]]} {
      continue
    }
    set net [[$register findITerm QN] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$register getLocation] rx ry
    lappend found [list [expr {hypot($rx - $x, $ry - $y)}] $net]
  }
  lmap entry [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {lindex $entry 1}
}

set gate [spare spare_40_nand2_0]
set flop [spare spare_40_flop_0]
lassign [nearest_outputs $gate 2] first second
foreach pin {A B} net [list $first $second] {
  [$gate findITerm $pin] disconnect
  [$gate findITerm $pin] connect $net
  puts "spare_40_nand2_0/$pin on [$net getName]"
}

set net [odb::dbNet_create $block eco_spare_40_d]
[$gate findITerm Y] connect $net
[$flop findITerm D] disconnect
[$flop findITerm D] connect $net

write_def $::env(USED_DEF)
