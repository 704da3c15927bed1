VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - held ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 500 * )
      NEW M2 ( 500 200 ) VIA23 ;
    - other ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M3 ( 100 400 ) ( * 900 ) ;
END NETS
END DESIGN
