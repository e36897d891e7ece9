# A wide TopMetal2 line with a 3 um neighbour over 100 um (a fault), over 43 um and at exactly 5 um (both legal)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_spacing_fault ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 100000 100000 ) ( 300000 100000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 100000 250000 ) ( 300000 250000 ) ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 3000 + SHAPE STRIPE ( 100000 109500 ) ( 200000 109500 )
      NEW TopMetal2 3000 + SHAPE STRIPE ( 220000 109500 ) ( 260000 109500 )
      NEW TopMetal2 3000 + SHAPE STRIPE ( 100000 261500 ) ( 300000 261500 ) ;
END SPECIALNETS
END DESIGN
