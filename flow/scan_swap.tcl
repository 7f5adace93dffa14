# Scan flops and clock-gate test enables

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops to their scan twins
# Every DFFHQN becomes the SDFH of the same drive, under the same name. Both
# give QN, so the function is unchanged. The master has more pins, so the
# instance is made anew rather than swapped in place.
set swapped 0
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_(ASAP7_75t_\w+)$} [[$flop getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$flop getName]
  set nets {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavour] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Test enables of the inferred clock gates
# Synthesis ties them low. A tie cell left without a load goes too.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set moved 0
foreach gate $gates {
  set test_enable [$gate findITerm SE]
  set tied [$test_enable getNet]
  if {$tied eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr moved
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  error "$plain flops or latches have no scan twin"
}
puts "Scan: $swapped flops swapped, $moved more clock gates on scan_en"
