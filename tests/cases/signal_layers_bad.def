VERSION 5.8 ;
DESIGN bad ;
NETS 1 ;
- n1 ( u1 A ) ( u2 Y )
  + ROUTED Metal2 ( 100 100 ) ( 200 100 )
  NEW TopMetal1 ( 200 100 ) ( 200 300 ) ;
END NETS
END DESIGN
