VERSION 5.8 ;
DESIGN no_decap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 2 ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 54 0 ) N ;
END COMPONENTS
END DESIGN
