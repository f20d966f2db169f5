VERSION 5.8 ;
DESIGN reserved_tracks_clear ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
- net_a ( u1 A ) ( u2 Y )
  + ROUTED M7 ( 187792 117264 ) RECT ( -16 -42 16 0 )
  NEW M7 ( 187792 100000 ) ( * 120000 ) ;
- net_b ( u3 A ) ( u4 Y )
  + ROUTED M6 ( 100000 50000 ) ( 187920 * )
  NEW M7 ( 188176 40000 ) ( * 60000 ) ;
- net_c ( u5 A ) ( u6 Y )
  + ROUTED M7 ( 187600 40000 ) ( * 60000 ) ;
END NETS
END DESIGN
