VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpv_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400000 1320000 ) ;
COMPONENTS 4 ;
    - u_chain0 fpv_chain + FIXED ( 20000 20000 ) N ;
    - u_chain1 fpv_chain + FIXED ( 1357000 20000 ) N ;
    - u_chain2 fpv_chain + FIXED ( 2679000 20000 ) N ;
    - u_chain3 fpv_chain + FIXED ( 4001000 30000 ) N ;
END COMPONENTS
END DESIGN
