VERSION 5.8 ;
DESIGN atu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 34560 29160 ) ;
ROW ROW_SOUTH asap7sc7p5t 1080 1080 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_NORTH asap7sc7p5t 1080 27810 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_macro fakeram7_128x64 + FIXED ( 2000 2000 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 25000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
