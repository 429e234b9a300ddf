VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpv_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - u_root sg13g2_buf_8 + PLACED ( 3840 3780 ) N ;
    - u_leaf sg13g2_inv_2 + PLACED ( 5760 3780 ) N ;
    - u_hold sg13g2_dfrbpq_1 + PLACED ( 7680 3780 ) N ;
    - eco_hold_0 sg13g2_dlygate4sd3_1 + PLACED ( 11520 3780 ) N ;
    - u_tie sg13g2_tiehi + PLACED ( 13440 3780 ) N ;
    - ANTENNA_0 sg13g2_antennanp + PLACED ( 14400 3780 ) N ;
    - DECAP_0 sg13g2_decap_4 + PLACED ( 15360 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 0 3780 ) N ;
    - FILLER_0_1 sg13g2_fill_1 + PLACED ( 960 3780 ) N ;
END COMPONENTS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( u_root A ) + USE CLOCK ;
    - clk_root ( u_root X ) ( u_leaf A ) + USE CLOCK ;
    - clk_leaf ( u_leaf Y ) ( u_hold CLK ) + USE CLOCK ;
    - data_late ( eco_hold_0 X ) ( u_hold D ) ( ANTENNA_0 A ) ;
END NETS
END DESIGN
