# Picture of a layout from its DEF, without the supply grid
# usage: DEF=... IMAGE=... QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] read_lef.tcl]
read_def $::env(DEF)

# Signal wires are left out, so that the cells and the clock tree show and
# the picture of a routed layout stays readable; make reduces it for the README.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Misc/Instances/names false} $::env(IMAGE)
