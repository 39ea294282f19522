// ============================================================================
// cbs_scorer_dot.sv : two-stage sum of two signed products
// ============================================================================
module cbs_scorer_dot (
  input  logic               clk,

  input  logic signed [20:0] a,
  input  logic signed [19:0] b,
  input  logic signed [20:0] c,
  input  logic signed [19:0] d,
  output logic signed [41:0] product
);

  // --------------------------------------------------------------------------
  // Partial products by half of b and d
  // --------------------------------------------------------------------------
  logic signed [10:0] b_low;
  logic signed [10:0] d_low;
  logic signed [31:0] ab_low;
  logic signed [30:0] ab_high;
  logic signed [31:0] cd_low;
  logic signed [30:0] cd_high;

  assign b_low = {1'b0, b[9:0]};
  assign d_low = {1'b0, d[9:0]};

  always_ff @(posedge clk) begin
    ab_low <= 32'(a * b_low);
    ab_high <= 31'(a * $signed(b[19:10]));
    cd_low <= 32'(c * d_low);
    cd_high <= 31'(c * $signed(d[19:10]));
  end

  // --------------------------------------------------------------------------
  // Final sum
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    product <= ((42'(ab_high) + 42'(cd_high)) <<< 10) + 42'(ab_low) + 42'(cd_low);
  end

endmodule
