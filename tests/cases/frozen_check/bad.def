VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12270 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 2160 2430 FS DO 290 BY 1 STEP 54 0 ;
VIAS 8 ;
    - via1_2_15660_18_1_435_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 435  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_1_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( -12 -12 ) ( 12 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
    - via7_8_544_1600_21_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 4  + ROWCOL 21 7  ;
END VIAS
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - u_a.u_macro fakeregfile_128x64 + FIXED ( 4216 5000 ) FN + HALO 1080 1080 1080 1080 ;
    - u_b.u_macro fakeregfile_128x64 + FIXED ( 12000 5000 ) FN + HALO 1080 1080 1080 1080 ;
    - u_c.u_macro fakeregfile_64x64
      + FIXED ( 8000 8640 ) N + HALO 1080 1080 1080 1080 ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 3024 2160 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 3510 2430 ) FS ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 6000 2000 ) ( 6000 11000 )
      NEW M6 288 + SHAPE STRIPE ( 2000 4000 ) ( 18000 4000 )
      NEW M5 120 + SHAPE STRIPE ( 3000 2160 ) ( 3000 10000 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 9000 ) ( 18000 9000 )
      NEW M7 0 + SHAPE STRIPE ( 6000 9000 ) via7_8_544_1600_21_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 6000 4000 ) via6_7_544_288_4_7_78_78
      NEW M5 0 + SHAPE STRIPE ( 3000 4000 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 15000 4000 ) via5_6_120_288_1_2_58_322
      NEW M4 0 + SHAPE STRIPE ( 3000 2430 ) VIA45_1_1_58_58
      NEW M4 0 + SHAPE STRIPE ( 15000 2430 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 3000 2430 ) VIA34_1_2_58_52
      NEW M3 0 + SHAPE STRIPE ( 15000 2430 ) VIA34_1_2_58_52
      NEW M3 18 + SHAPE DRCFILL ( 2955 2430 ) ( 3045 2430 )
      NEW M2 0 + SHAPE STRIPE ( 3000 2430 ) VIA23_1_3_36_36
      NEW M2 0 + SHAPE STRIPE ( 15000 2430 ) VIA23_1_3_36_36
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 17820 2430 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 17820 2430 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 9990 2430 ) via1_2_15660_18_1_435_36_36 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 14000 2000 ) ( 14000 11000 )
      NEW M6 288 + SHAPE STRIPE ( 2000 7000 ) ( 18000 7000 )
      NEW M5 120 + SHAPE STRIPE ( 4000 2160 ) ( 4000 10000 )
      NEW M5 120 + SHAPE STRIPE ( 16000 2160 ) ( 16000 10000 )
      NEW M6 0 + SHAPE STRIPE ( 14000 7000 ) via6_7_544_288_4_7_78_78
      NEW M5 0 + SHAPE STRIPE ( 4000 7000 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 16000 7000 ) via5_6_120_288_1_2_58_322
      NEW M4 0 + SHAPE STRIPE ( 4000 2160 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 16000 2160 ) VIA45_1_2_58_58
      NEW M3 0 + SHAPE STRIPE ( 4000 2160 ) VIA34_1_2_58_52
      NEW M3 0 + SHAPE STRIPE ( 16000 2160 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 4000 2160 ) VIA23_1_3_36_36
      NEW M2 0 + SHAPE STRIPE ( 16000 2160 ) VIA23_1_3_36_36
      NEW M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 17820 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 17820 2160 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 9990 2160 ) via1_2_15660_18_1_435_36_36 ;
END SPECIALNETS
NETS 1 ;
    - n_1 ( u_inv Y ) ( u_flop D )
      + ROUTED M2 18 ( 3114 2214 ) ( 3582 * ) ;
END NETS
END DESIGN
