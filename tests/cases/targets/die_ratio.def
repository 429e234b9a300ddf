VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpv_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5463000 1100000 ) ;
COMPONENTS 4 ;
    - u_chain0 fpv_chain + FIXED ( 20000 20000 ) N ;
    - u_chain1 fpv_chain + FIXED ( 1382000 20000 ) N ;
    - u_chain2 fpv_chain + FIXED ( 2744000 20000 ) N ;
    - u_chain3 fpv_chain + FIXED ( 4106000 20000 ) N ;
END COMPONENTS
END DESIGN
