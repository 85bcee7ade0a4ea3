VERSION 5.8 ;
DESIGN patches ;
UNITS DISTANCE MICRONS 4000 ;
NETS 3 ;
- a ( u1 A ) ( u2 Y )
  + ROUTED M2 ( 1000 2000 ) ( 1400 * ) RECT ( -36 -18 0 18 )
    NEW M3 ( 1400 2000 ) ( * 2600 ) V2_0 RECT ( -18 0 18 72 )
  + USE SIGNAL ;
- b\[3\] ( u3 A ) ( u4 Y )
  + ROUTED M1 ( 500 500 ) RECT ( 0 0 36 144 ) ;
- c ( u5 A ) ( u6 Y ) + USE SIGNAL ;
END NETS
END DESIGN
