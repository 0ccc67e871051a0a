VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 228960 114480 ) ;
NETS 1 ;
    - routed_net ( u0 Y ) ( u1 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 15000 * )
      NEW M3 ( 15000 1000 ) ( * 12000 ) ;
END NETS
END DESIGN
