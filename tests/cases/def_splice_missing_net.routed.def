# ============================================================================
# def_splice_missing_net.routed.def: routed DEF that lacks the net second
# ============================================================================
VERSION 5.8 ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2160 ) ;
NETS 1 ;
    - first ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 1350 945 ) ( 1890 * )
      NEW M1 ( 1350 945 ) VIA12
      NEW M1 ( 1890 945 ) VIA12 ;
END NETS
END DESIGN
