// ============================================================================
// cbs4_lp_top.sv : Ubeda-CBS four-lane block, low-power grade wrapper
// ============================================================================
// The block cbs_top at LANES = 4, as in cbs4_top, with a clock gate in front
// of every macro. The cell name keeps this grade's views apart from those of
// cbs4_top; every flat instance name carries the prefix u_cbs.
module cbs4_lp_top
  import cbs_pkg::*;
(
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
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  cbs_top #(
    .LANES       (4),
    .MACRO_GATES (1'b1)
  ) u_cbs (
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
