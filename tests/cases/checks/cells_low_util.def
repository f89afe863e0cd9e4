# ---------------------------------------------------------------
# cells_low_util.def : a row at 6% utilization
# ---------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hpe_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 96000 3780 ) ;
ROW ROW_0 CoreSite 0 0 N DO 200 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - cell_0 sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - cell_1 sg13g2_inv_1 + PLACED ( 4800 0 ) N ;
    - cell_2 sg13g2_inv_1 + PLACED ( 9600 0 ) N ;
    - cell_3 sg13g2_inv_1 + PLACED ( 14400 0 ) N ;
END COMPONENTS
END DESIGN
