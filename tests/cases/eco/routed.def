VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - via_b + RECT M2 ( -20 -9 ) ( 20 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT M3 ( -9 -20 ) ( 9 20 ) ;
END VIAS
COMPONENTS 7 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 4860 4860 ) N ;
    - u4 INVx1_ASAP7_75t_R + PLACED ( 6480 6480 ) N ;
    - u5 INVx1_ASAP7_75t_R + PLACED ( 7560 6480 ) N ;
    - u6 INVx1_ASAP7_75t_R + PLACED ( 1080 8100 ) N ;
    - u7 INVx1_ASAP7_75t_R + PLACED ( 2700 8100 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - held ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED M2 18 ( 1000 1000 ) ( 3000 * ) ;
END SPECIALNETS
NETS 3 ;
    - touched ( u2 A ) ( u3 Y ) + USE SIGNAL
      + ROUTED M2 ( 5000 5000 ) ( 6000 * ) via_b
      NEW M3 ( 6000 5000 ) ( * 7000 )
      NEW M2 ( 5000 5000 ) RECT ( -40 -9 0 9 ) ;
    - bus[1] ( u4 A ) ( u5 Y ) + USE SIGNAL
      + ROUTED M2 ( 7000 7000 ) ( 8000 * ) ;
    - unrouted ( u6 A ) ( u7 Y ) + USE SIGNAL ;
END NETS
END DESIGN
