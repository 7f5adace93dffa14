# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Rails on M1 and M2, stripes on M5 and M6, and a mesh on M8 and M9 whose M9
# stripes are the block's supply pins. M7 carries signals only, so each M6
# stripe reaches M9 through stacked vias. M6 and M8 run the same way, so the
# M8 stripes lie in the gaps between M6 pairs. Wider ones, or ones closer to
# the M6 pairs, stopped two thirds of the stacks.
set core_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_pitch -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 1.0 -pitch $core_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.1 -pitch [expr {2 * $core_pitch}] -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Stacks from M6 to M9
# Small cuts at 0.114 um in at most six columns keep each M7 pad 0.602 um
# wide, under the deck's 0.64 um, and the V6 and V7 cuts 82 nm apart. The
# wide power vias would put V6 bars 34 nm apart, against 45.
set stack {-dont_use_vias widePWR -cut_pitch 0.114 -max_columns 6}
add_pdn_connect -grid core -layers {M6 M9} {*}$stack

# SRAM grids
# Every SRAM has its supply pins on M4 across its full width, joined by denser
# M5 stripes over it. The core's M6 pairs, one pitch apart, cross a macro under
# two pitches tall once at most, so such a macro gets M6 stripes of its own.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set memories {}
set tables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getHeight] < 2 * $core_pitch * $micron} {
    lappend tables [$master getName]
  } else {
    lappend memories [$master getName]
  }
}
set halo [lrepeat 4 $::env(MACRO_HALO)]

define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memories] -halo $halo
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Term tables
# Four M6 pairs sit two pin pitches apart over each table, and each reaches M9
# through a stack like the core's. Thirteen M5 pairs stop 0.5 um short of either
# end, clear of the signal pins. The M8 mesh stops short of the tables to
# make room for the stacks, and M9 still crosses them.
define_pdn_grid -name tables -voltage_domains CORE -macro -cells [lsort -unique $tables] -halo $halo
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.565 -number_of_straps 13
add_pdn_stripe -grid tables -layer M6 -width 0.288 -spacing 0.48 -pitch 1.536 -offset 0.312
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
add_pdn_connect -grid tables -layers {M6 M9} {*}$stack
