VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpv_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
ROW ROW_0 CoreSite 2880 3780 N DO 190 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2880 7560 FS DO 190 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2880 11340 N DO 190 BY 1 STEP 480 0 ;
COMPONENTS 17 ;
    - u_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 2880 3780 ) N ;
    - u_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 19680 3780 ) N ;
    - u_reg_2 sg13g2_sdfrbpq_1 + PLACED ( 36480 3780 ) N ;
    - u_reg_3 sg13g2_sdfrbpq_1 + PLACED ( 53280 3780 ) N ;
    - u_reg_4 sg13g2_sdfrbpq_1 + PLACED ( 70080 3780 ) N ;
    - u_reg_5 sg13g2_sdfrbpq_1 + PLACED ( 2880 7560 ) FS ;
    - u_reg_6 sg13g2_sdfrbpq_1 + PLACED ( 19680 7560 ) FS ;
    - u_reg_7 sg13g2_sdfrbpq_1 + PLACED ( 36480 7560 ) FS ;
    - u_reg_8 sg13g2_sdfrbpq_1 + PLACED ( 53280 7560 ) FS ;
    - u_reg_9 sg13g2_sdfrbpq_1 + PLACED ( 70080 7560 ) FS ;
    - u_reg_10 sg13g2_sdfrbpq_1 + PLACED ( 2880 11340 ) N ;
    - u_reg_11 sg13g2_sdfrbpq_1 + PLACED ( 19680 11340 ) N ;
    - u_reg_12 sg13g2_sdfrbpq_1 + PLACED ( 36480 11340 ) N ;
    - u_reg_13 sg13g2_sdfrbpq_1 + PLACED ( 53280 11340 ) N ;
    - u_reg_14 sg13g2_sdfrbpq_1 + PLACED ( 70080 11340 ) N ;
    - u_reg_15 sg13g2_sdfrbpq_1 + PLACED ( 86880 11340 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 86880 3780 ) N ;
END COMPONENTS
END DESIGN
