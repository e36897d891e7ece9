# Eight scan flip-flops in four rows of 48 um: 80% of the core, with fill that does not count
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_fault ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 15120 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - flop_0_0 sg13g2_sdfrbp_2 + PLACED ( 0 0 ) N ;
    - flop_0_1 sg13g2_sdfrbp_2 + PLACED ( 19200 0 ) N ;
    - fill_0 sg13g2_fill_8 + PLACED ( 38400 0 ) N ;
    - flop_1_0 sg13g2_sdfrbp_2 + PLACED ( 0 3780 ) FS ;
    - flop_1_1 sg13g2_sdfrbp_2 + PLACED ( 19200 3780 ) FS ;
    - fill_1 sg13g2_fill_8 + PLACED ( 38400 3780 ) FS ;
    - flop_2_0 sg13g2_sdfrbp_2 + PLACED ( 0 7560 ) N ;
    - flop_2_1 sg13g2_sdfrbp_2 + PLACED ( 19200 7560 ) N ;
    - fill_2 sg13g2_fill_8 + PLACED ( 38400 7560 ) N ;
    - flop_3_0 sg13g2_sdfrbp_2 + PLACED ( 0 11340 ) FS ;
    - flop_3_1 sg13g2_sdfrbp_2 + PLACED ( 19200 11340 ) FS ;
    - fill_3 sg13g2_fill_8 + PLACED ( 38400 11340 ) FS ;
END COMPONENTS
END DESIGN
