# Eight scan flops and their select gates with four hold delay cells, which
# take 10.3% of the cell area against a bar of 8%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_buffers_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80640 15120 ) ;
COMPONENTS 20 ;
    - data_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - data_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 16800 0 ) N ;
    - data_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 33600 0 ) N ;
    - data_reg\[3\] sg13g2_sdfrbpq_1 + PLACED ( 50400 0 ) N ;
    - data_reg\[4\] sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - data_reg\[5\] sg13g2_sdfrbpq_1 + PLACED ( 16800 3780 ) FS ;
    - data_reg\[6\] sg13g2_sdfrbpq_1 + PLACED ( 33600 3780 ) FS ;
    - data_reg\[7\] sg13g2_sdfrbpq_1 + PLACED ( 50400 3780 ) FS ;
    - select_0 sg13g2_nand2_1 + PLACED ( 67200 0 ) N ;
    - select_1 sg13g2_nand2_1 + PLACED ( 69120 0 ) N ;
    - select_2 sg13g2_nand2_1 + PLACED ( 67200 3780 ) FS ;
    - select_3 sg13g2_nand2_1 + PLACED ( 69120 3780 ) FS ;
    - select_4 sg13g2_nand2_1 + PLACED ( 67200 7560 ) N ;
    - select_5 sg13g2_nand2_1 + PLACED ( 69120 7560 ) N ;
    - select_6 sg13g2_nand2_1 + PLACED ( 67200 11340 ) FS ;
    - select_7 sg13g2_nand2_1 + PLACED ( 69120 11340 ) FS ;
    - hold0 sg13g2_dlygate4sd3_1 + PLACED ( 71040 7560 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 75360 7560 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 71040 11340 ) N ;
    - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 75360 11340 ) N ;
END COMPONENTS
END DESIGN
