VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_spacing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 20000 ) ( 140000 20000 )
  NEW TopMetal2 10000 + SHAPE STRIPE ( 200000 20000 ) ( 380000 20000 )
  NEW TopMetal2 10000 + SHAPE STRIPE ( 20000 120000 ) ( 140000 120000 )
  NEW TopMetal2 3000 + SHAPE STRIPE ( 200000 120000 ) ( 380000 120000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 34000 ) ( 140000 34000 )
  NEW TopMetal2 10000 + SHAPE STRIPE ( 200000 35000 ) ( 380000 35000 )
  NEW TopMetal2 10000 + SHAPE STRIPE ( 90000 134000 ) ( 130000 134000 )
  NEW TopMetal2 3000 + SHAPE STRIPE ( 200000 126000 ) ( 380000 126000 ) ;
END SPECIALNETS
END DESIGN
