// ============================================================================
// cbs4_lp_dut.sv : four-lane bench's DUT name on the low-power grade
// ============================================================================
// The locked bench instantiates cbs4_top at its four-lane setting. The grade
// has the same ports under the cell name cbs4_lp_top, so this module gives
// the bench that name and holds the grade's RTL or netlist unchanged. It
// needs no package, so that it compiles beside a netlist too (16 chains).
module cbs4_top (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic [127:0]           in_data,
  output logic                   in_ready,

  output logic                   rpt_valid,
  output logic [63:0]            rpt_data,
  input  logic                   rpt_ready,

  output logic [15:0]            mon_data,

  input  logic                   scan_en,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  cbs4_lp_top u_grade (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready),
    .mon_data  (mon_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
