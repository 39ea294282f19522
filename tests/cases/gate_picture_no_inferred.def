VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_picture_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
COMPONENTS 7 ;
    - u_cbs.gen_lane\[0\].u_lane.u_list.u_ram fakeram7_256x32 + FIXED ( 0 0 ) FN ;
    - u_cbs.gen_lane\[0\].u_lane.u_list.gen_clock_gate.u_clock_gate.u_icg ICGx5_ASAP7_75t_R + PLACED ( 10000 41310 ) N ;
    - u_cbs.u_ingress.u_gram_low_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 20000 30240 ) N ;
    - u_cbs.u_ingress.gram_low_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 30240 ) N ;
    - clkbuf_0__000004_ BUFx4f_ASAP7_75t_R + PLACED ( 25000 9990 ) N ;
    - u_cbs.u_report.rank_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 9990 ) N ;
    - u_cbs.u_report.rank_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 10260 ) FS ;
END COMPONENTS
NETS 4 ;
    - clk ( PIN clk ) ( u_cbs.gen_lane\[0\].u_lane.u_list.gen_clock_gate.u_clock_gate.u_icg CLK )
      ( u_cbs.u_ingress.u_gram_low_gate.u_icg CLK ) ( clkbuf_0__000004_ A ) + USE CLOCK ;
    - _000001_ ( u_cbs.gen_lane\[0\].u_lane.u_list.gen_clock_gate.u_clock_gate.u_icg GCLK )
      ( u_cbs.gen_lane\[0\].u_lane.u_list.u_ram clk ) + USE CLOCK
      + ROUTED M4 ( 8360 41436 ) ( 10100 * ) ;
    - _000002_ ( u_cbs.u_ingress.u_gram_low_gate.u_icg GCLK ) ( u_cbs.u_ingress.gram_low_q\[0\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - _000004_ ( clkbuf_0__000004_ Y ) ( u_cbs.u_report.rank_q\[0\]$_DFF_P_ CLK ) ( u_cbs.u_report.rank_q\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
