VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_route_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 540 ) ;
COMPONENTS 3 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - FILLER_0_4 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 270 0 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
END COMPONENTS
NETS 2 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + FIXED M1 ( 135 135 ) VIA12
      NEW M1 ( 567 135 ) VIA12
      + ROUTED M3 ( 135 135 ) ( * 189 )
      NEW M2 ( 135 189 ) ( 567 * )
      NEW M3 ( 567 189 ) ( * 135 )
      NEW M2 ( 135 135 ) VIA23
      NEW M2 ( 135 189 ) VIA23
      NEW M2 ( 567 189 ) VIA23
      NEW M2 ( 567 135 ) VIA23 ;
    - n2 ( u2 Y ) ( u1 A ) + USE SIGNAL
      + ROUTED M3 ( 27 135 ) ( * 405 )
      NEW M2 ( 27 405 ) ( 675 * )
      NEW M3 ( 675 405 ) ( * 135 )
      NEW M2 ( 27 135 ) VIA23
      NEW M2 ( 27 405 ) VIA23
      NEW M2 ( 675 405 ) VIA23
      NEW M2 ( 675 135 ) VIA23
      NEW M1 ( 27 135 ) VIA12
      NEW M1 ( 675 135 ) VIA12 ;
END NETS
END DESIGN
