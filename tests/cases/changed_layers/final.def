VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - held ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 520 * )
      NEW M2 ( 520 200 ) VIA23 ;
    - other ( c Y ) ( d A ) ( e A ) + USE SIGNAL
      + ROUTED M3 ( 100 400 ) ( * 900 )
      NEW M4 ( 100 900 ) ( 300 * ) ;
    - eco_new ( e Y ) ( f A ) + USE SIGNAL
      + ROUTED M1 ( 10 20 ) ( 30 * ) ;
END NETS
END DESIGN
