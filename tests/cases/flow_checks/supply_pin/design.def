VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN supply_pin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( u_inv VDD ) + USE POWER ;
    - VSS + USE GROUND ;
END SPECIALNETS
END DESIGN
