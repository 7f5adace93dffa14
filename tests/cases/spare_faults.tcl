# A layout with six spare-cell faults, which check_spares.tcl must name: a
# NAND2's input cut from its tie, an inverter's output driving a new load, an
# XOR2 removed, a flop resized to SDFHx2, a flop's clock left open and a
# flop's scan input cut, which takes it off its chain.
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

set inverter [spare spare_5_inv1_0]
set net [odb::dbNet_create $block fault_load_in]
[$inverter findITerm Y] connect $net
set load [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] fault_load]
[$load findITerm A] connect $net
$load setLocation {*}[$inverter getLocation]
$load setPlacementStatus PLACED

odb::dbInst_destroy [spare spare_7_xor2_0]

[spare spare_9_flop_1] swapMaster [$db findMaster SDFHx2_ASAP7_75t_L]

[[spare spare_11_flop_0] findITerm CLK] disconnect

[[spare spare_13_flop_0] findITerm SI] disconnect

write_def $::env(FAULTY_DEF)
