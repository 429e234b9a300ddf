VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpv_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
ROW ROW_0 CoreSite 2880 3780 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 100000 ) ( 120000 100000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 300000 ) ( 120000 300000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 113000 ) ( 140000 113000 ) ;
END SPECIALNETS
END DESIGN
