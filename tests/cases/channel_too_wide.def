VERSION 5.8 ;
DESIGN atu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 640000 256230 ) ;
COMPONENTS 4 ;
    - u_slice0 atu_slice + FIXED ( 0 0 ) FS ;
    - u_slice1 atu_slice + FIXED ( 161232 0 ) FS ;
    - u_slice4 atu_slice + FIXED ( 0 148230 ) N ;
    - u_slice5 atu_slice + FIXED ( 165232 148230 ) N ;
END COMPONENTS
END DESIGN
