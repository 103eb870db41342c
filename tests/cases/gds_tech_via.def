VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_tech_via ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
NETS 1 ;
    - joined
      + ROUTED M2 ( 200 300 ) ( 1500 * ) VIA23
      NEW M3 ( 1500 300 ) ( * 1600 ) VIA34
      NEW M4 ( 1500 1600 ) ( 400 * ) VIA34 VIA23 ;
END NETS
END DESIGN
