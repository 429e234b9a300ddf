VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpv_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400000 1200000 ) ;
COMPONENTS 4 ;
    - u_chain0 fpv_chain + FIXED ( 12000 20000 ) N ;
    - u_chain1 fpv_chain + FIXED ( 1359000 20000 ) N ;
    - u_chain2 fpv_chain + FIXED ( 2706000 20000 ) N ;
    - u_chain3 fpv_chain + FIXED ( 4053000 20000 ) N ;
END COMPONENTS
END DESIGN
