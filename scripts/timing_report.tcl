# Setup timing of a placed database at the slow corner, worst paths by unit
# usage: make place-timing

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DB)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1

# Worst endpoint of each unit, with the count of failing ones
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 100] {
  set pin [get_full_name [$path endpoint]]
  regsub {^\\?g_branch\\?\[(\d)\\?\]\.} $pin {branch\1.} unit_path
  set unit [lindex [split $unit_path .] 0]
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list [$path slack] 0 [get_full_name [$path startpoint]] $pin]
  }
  if {[$path slack] < 0} {
    dict set worst $unit [lreplace [dict get $worst $unit] 1 1 [expr {[lindex [dict get $worst $unit] 1] + 1}]]
  }
}
puts "unit | failing endpoints | worst slack (ps) | worst path"
dict for {unit record} $worst {
  lassign $record slack count start end
  puts [format "%s | %d | %.1f | %s -> %s" $unit $count [expr {$slack * 1e12}] $start $end]
}
