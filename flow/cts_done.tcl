# Clock pins back on the tree

global clock_root_gates clock_enable_registers clock_sram_pins
set block [ord::get_db_block]

foreach pair $clock_enable_registers {
  lassign $pair register gate
  [$register findITerm CLK] connect [[$gate findITerm CLK] getNet]
}

# SRAM clocks ahead of their registers
# An SRAM input needs 50 ps of hold, against some 25 ps of clock to output
# from the register that drives it, so an SRAM clocked from a leaf took four
# to five hold buffers on each input. Each SRAM gets a clock buffer of its
# own, driven straight from its root gate, which clocks it one or more tree
# levels ahead of its registers. Its inputs come from registers beside it
# with most of a period to spare, and its read data gains the same time.
# The buffer stands beside the gate and drives the long wire itself, because
# the adapter's gate, driving the wire to its SRAM, came 10 ps later, and
# every register behind it with it.
set sram_clock_cell BUFx12f_ASAP7_75t_L
set index 0
foreach pair $clock_sram_pins {
  lassign $pair pin gate
  set sram [$pin getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_cell] "clock_sram_buffer_$index"]
  set net [odb::dbNet_create $block "clock_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  puts "Clock: [$sram getName] on [$buffer getName] from [$gate getName]"
  incr index
}
detailed_placement

# Trunk rule
# The nets from the clock port down to the root gates get double spacing,
# which keeps coupling off them. Double width is not used, because the
# router tapers every wide wire of this kit back to the least width at its
# vias.
create_ndr -name clock_trunk -spacing *2
set trunk {}
foreach gate $clock_root_gates {
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL" && [lsearch $trunk $net] < 0} {
    lappend trunk $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Clock: [llength $trunk] trunk nets on the double rule"

source [file join [file dirname [info script]] scan_order.tcl]

# Tree before timing repair
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Port budgets after the tree
# The constraints are read again once the tree is built, so that port delays
# count from the mean clock arrival, and only then is timing repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
