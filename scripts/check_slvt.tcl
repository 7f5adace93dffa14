# SLVT share of the standard cells in a DEF or a netlist
lassign $argv path limit

set counts [dict create L 0 SL 0 R 0]
set file [open $path]
set in_components [expr {![string match *.def $path]}]
while {[gets $file line] >= 0} {
  if {[string match *.def $path]} {
    if {[regexp {^COMPONENTS } $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set in_components 0
    }
  }
  if {!$in_components} {
    continue
  }

  # Taps, fill and decaps carry no logic and are left out.
  if {[regexp {^\s*-\s+\S+\s+(\S+)_ASAP7_75t_(L|SL|R)\s} $line -> cell vt]
      || [regexp {^\s*(\S+)_ASAP7_75t_(L|SL|R)\s} $line -> cell vt]} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      dict incr counts $vt
    }
  }
}
close $file

set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$total == 0} {
  puts "slvt FAIL no standard cells found in $path"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "slvt %d of %d standard cells (LVT %d, RVT %d), %.1f%%, limit %s%% %s" \
  [dict get $counts SL] $total [dict get $counts L] [dict get $counts R] $share $limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
