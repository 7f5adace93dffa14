# A layout with ten spare-cell faults, which check_spares.tcl must name: a
# NAND2's input cut from its tie, an inverter's output on a net with no load,
# an XOR2 removed, a flop resized to SDFHx2, a flop's clock left open, a
# flop's scan input cut, which takes it off its chain, an unused NOR2's input
# on a net with no driver, a NAND2 in use with one input still on its tie, a
# flop in use whose D has no driver, and a tie net left with no load.
# usage: DEF=... FAULTY_DEF=... FLOW_HOME=... openroad -exit tests/cases/spare_faults.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. .. scripts read_lef.tcl]
read_def $::env(DEF)
set block [ord::get_db_block]
set db [ord::get_db]

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no $name in $::env(DEF)"
  }
  return $inst
}

[[spare spare_3_nand2_0] findITerm B] disconnect

[[spare spare_5_inv1_0] findITerm Y] connect [odb::dbNet_create $block fault_stub]

odb::dbInst_destroy [spare spare_7_xor2_0]

[spare spare_9_flop_1] swapMaster [$db findMaster SDFHx2_ASAP7_75t_L]

[[spare spare_11_flop_0] findITerm CLK] disconnect

[[spare spare_13_flop_0] findITerm SI] disconnect

set input [[spare spare_15_nor2_0] findITerm A]
$input disconnect
$input connect [odb::dbNet_create $block fault_floating]

# The NAND2 takes the nearest register's output on A and drives its
# cluster's flop, while B stays on the tie.
set gate [spare spare_17_nand2_0]
lassign [$gate getLocation] x y
set nearest 1e12
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
      || [[$inst findITerm QN] getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] rx ry
  if {hypot($rx - $x, $ry - $y) < $nearest} {
    set nearest [expr {hypot($rx - $x, $ry - $y)}]
    set signal [[$inst findITerm QN] getNet]
  }
}
[$gate findITerm A] disconnect
[$gate findITerm A] connect $signal
set net [odb::dbNet_create $block fault_eco_17]
[$gate findITerm Y] connect $net
[[spare spare_17_flop_0] findITerm D] disconnect
[[spare spare_17_flop_0] findITerm D] connect $net

set input [[spare spare_19_flop_0] findITerm D]
$input disconnect
$input connect [odb::dbNet_create $block fault_eco_19]

# Moving the loads of one tie net onto another also takes that one past
# twelve loads.
set target [$block findNet spare_21_tied_0]
foreach iterm [[$block findNet spare_21_tied_2] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $target
  }
}

write_def $::env(FAULTY_DEF)
