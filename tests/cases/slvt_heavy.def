VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_add_0 FAx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_add_1 FAx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
