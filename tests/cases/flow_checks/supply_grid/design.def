VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN supply_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT + LAYER M1 ( -9 -9 ) ( 9 9 ) + FIXED ( 1089 4320 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT + LAYER M1 ( -9 -9 ) ( 9 9 ) + FIXED ( 1089 1080 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( u_inv VDD ) + USE POWER
      + ROUTED M1 18 ( 1080 4320 ) ( 9720 * ) ;
    - VSS ( u_inv VSS ) + USE GROUND
      + ROUTED M1 18 ( 1080 1080 ) ( 9720 * ) ;
END SPECIALNETS
END DESIGN
