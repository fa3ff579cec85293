VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 2 ;
    - via_a + RECT M1 ( -20 -20 ) ( 20 20 ) + RECT V1 ( -10 -10 ) ( 10 10 ) + RECT M2 ( -20 -20 ) ( 20 20 ) ;
    - via_b + RECT M2 ( -20 -20 ) ( 20 20 ) + RECT V2 ( -10 -10 ) ( 10 10 ) + RECT M3 ( -20 -20 ) ( 20 20 ) ;
END VIAS
NETS 3 ;
    - touched ( u1 B ) ( u3 Y ) + USE SIGNAL
      + ROUTED M2 ( 5000 5000 ) ( 6000 * ) via_b
      NEW M3 ( 6000 5000 ) ( * 7000 ) ;
    - bus\[1\] ( u4 A ) ( u5 Y ) + USE SIGNAL
      + ROUTED M2 ( 7000 7000 ) ( 8000 * ) ;
    - unrouted ( u6 A ) ( u7 Y ) + USE SIGNAL ;
END NETS
END DESIGN
