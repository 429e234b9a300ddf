VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpv_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 CoreSite 2880 3780 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 2880 3780 ) N ;
    - u_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 20160 3780 ) N ;
    - u_nand_0 sg13g2_nand2_1 + PLACED ( 37440 3780 ) N ;
    - u_inv_0 sg13g2_inv_1 + PLACED ( 39360 3780 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 40800 3780 ) N ;
    - hold2 sg13g2_dlygate4sd2_1 + PLACED ( 42720 3780 ) N ;
    - hold3 sg13g2_dlygate4sd2_1 + PLACED ( 48000 3780 ) N ;
    - filler_0 sg13g2_fill_8 + PLACED ( 60000 3780 ) N ;
END COMPONENTS
END DESIGN
