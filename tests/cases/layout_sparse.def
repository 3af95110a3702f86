VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 400000 ) ;
ROW ROW_0 CoreSite 9600 9450 N DO 1208 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 386190 FS DO 1208 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
- u_link0 case_partition + PLACED ( 20160 18900 ) N ;
- u_link1 case_partition + PLACED ( 20160 158760 ) N ;
- u_cell_0 sg13g2_inv_1 + PLACED ( 200160 9450 ) N ;
- u_cell_1 sg13g2_inv_1 + PLACED ( 210240 9450 ) N ;
- u_cell_2 sg13g2_nand2_1 + PLACED ( 220320 9450 ) N ;
- u_cell_3 sg13g2_nand2_1 + PLACED ( 230400 9450 ) N ;
- u_cell_4 sg13g2_buf_1 + PLACED ( 240480 9450 ) N ;
- u_cell_5 sg13g2_buf_1 + PLACED ( 250560 9450 ) N ;
- u_cell_6 sg13g2_dfrbpq_1 + PLACED ( 260160 9450 ) N ;
- u_fill_0 sg13g2_fill_2 + PLACED ( 300000 9450 ) N ;
- spare_0_inv sg13g2_inv_1 + PLACED ( 580320 386190 ) FS ;
END COMPONENTS
END DESIGN
