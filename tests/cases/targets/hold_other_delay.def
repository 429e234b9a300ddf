VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fpv_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 40000 ) ;
ROW ROW_0 CoreSite 2880 3780 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2880 7560 FS DO 400 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2880 11340 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 2880 15120 FS DO 400 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 2880 18900 N DO 400 BY 1 STEP 480 0 ;
COMPONENTS 62 ;
    - u_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 2880 3780 ) N ;
    - u_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 14880 3780 ) N ;
    - u_reg_2 sg13g2_sdfrbpq_1 + PLACED ( 26880 3780 ) N ;
    - u_reg_3 sg13g2_sdfrbpq_1 + PLACED ( 38880 3780 ) N ;
    - u_reg_4 sg13g2_sdfrbpq_1 + PLACED ( 50880 3780 ) N ;
    - u_reg_5 sg13g2_sdfrbpq_1 + PLACED ( 62880 3780 ) N ;
    - u_reg_6 sg13g2_sdfrbpq_1 + PLACED ( 74880 3780 ) N ;
    - u_reg_7 sg13g2_sdfrbpq_1 + PLACED ( 86880 3780 ) N ;
    - u_reg_8 sg13g2_sdfrbpq_1 + PLACED ( 98880 3780 ) N ;
    - u_reg_9 sg13g2_sdfrbpq_1 + PLACED ( 110880 3780 ) N ;
    - u_reg_10 sg13g2_sdfrbpq_1 + PLACED ( 122880 3780 ) N ;
    - u_reg_11 sg13g2_sdfrbpq_1 + PLACED ( 134880 3780 ) N ;
    - u_reg_12 sg13g2_sdfrbpq_1 + PLACED ( 146880 3780 ) N ;
    - u_reg_13 sg13g2_sdfrbpq_1 + PLACED ( 158880 3780 ) N ;
    - u_reg_14 sg13g2_sdfrbpq_1 + PLACED ( 170880 3780 ) N ;
    - u_reg_15 sg13g2_sdfrbpq_1 + PLACED ( 2880 7560 ) FS ;
    - u_reg_16 sg13g2_sdfrbpq_1 + PLACED ( 14880 7560 ) FS ;
    - u_reg_17 sg13g2_sdfrbpq_1 + PLACED ( 26880 7560 ) FS ;
    - u_reg_18 sg13g2_sdfrbpq_1 + PLACED ( 38880 7560 ) FS ;
    - u_reg_19 sg13g2_sdfrbpq_1 + PLACED ( 50880 7560 ) FS ;
    - u_reg_20 sg13g2_sdfrbpq_1 + PLACED ( 62880 7560 ) FS ;
    - u_reg_21 sg13g2_sdfrbpq_1 + PLACED ( 74880 7560 ) FS ;
    - u_reg_22 sg13g2_sdfrbpq_1 + PLACED ( 86880 7560 ) FS ;
    - u_reg_23 sg13g2_sdfrbpq_1 + PLACED ( 98880 7560 ) FS ;
    - u_reg_24 sg13g2_sdfrbpq_1 + PLACED ( 110880 7560 ) FS ;
    - u_reg_25 sg13g2_sdfrbpq_1 + PLACED ( 122880 7560 ) FS ;
    - u_reg_26 sg13g2_sdfrbpq_1 + PLACED ( 134880 7560 ) FS ;
    - u_reg_27 sg13g2_sdfrbpq_1 + PLACED ( 146880 7560 ) FS ;
    - u_reg_28 sg13g2_sdfrbpq_1 + PLACED ( 158880 7560 ) FS ;
    - u_reg_29 sg13g2_sdfrbpq_1 + PLACED ( 170880 7560 ) FS ;
    - u_reg_30 sg13g2_sdfrbpq_1 + PLACED ( 2880 11340 ) N ;
    - u_reg_31 sg13g2_sdfrbpq_1 + PLACED ( 14880 11340 ) N ;
    - u_reg_32 sg13g2_sdfrbpq_1 + PLACED ( 26880 11340 ) N ;
    - u_reg_33 sg13g2_sdfrbpq_1 + PLACED ( 38880 11340 ) N ;
    - u_reg_34 sg13g2_sdfrbpq_1 + PLACED ( 50880 11340 ) N ;
    - u_reg_35 sg13g2_sdfrbpq_1 + PLACED ( 62880 11340 ) N ;
    - u_reg_36 sg13g2_sdfrbpq_1 + PLACED ( 74880 11340 ) N ;
    - u_reg_37 sg13g2_sdfrbpq_1 + PLACED ( 86880 11340 ) N ;
    - u_reg_38 sg13g2_sdfrbpq_1 + PLACED ( 98880 11340 ) N ;
    - u_reg_39 sg13g2_sdfrbpq_1 + PLACED ( 110880 11340 ) N ;
    - u_reg_40 sg13g2_sdfrbpq_1 + PLACED ( 122880 11340 ) N ;
    - u_reg_41 sg13g2_sdfrbpq_1 + PLACED ( 134880 11340 ) N ;
    - u_reg_42 sg13g2_sdfrbpq_1 + PLACED ( 146880 11340 ) N ;
    - u_reg_43 sg13g2_sdfrbpq_1 + PLACED ( 158880 11340 ) N ;
    - u_reg_44 sg13g2_sdfrbpq_1 + PLACED ( 170880 11340 ) N ;
    - u_reg_45 sg13g2_sdfrbpq_1 + PLACED ( 2880 15120 ) FS ;
    - u_reg_46 sg13g2_sdfrbpq_1 + PLACED ( 14880 15120 ) FS ;
    - u_reg_47 sg13g2_sdfrbpq_1 + PLACED ( 26880 15120 ) FS ;
    - u_reg_48 sg13g2_sdfrbpq_1 + PLACED ( 38880 15120 ) FS ;
    - u_reg_49 sg13g2_sdfrbpq_1 + PLACED ( 50880 15120 ) FS ;
    - u_reg_50 sg13g2_sdfrbpq_1 + PLACED ( 62880 15120 ) FS ;
    - u_reg_51 sg13g2_sdfrbpq_1 + PLACED ( 74880 15120 ) FS ;
    - u_reg_52 sg13g2_sdfrbpq_1 + PLACED ( 86880 15120 ) FS ;
    - u_reg_53 sg13g2_sdfrbpq_1 + PLACED ( 98880 15120 ) FS ;
    - u_reg_54 sg13g2_sdfrbpq_1 + PLACED ( 110880 15120 ) FS ;
    - u_reg_55 sg13g2_sdfrbpq_1 + PLACED ( 122880 15120 ) FS ;
    - u_reg_56 sg13g2_sdfrbpq_1 + PLACED ( 134880 15120 ) FS ;
    - u_reg_57 sg13g2_sdfrbpq_1 + PLACED ( 146880 15120 ) FS ;
    - u_reg_58 sg13g2_sdfrbpq_1 + PLACED ( 158880 15120 ) FS ;
    - u_reg_59 sg13g2_sdfrbpq_1 + PLACED ( 170880 15120 ) FS ;
    - hold1 sg13g2_dlygate4sd2_1 + PLACED ( 2880 18900 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 12480 18900 ) N ;
END COMPONENTS
END DESIGN
