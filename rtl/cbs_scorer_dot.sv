// ============================================================================
// cbs_scorer_dot.sv : shared two-stage product unit of the scorer
// ============================================================================
module cbs_scorer_dot (
  input  logic               clk,

  input  logic               wide,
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
  logic               wide_held;

  assign b_low = {1'b0, b[9:0]};
  assign d_low = {1'b0, d[9:0]};

  always_ff @(posedge clk) begin
    ab_low <= 32'(a * b_low);
    ab_high <= 31'(a * $signed(b[19:10]));
    cd_low <= 32'(c * d_low);
    cd_high <= 31'(c * $signed(d[19:10]));
    wide_held <= wide;
  end

  // --------------------------------------------------------------------------
  // Final sum
  // --------------------------------------------------------------------------
  // A wide product is a b 2^20 + c d, floored by 2^23. The reciprocal
  // product enters as a = value[40:20], c = value[19:0] and b = d = rn, and
  // its magnitude stays below 2^57, so bits [58:23] hold it with its sign.
  logic signed [58:0] upper_row;
  logic signed [58:0] lower_row;
  logic signed [58:0] total;

  assign upper_row = wide_held ? 59'(ab_high) <<< 30 : 59'(ab_high) <<< 10;
  assign lower_row = wide_held ? 59'(ab_low) <<< 20 : 59'(ab_low);
  assign total = upper_row + lower_row + (59'(cd_high) <<< 10) + 59'(cd_low);

  always_ff @(posedge clk) begin
    if (wide_held) begin
      product <= 42'(total[58:23]);
    end else begin
      product <= total[41:0];
    end
  end

endmodule
