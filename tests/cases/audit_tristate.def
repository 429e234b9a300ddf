VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpv_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - u_drive sg13g2_ebufn_2 + PLACED ( 1920 3780 ) N ;
    - u_root sg13g2_buf_8 + PLACED ( 3840 3780 ) N ;
    - u_leaf sg13g2_inv_1 + PLACED ( 5760 3780 ) N ;
    - u_hold sg13g2_dfrbpq_1 + PLACED ( 7680 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 0 3780 ) N ;
END COMPONENTS
NETS 3 ;
    - clk_core ( PIN clk_core ) ( u_root A ) + USE CLOCK ;
    - clk_root ( u_root X ) ( u_leaf A ) + USE CLOCK ;
    - clk_leaf ( u_leaf Y ) ( u_hold CLK ) + USE CLOCK ;
END NETS
END DESIGN
