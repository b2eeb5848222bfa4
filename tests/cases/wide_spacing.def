VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wide_spacing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NONDEFAULTRULES 1 ;
    - clock_double
      + LAYER M6 WIDTH 96 SPACING 72
      + LAYER M7 WIDTH 96 SPACING 72
    ;
END NONDEFAULTRULES
NETS 4 ;
    - clock_net + USE CLOCK + NONDEFAULTRULE clock_double
      + ROUTED M6 ( 1000 10000 48 ) ( 9000 * 48 )
      NEW M7 ( 9000 10000 48 ) ( * 15000 48 ) ;
    - close_64 + USE SIGNAL
      + ROUTED M6 ( 2000 10128 ) ( 3000 * ) ;
    - clear_72 + USE SIGNAL
      + ROUTED M6 ( 5000 10136 ) ( 6000 * ) ;
    - close_m7 + USE SIGNAL
      + ROUTED M7 ( 9110 12000 ) ( * 13000 ) ;
END NETS
END DESIGN
