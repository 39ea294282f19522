// ============================================================================
// mutant_strobe.sv : mutated strobe synchronizer beside the original
// ============================================================================
module cbs_strobe_shadow (
  input  logic clk,
  input  logic rst,
  input  logic mon_strobe,
  input  logic strobe_sync,
  input  logic strobe_prev,
  input  logic reference_valid
);

  logic mutant_sync;
  logic mutant_prev;

  cbs_sync_mutant u_mutant (
    .clk (clk),
    .rst (rst),
    .d   (mon_strobe),
    .q   (mutant_sync)
  );

  always_ff @(posedge clk) begin
    mutant_prev <= mutant_sync;
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The strobe reaches the port only through the edge detection, which is
  // used only while the reference is valid
  always_comb begin
    if (started && reference_valid) begin
      assert ((mutant_sync ^ mutant_prev) == (strobe_sync ^ strobe_prev));
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Core reset first
// ----------------------------------------------------------------------------
// Every flip-flop starts free, the synchronizer stages of both copies apart,
// and the first cycle holds the core reset.
module cbs_reset_frame (
  input  logic clk,
  input  logic rst
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

endmodule

bind cbs_monitor_if cbs_strobe_shadow u_strobe_shadow (
  .clk             (clk),
  .rst             (rst),
  .mon_strobe      (mon_strobe),
  .strobe_sync     (strobe_sync),
  .strobe_prev     (strobe_prev_q),
  .reference_valid (reference_valid)
);

bind cbs_monitor_if cbs_reset_frame u_reset_frame (
  .clk (clk),
  .rst (rst)
);
