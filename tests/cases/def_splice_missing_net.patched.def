# ============================================================================
# def_splice_missing_net.patched.def: patched DEF with two unrouted nets
# ============================================================================
VERSION 5.8 ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2160 ) ;
NETS 3 ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 450 405 ) ( 1170 * )
      NEW M1 ( 450 405 ) VIA12
      NEW M1 ( 1170 405 ) VIA12 ;
    - first ( u2 Y ) ( u3 A ) + USE SIGNAL ;
    - second ( u3 Y ) ( u4 A ) + USE SIGNAL ;
END NETS
END DESIGN
