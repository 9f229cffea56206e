VERSION 5.8 ;
DESIGN lpbk_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 1 ;
    - u_quad0 lpbk_quad + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
