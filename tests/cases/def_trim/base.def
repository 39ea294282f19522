VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN def_trim_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
COMPONENTS 4 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u4 INVx1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
END COMPONENTS
NETS 2 ;
    - n1 ( u1 Y ) ( u2 A ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 135 135 ) ( 567 * )
      NEW M2 ( 567 135 ) ( 1107 * )
      NEW M1 ( 135 135 ) VIA12
      NEW M1 ( 567 135 ) VIA12
      NEW M1 ( 1107 135 ) VIA12
      NEW M2 ( 135 135 ) VIA23
      NEW M3 ( 135 135 ) VIA34
      NEW M4 ( 135 135 ) VIA45
      NEW M5 ( 135 135 ) VIA56
      NEW M6 ( 135 135 ) ( 400 * ) ;
    - n2 ( u4 A ) + USE SIGNAL ;
END NETS
END DESIGN
