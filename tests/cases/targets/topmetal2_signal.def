VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpv_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 0 100000 ) ( 200000 100000 ) ;
END SPECIALNETS
NETS 1 ;
    - res_valid ( PIN res_valid ) + USE SIGNAL
      + ROUTED TopMetal2 ( 40000 108000 ) ( 110000 * ) ;
END NETS
END DESIGN
