VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_corner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 3 ;
    - routed + USE SIGNAL
      + ROUTED M3 ( 1009 1009 ) ( * 1991 ) ;
    - held + USE SIGNAL
      + ROUTED M3 ( 1037 2019 ) ( * 2991 ) ;
    - apart + USE SIGNAL
      + ROUTED M3 ( 5009 5009 ) ( * 5991 ) ;
END NETS
END DESIGN
