# Rows and well taps

# No rows within the halo of a macro, so no cell crowds its pins.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Taps every 25 um along each row keep every cell well inside the kit's 30 um.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
