// ============================================================================
// cbs_lane_matrix.sv : two gated Gram and scale slots
// ============================================================================
module cbs_lane_matrix
  import cbs_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [1:0]                 slot_load,
  input  logic [GRAM_W-1:0]          gram_rd_data,
  input  logic [4*SCALE_W-1:0]       sb_scale,
  output logic [1:0][GRAM_W-1:0]     gram,
  output logic [1:0][4*SCALE_W-1:0]  scale
);

  // The shared Gram read register drives these flip-flops directly.
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic                 gated_clk;
    logic [GRAM_W-1:0]    gram_q;
    logic [4*SCALE_W-1:0] scale_q;

    cbs_clock_gate u_gate (
      .clk     (clk),
      .en      (slot_load[s]),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      gram_q  <= gram_rd_data;
      scale_q <= sb_scale;
    end

    assign gram[s]  = gram_q;
    assign scale[s] = scale_q;
  end

endmodule
