VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - via_a + RECT M1 ( -20 -20 ) ( 20 20 ) + RECT V1 ( -10 -10 ) ( 10 10 ) + RECT M2 ( -20 -20 ) ( 20 20 ) ;
END VIAS
NETS 4 ;
    - held ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 3000 * )
      NEW M3 ( 3000 1000 ) ( * 2000 ) ;
    - touched ( u1 B ) ( u3 Y ) + USE SIGNAL ;
    - bus\[1\] ( u4 A ) ( u5 Y ) + USE SIGNAL ;
    - unrouted ( u6 A ) ( u7 Y ) + USE SIGNAL ;
END NETS
END DESIGN
