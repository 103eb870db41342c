VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_stub ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
NETS 1 ;
    - stub
      + ROUTED M2 ( 200 300 ) ( 1500 * ) ( 1503 * 0 )
      NEW M3 ( 200 300 ) VIA23 ;
END NETS
END DESIGN
