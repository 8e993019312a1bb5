# Eight slices and six LVT cells, counted with slvt_over_limit.def as the slice
VERSION 5.8 ;
DESIGN atu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 16 ;
    - u_slice0 atu_slice + FIXED ( 0 0 ) N ;
    - u_slice1 atu_slice + FIXED ( 2000 0 ) N ;
    - u_slice2 atu_slice + FIXED ( 4000 0 ) N ;
    - u_slice3 atu_slice + FIXED ( 6000 0 ) N ;
    - u_slice4 atu_slice + FIXED ( 0 4000 ) N ;
    - u_slice5 atu_slice + FIXED ( 2000 4000 ) N ;
    - u_slice6 atu_slice + FIXED ( 4000 4000 ) N ;
    - u_slice7 atu_slice + FIXED ( 6000 4000 ) N ;
    - u_a INVx2_ASAP7_75t_L + PLACED ( 0 10000 ) N ;
    - u_b NAND2xp5_ASAP7_75t_L + PLACED ( 1000 10000 ) N ;
    - u_c BUFx4_ASAP7_75t_L + PLACED ( 2000 10000 ) N ;
    - u_d SDFHx1_ASAP7_75t_L + PLACED ( 3000 10000 ) N ;
    - u_e DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 10000 ) N ;
    - u_f NOR2xp33_ASAP7_75t_L + PLACED ( 5000 10000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 11080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 500 11080 ) N ;
END COMPONENTS
END DESIGN
