VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpv_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1371000 1010000 ) ;
ROW ROW_0 CoreSite 2880 3780 FS DO 2844 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2880 7560 N DO 2844 BY 1 STEP 480 0 ;
ROW ROW_264 CoreSite 2880 1001700 N DO 2844 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_banks.u_bank0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2880 3780 ) N + HALO 5000 5000 5000 5000 ;
    - u_banks.u_bank1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2880 886700 ) N ;
    - near_bank sg13g2_inv_1 + PLACED ( 400000 880000 ) N ;
    - plain_reg sg13g2_dfrbpq_1 + PLACED ( 900000 500000 ) N ;
    - scan_reg sg13g2_sdfrbpq_1 + PLACED ( 900000 503780 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1000000 1009640 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1100000 1009640 ) N ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -800 -800 ) ( 800 800 )
        + PLACED ( 200000 800 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 100000 500000 ) ( 300000 500000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 150000 509000 ) ( 400000 509000 ) ;
END SPECIALNETS
NETS 1 ;
    - clk_core ( PIN clk_core ) ( plain_reg CLK )
      + ROUTED TopMetal1 ( 1000000 1009640 ) ( 1000000 500000 ) ;
END NETS
END DESIGN
