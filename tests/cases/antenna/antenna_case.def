VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 -2000 ) ( 60000 40000 ) ;
COMPONENTS 3 ;
    - u_low sg13g2_inv_1 + PLACED ( 0 -1000 ) N ;
    - u_listed sg13g2_inv_1 + PLACED ( 0 9000 ) N ;
    - u_high sg13g2_inv_1 + PLACED ( 0 19000 ) N ;
END COMPONENTS
NETS 3 ;
    - plate_low ( u_low A ) ;
    - plate_listed ( u_listed A ) ;
    - plate_high ( u_high A ) ;
END NETS
END DESIGN
