VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpv_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1307040 932760 ) ;
ROW ROW_0 CoreSite 2880 3780 FS DO 2711 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 2880 158760 N DO 2711 BY 1 STEP 480 0 ;
ROW ROW_244 CoreSite 2880 926100 N DO 2711 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
    - spare_00_0 sg13g2_inv_2 + FIRM ( 138720 158760 ) N ;
    - spare_00_1 sg13g2_inv_2 + FIRM ( 140640 158760 ) N ;
    - spare_00_2 sg13g2_nand2_1 + FIRM ( 142560 158760 ) N ;
    - spare_00_3 sg13g2_nand2_1 + FIRM ( 144480 158760 ) N ;
    - spare_00_4 sg13g2_nor2_1 + FIRM ( 146400 158760 ) N ;
    - spare_00_5 sg13g2_and2_1 + FIRM ( 148320 158760 ) N ;
    - spare_00_6 sg13g2_or2_1 + FIRM ( 150720 158760 ) N ;
    - spare_00_7 sg13g2_a21o_1 + FIRM ( 153120 158760 ) N ;
    - spare_00_8 sg13g2_mux2_1 + FIRM ( 156480 158760 ) N ;
    - spare_00_9 sg13g2_buf_2 + FIRM ( 161280 158760 ) N ;
    - spare_00_10 sg13g2_dlygate4sd2_1 + FIRM ( 163680 158760 ) N ;
    - spare_00_tielo_0 sg13g2_tielo + FIRM ( 167520 158760 ) N ;
    - spare_00_tielo_1 sg13g2_tielo + FIRM ( 169440 158760 ) N ;
    - spare_00_tielo_2 sg13g2_tielo + FIRM ( 171360 158760 ) N ;
    - spare_00_flop sg13g2_sdfrbpq_1 + PLACED ( 173280 158760 ) N ;
    - spare_00_tiehi sg13g2_tiehi + FIRM ( 190080 158760 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1000000 932400 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1010000 932400 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1020000 932400 ) N ;
END PINS
NETS 9 ;
    - clk_core ( PIN clk_core ) ( spare_00_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_00_flop SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_00_flop SCD ) + USE SIGNAL ;
    - spare_00_low_0 ( spare_00_tielo_0 L_LO ) ( spare_00_0 A ) ( spare_00_1 A ) ( spare_00_2 A ) ( spare_00_2 B )
      ( spare_00_3 A ) ( spare_00_3 B ) ( spare_00_4 A ) ( spare_00_4 B ) + USE SIGNAL ;
    - spare_00_low_1 ( spare_00_tielo_1 L_LO ) ( spare_00_5 A ) ( spare_00_5 B ) ( spare_00_6 A ) ( spare_00_6 B )
      ( spare_00_7 A1 ) ( spare_00_7 A2 ) ( spare_00_7 B1 ) ( spare_00_8 A0 ) + USE SIGNAL ;
    - spare_00_low_2 ( spare_00_tielo_2 L_LO ) ( spare_00_8 A1 ) ( spare_00_8 S ) ( spare_00_9 A ) ( spare_00_10 A )
      + USE SIGNAL ;
    - spare_00_high ( spare_00_tiehi L_HI ) ( spare_00_flop RESET_B ) + USE SIGNAL ;
    - eco_next ( spare_00_2 Y ) ( spare_00_flop D ) + USE SIGNAL ;
    - eco_stub ( spare_00_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
