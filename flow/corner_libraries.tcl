# Kit and SRAM Liberty views at one corner
# Callers set platform and corner (SS, TT or FF) first, and may set
# library_corner to load the views into one of several named corners.

set corner_option {}
if {[info exists library_corner]} {
  set corner_option [list -corner $library_corner]
}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}$corner_option [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
  }
  read_liberty {*}$corner_option [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram_256x128} {
  read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
}
