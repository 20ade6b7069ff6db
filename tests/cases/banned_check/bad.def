VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 4 ;
    - u_compound A2O1A1O1Ixp25_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - u_weak INVx1_ASAP7_75t_SL + PLACED ( 1620 540 ) N ;
    - u_allowed AOI22x1_ASAP7_75t_L
      + PLACED ( 2160 540 ) N ;
    - u_strong INVx2_ASAP7_75t_SL + PLACED ( 3240 540 ) N ;
END COMPONENTS
END DESIGN
