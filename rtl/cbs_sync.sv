// ============================================================================
// cbs_sync.sv : two-flop synchronizer
// ============================================================================
module cbs_sync (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic d,
  output logic q
);

  // Both stages are plain flip-flops without reset, so that no gate sits in
  // front of the first stage. The reset port is left unconnected inside.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= d;
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
