# A spare cell's 0.2 um VDD finger overloaded, beside a link through a flop's finger off the rail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_finger_fault ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 4 ;
    - flop sg13g2_sdfrbpq_1 + PLACED ( 7680 7900 ) N ;
    - spare_mux2 sg13g2_mux2_1 + PLACED ( 19680 11680 ) FS ;
    - spare_tie_low sg13g2_tielo + PLACED ( 24480 7900 ) N ;
    - clock_buffer sg13g2_buf_8 + PLACED ( 24480 11680 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 11680 ) ( 40000 11680 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7900 ) ( 40000 7900 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 15460 ) ( 40000 15460 ) ;
END SPECIALNETS
END DESIGN
