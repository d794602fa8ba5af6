VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsdm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 129320 54320 ) ;
ROW ROW_0 asap7sc7p5t 2160 22160 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 22430 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 22700 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 22970 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 23240 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 23510 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 23780 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 24050 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 24320 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 24590 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 24860 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 25130 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 25400 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 25670 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 25940 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 26210 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 26480 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 26750 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 27020 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 27290 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 27560 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 27830 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 28100 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 28370 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 28640 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 28910 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 29180 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 29450 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 29720 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 29990 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 30260 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 30530 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 30800 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 31070 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 31340 N DO 2300 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 31610 FS DO 2300 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 31880 N DO 2300 BY 1 STEP 54 0 ;
TRACKS X 16 DO 2020 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 848 STEP 64 LAYER M7 ;
COMPONENTS 10 ;
    - g_part[0].u_part lsdm_part + FIXED ( 2160 32160 ) N + HALO 1080 1080 1080 1080 ;
    - g_part[1].u_part lsdm_part + FIXED ( 37160 32160 ) N + HALO 1080 1080 1080 1080 ;
    - g_part[2].u_part lsdm_part + FIXED ( 72160 32160 ) N + HALO 1080 1080 1080 1080 ;
    - g_part[3].u_part lsdm_part + FIXED ( 107160 32160 ) N + HALO 1080 1080 1080 1080 ;
    - g_part[4].u_part lsdm_part + FIXED ( 2160 2160 ) FS + HALO 1080 1080 1080 1080 ;
    - g_part[5].u_part lsdm_part + FIXED ( 37160 2160 ) FS + HALO 1080 1080 1080 1080 ;
    - g_part[6].u_part lsdm_part + FIXED ( 72160 2160 ) E + HALO 1080 1080 1080 1080 ;
    - g_part[7].u_part lsdm_part + FIXED ( 107160 2160 ) FS + HALO 1080 1080 1080 1080 ;
    - u_splitter.valid_q SDFHx1_ASAP7_75t_R + PLACED ( 2160 22160 ) N ;
    - u_splitter.buffer BUFx2_ASAP7_75t_R + PLACED ( 5400 22160 ) N ;
END COMPONENTS
BLOCKAGES 5 ;
    - LAYER M7 RECT ( 15 0 ) ( 17 54320 ) ;
    - LAYER M7 RECT ( 207 0 ) ( 209 54320 ) ;
    - LAYER M7 RECT ( 399 0 ) ( 401 54320 ) ;
    - LAYER M7 RECT ( 591 0 ) ( 593 54320 ) ;
    - LAYER M7 RECT ( 783 0 ) ( 785 54320 ) ;
END BLOCKAGES
PINS 3 ;
    - fec_valid + NET fec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 27012 ) N ;
    - map_valid + NET map_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60012 54278 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -20000 ) ( 800 20000 )
        + PLACED ( 60000 27000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M7 32 + SHAPE STRIPE ( 208 2160 ) ( 208 52160 )
      NEW M7 32 + SHAPE STRIPE ( 336 2160 ) ( 336 52160 )
      + USE POWER ;
END SPECIALNETS
NETS 2 ;
    - fec_valid ( PIN fec_valid ) ( u_splitter.valid_q D ) + USE SIGNAL
      + ROUTED M8 ( 42 27012 ) ( 2200 * ) ;
    - map_valid ( PIN map_valid ) ( u_splitter.buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
