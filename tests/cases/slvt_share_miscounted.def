VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_miscounted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_nand NAND2x1_ASAP7_75t_L + PLACED ( 2500 1080 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
END COMPONENTS
END DESIGN
