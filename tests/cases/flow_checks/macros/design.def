VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macros ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 39960 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 37530 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_legal fakeregfile_64x64 + FIXED ( 2700 2700 ) N ;
    - u_overlap fakeregfile_64x64 + FIXED ( 8100 2700 ) N ;
    - u_off_grid fakeregfile_64x64 + FIXED ( 20001 2700 ) N ;
    - u_outside fakeregfile_64x64 + FIXED ( 50760 2700 ) N ;
END COMPONENTS
END DESIGN
