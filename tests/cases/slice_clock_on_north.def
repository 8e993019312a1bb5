VERSION 5.8 ;
DESIGN atu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 34560 29160 ) ;
ROW ROW_SOUTH asap7sc7p5t 1080 1080 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_NORTH asap7sc7p5t 1080 27810 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 25000 1080 ) N ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 26000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -24 0 ) ( 24 96 ) + PLACED ( 17280 29064 ) S ;
END PINS
NETS 1 ;
    - core_clk ( PIN core_clk ) ( u_flop CLK ) ;
END NETS
END DESIGN
