VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_parent ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 30000 ) ;
COMPONENTS 2 ;
    - u_left antenna_case + FIXED ( 0 0 ) N ;
    - u_right antenna_case + FIXED ( 100000 0 ) N ;
END COMPONENTS
END DESIGN
