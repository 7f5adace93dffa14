# Synthesis of the macro at the slow corner (SS, 0.63 V, 100 C)

set out $::env(SYNTH_DIR)
set top $::env(TOP)
set platform $::env(PLATFORM_DIR)
set libraries $platform/lib/NLDM
set_thread_count $::env(THREADS)

# Libraries, LVT first
# The first file sets the units (ps, fF). SLVT logic is allowed where a path
# needs it. Sequential cells come in LVT only, and the macros' views go last.
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
read_liberty $libraries/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram_256x128} {
  read_liberty $libraries/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}

# Cells kept out
# The layout settings' list (flow/cell_list.mk) comes first. Synthesis also
# leaves out scan flops, which come after the floorplan, hold buffers and
# every clock gate but ICGx2, and DFFHQx4 and the cells without a scan twin
# are in the list already.
set_dont_use [concat $::env(DONT_USE_CELLS) {
  SDF* HB* ICGx1_* ICGx3_* ICGx4DC_* ICGx5_* ICGx8DC_*
}]

# Design
read_rtl -top $top {*}$::env(RTL_FILES)
set_design_rules -same_polarity

# Registers as written
# Sign-off compares the netlist with the RTL register by register, so none
# is dropped or joined for being constant or equal to another.
set_register_policy keep
set_keep_registers

# Clock gates
# The RTL's own root gates stay. Enables below them get ICGx2 gates, whose
# test enable the scan insertion ties to scan_en.
set_clock_gating -cells ICGx2_ASAP7_75t_L

# Constraints
# Sign-off counts port budgets from the mean clock arrival at the registers,
# so no clock tree is charged against them here.
read_sdc -read_dir /opt/signoff constraints/func.sdc
set_clock_latency 0 [get_clocks clk]

# High effort keeps the constraints and gives about 2% less cell area than
# the default, which the outline frozen at RTL freeze needs since the RTL
# has grown.
synthesize -effort high -stages $out/stages
write_hints $out/hints

# Results
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks > $out/worst_path.txt

# Cell table for the outline
set table [open $out/area.tsv w]
puts $table "instance\tcell\tarea"
foreach cell [get_cells *] {
  puts $table "[get_full_name $cell]\t[get_property $cell ref_name]\t[get_property $cell area]"
}
close $table
