// ============================================================================
// mutant_shadow.sv : mutated inverse beside the original, compared at use
// ============================================================================
module cbs_inverse_shadow (
  input  logic               clk,
  input  logic               rst,
  input  logic               reciprocal_write,
  input  logic [1:0]         reciprocal_col,
  input  logic [18:0]        reciprocal_value,
  input  logic               zeros_write,
  input  logic [1:0]         zeros_col,
  input  logic [3:0]         zeros_value,
  input  logic [1:0]         next_col,
  input  logic signed [35:0] scaled,
  input  logic [18:0]        reciprocal,
  input  logic signed [35:0] correction,
  input  logic               reciprocal_taken,
  input  logic               correction_taken
);

  logic [18:0]        mutant_reciprocal;
  logic signed [35:0] mutant_correction;

  cbs_scorer_inverse_mutant u_mutant (
    .clk              (clk),
    .reciprocal_write (reciprocal_write),
    .reciprocal_col   (reciprocal_col),
    .reciprocal_value (reciprocal_value),
    .zeros_write      (zeros_write),
    .zeros_col        (zeros_col),
    .zeros_value      (zeros_value),
    .next_col         (next_col),
    .reciprocal       (mutant_reciprocal),
    .scaled           (scaled),
    .correction       (mutant_correction)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The core loads reciprocal only on reinject and correction only with a
  // valid factor update, so the two inverses need to agree only there.
  always_comb begin
    if (started && reciprocal_taken) begin
      assert (mutant_reciprocal == reciprocal);
    end
    if (started && correction_taken) begin
      assert (mutant_correction == correction);
    end
  end

endmodule

bind cbs_scorer_core cbs_inverse_shadow u_shadow (
  .clk              (clk),
  .rst              (rst),
  .reciprocal_write (reciprocal_done),
  .reciprocal_col   (reciprocal_col),
  .reciprocal_value (reciprocal_value),
  .zeros_write      (pivot_go),
  .zeros_col        (pivot_col),
  .zeros_value      (pivot_zero_count),
  .next_col         (partial_tag.reciprocal),
  .scaled           (product[35:0]),
  .reciprocal       (reciprocal_used),
  .correction       (correction),
  .reciprocal_taken (reinject),
  .correction_taken (update_tag.valid)
);
