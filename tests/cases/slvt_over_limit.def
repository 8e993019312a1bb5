VERSION 5.8 ;
DESIGN slvt_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_a INVx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_b NAND2xp5_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_c BUFx4_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_d SDFHx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 500 1080 ) N ;
END COMPONENTS
END DESIGN
