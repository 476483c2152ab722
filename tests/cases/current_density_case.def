VERSION 5.8 ;
DESIGN dragonet_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
VIAS 1 ;
    - via5_6_4000_2000_1_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 530 420  + ROWCOL 1 4  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 100000 100000 ) ( 100000 300000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 50000 200000 ) ( 150000 200000 )
      NEW Metal5 0 + SHAPE STRIPE ( 100000 200000 ) via5_6_4000_2000_1_4_840_840 ;
END SPECIALNETS
END DESIGN
