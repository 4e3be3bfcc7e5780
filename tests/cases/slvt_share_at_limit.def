VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_at_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - u_ram fakeregfile_64x64 + FIXED ( 5000 5000 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_nand NAND2x1_ASAP7_75t_L + PLACED ( 2500 1080 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_fast_buf BUFx2_ASAP7_75t_SL + PLACED ( 4000 1080 ) N ;
END COMPONENTS
END DESIGN
