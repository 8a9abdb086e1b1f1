VERSION 5.8 ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 60000 )
  NEW M9 1600 + SHAPE STRIPE ( 40000 0 ) ( 40000 60000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 1600 + SHAPE STRIPE ( 22600 0 ) ( 22600 60000 )
  NEW M9 1600 + SHAPE STRIPE ( 42600 0 ) ( 42600 60000 ) ;
END SPECIALNETS
END DESIGN
