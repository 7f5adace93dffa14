# Gates on the placed design, run under --no-guess and --run-record

set platform $::env(PLATFORM_DIR)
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

# A name in the constraints that matches nothing stops the run here.
read_sdc $::env(SDC)

# Unconstrained endpoints, unclocked registers, illegal cells or macros, and
# supply pins on no net
check_run -last {placement power_grid clocked timed}
