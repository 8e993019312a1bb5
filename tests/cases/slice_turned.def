VERSION 5.8 ;
DESIGN atu_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 8 ;
    - u_slice0 atu_slice + FIXED ( 0 0 ) FS ;
    - u_slice1 atu_slice + FIXED ( 174720 0 ) FS ;
    - u_slice2 atu_slice + FIXED ( 349440 0 ) FS ;
    - u_slice3 atu_slice + FIXED ( 524112 0 ) N ;
    - u_slice4 atu_slice + FIXED ( 0 157680 ) N ;
    - u_slice5 atu_slice + FIXED ( 174720 157680 ) N ;
    - u_slice6 atu_slice + FIXED ( 349440 157680 ) N ;
    - u_slice7 atu_slice + FIXED ( 524112 157680 ) N ;
END COMPONENTS
END DESIGN
