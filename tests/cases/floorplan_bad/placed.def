VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsdm_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 12960 44010 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 57570 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_table fakeram7_256x32 + FIXED ( 2160 10000 ) E ;
    - u_bank fakeram7_128x64 + FIXED ( 30000 30000 ) N + HALO 2160 1080 2160 1080 ;
    - u_old fakeram_256x64 + FIXED ( 40000 2160 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_scan SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 6480 2160 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_SL + PLACED ( 6480 2430 ) FS ;
    - u_inv_2 INVx1_ASAP7_75t_SL + PLACED ( 6480 2700 ) N ;
    - u_crowd BUFx2_ASAP7_75t_R + PLACED ( 29000 40000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 2160 57570 ) N ;
END COMPONENTS
PINS 3 ;
    - blk_valid + NET blk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10020 42 ) N ;
    - amp_valid + NET amp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 20016 59958 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M4 ( -20000 -24 ) ( 20000 24 )
        + PLACED ( 30000 20000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M7 32 + SHAPE STRIPE ( 20016 2160 ) ( 20016 57840 )
      NEW M6 288 + SHAPE STRIPE ( 2160 20000 ) ( 57840 20000 )
      + USE POWER ;
END SPECIALNETS
NETS 2 ;
    - blk_valid ( PIN blk_valid ) ( u_flop D ) + USE SIGNAL ;
    - amp_valid ( PIN amp_valid ) ( u_scan QN ) + USE SIGNAL ;
END NETS
END DESIGN
