# Picture of a layout from its DEF, without the supply grid
# usage: DEF=... IMAGE=... QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x28 fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Signal wires are left out, so that the cells and the clock tree show and
# the picture of a routed layout stays readable; make reduces it for the README.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Misc/Instances/names false} $::env(IMAGE)
