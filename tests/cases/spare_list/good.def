VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_list_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
COMPONENTS 6 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - spare_000_tielo TIELOx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - spare_000_inv_0 INVx1_ASAP7_75t_R + PLACED ( 756 0 ) N ;
    - spare_000_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 972 270 ) FS ;
    - spare_000_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 1404 270 ) FS ;
END COMPONENTS
NETS 4 ;
    - n1 ( u1 Y ) ( spare_000_inv_0 A ) + USE SIGNAL ;
    - n2 ( spare_000_inv_0 Y ) ( u2 A ) ( spare_000_nor2_0 A ) + USE SIGNAL
      + ROUTED M2 ( 135 135 ) ( 837 * ) ;
    - n3 ( spare_000_nor2_0 Y ) ( u1 A ) + USE SIGNAL ;
    - spare_000_low ( spare_000_tielo L ) ( spare_000_nand2_0 A ) ( spare_000_nand2_0 B )
      ( spare_000_nor2_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
