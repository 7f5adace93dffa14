VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) FS ;
    - adder_0 FAx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - adder_1 FAx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - select_0 AO22x1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - select_1 AO22x1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 270 ) FS ;
    - table u_table fakeram7_64x28 + FIXED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
