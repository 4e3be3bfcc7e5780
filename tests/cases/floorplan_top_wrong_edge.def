VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chibaite_lse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 555840 158760 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 10213 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 13500 N DO 10213 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_part0 lse_partition + FIRM ( 5184 56832 ) N ;
    - u_part1 lse_partition + FIRM ( 144000 56832 ) N ;
    - u_part2 lse_partition + FIRM ( 282816 56832 ) N ;
    - u_part3 lse_partition + FIRM ( 421632 56832 ) N ;
    - u_reorder.u_bank0.u_macro fakeregfile_128x64 + FIRM ( 77760 3072 ) FN ;
    - u_reorder.u_bank1.u_macro fakeregfile_128x64 + FIRM ( 93312 3072 ) N ;
    - u_reorder.u_bank2.u_macro fakeregfile_128x64 + FIRM ( 105984 3072 ) FN ;
    - u_reorder.u_bank3.u_macro fakeregfile_128x64 + FIRM ( 121536 3072 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 13500 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 20034 13500 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 500040 13500 ) N ;
END COMPONENTS
PINS 8 ;
    - key_valid + NET key_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20004 42 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 555798 40020 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 250020 42 ) N ;
    - mreq_valid + NET mreq_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 500004 42 ) N ;
    - tm_in_data[0] + NET tm_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 116832 ) N ;
    - tm_out_data[0] + NET tm_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 555798 116832 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -79380 ) ( 800 79380 )
        + FIXED ( 2800 79380 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -79380 ) ( 800 79380 )
        + FIXED ( 8200 79380 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 1172 0 ) ( 1172 158760 )
      NEW M8 1600 + SHAPE STRIPE ( 0 2800 ) ( 555840 2800 )
      NEW M9 1600 + SHAPE STRIPE ( 2800 0 ) ( 2800 158760 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 2260 0 ) ( 2260 158760 )
      NEW M8 1600 + SHAPE STRIPE ( 0 8200 ) ( 555840 8200 )
      NEW M9 1600 + SHAPE STRIPE ( 8200 0 ) ( 8200 158760 ) ;
END SPECIALNETS
NETS 4 ;
    - key_valid ( PIN key_valid ) ( input1 A ) + USE SIGNAL ;
    - mreq_valid ( PIN mreq_valid ) ( output1 Y ) + USE SIGNAL ;
    - tm_in_data[0] ( PIN tm_in_data[0] ) ( u_part0 tm_in_data[0] ) + USE SIGNAL ;
    - tm_out_data[0] ( PIN tm_out_data[0] ) ( u_part3 tm_out_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
