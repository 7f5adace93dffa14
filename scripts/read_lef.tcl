# Kit and SRAM LEF views
# Callers set platform first.

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
