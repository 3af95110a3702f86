VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ir_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 30000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD )
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
  + USE POWER ;
- VSS ( * VSS )
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 20000 ) ( 100000 20000 )
  + USE GROUND ;
END SPECIALNETS
END DESIGN
