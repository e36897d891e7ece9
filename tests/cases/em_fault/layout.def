# One overloaded TopMetal2 strap of VDD beside legal ones
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_fault ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
VIAS 1 ;
    - via6_7_3000_3000_1_1_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 1050 500 500 1050  ;
END VIAS
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 3000 + SHAPE STRIPE ( 100000 100000 ) ( 300000 100000 )
      NEW TopMetal1 3000 + SHAPE STRIPE ( 200000 50000 ) ( 200000 150000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 200000 100000 ) via6_7_3000_3000_1_1_1960_1960 ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 3000 + SHAPE STRIPE ( 100000 300000 ) ( 300000 300000 ) ;
END SPECIALNETS
END DESIGN
