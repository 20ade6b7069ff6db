VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lze_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9720 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_clk_buf BUFx4_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2592 2160 ) N ;
    - u_flop1 DFFHQNx1_ASAP7_75t_L + PLACED ( 3726 2160 ) N ;
    - u_pt_buf BUFx4_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
    - u_pt_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2592 2430 ) FS ;
    - u_reg_buf BUFx4_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - pt_clk + NET pt_clk + DIRECTION INPUT + USE CLOCK ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE CLOCK ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
    - pt_q + NET pt_q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
END DESIGN
