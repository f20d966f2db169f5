VERSION 5.8 ;
DESIGN reserved_tracks_covered ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
- net_a ( u1 A ) ( u2 Y )
  + ROUTED M7 ( 187920 100000 ) ( * 120000 ) ;
- net_b ( u3 A ) ( u4 Y )
  + ROUTED M7 ( 187880 117264 ) RECT ( -16 -42 40 0 ) ;
- net_c ( u5 A ) ( u6 Y )
  + ROUTED M7 ( 187800 40000 ) ( 187950 40000 ) ;
END NETS
END DESIGN
