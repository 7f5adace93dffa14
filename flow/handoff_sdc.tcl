# Constraints of one mode, written out in full for the chip's top
# The project's SDC places port budgets at the layout's mean clock arrival
# through a helper procedure. Read on the routed design, the budgets become
# plain commands, so the written file needs nothing but the netlist.

set platform $::env(PLATFORM_DIR)
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUT)
