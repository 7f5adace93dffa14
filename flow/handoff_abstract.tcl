# Abstract LEF of the routed design

read_db $::env(DB)
set lef $::env(HANDOFF_DIR)/[[ord::get_db_block] getName].lef
write_abstract_lef -bloat_occupied_layers $lef

# M9 holds only the supply stripes, which are the block's power pins. The
# writer also blocks the whole die on M9, over the pins, so we take that
# blockage out.
set file [open $lef]
set text [read $file]
close $file
set die [[ord::get_db_block] getDieArea]
set width [format %g [ord::dbu_to_microns [$die dx]]]
set height [format %g [ord::dbu_to_microns [$die dy]]]
set blockage "    LAYER M9 ;\n     RECT  0 0 $width $height ;\n"
set at [string first $blockage $text]
if {$at < 0} {
  error "no whole-die M9 blockage found in $lef"
}
set text [string replace $text $at [expr {$at + [string length $blockage] - 1}]]
set file [open $lef w]
puts -nonewline $file $text
close $file
