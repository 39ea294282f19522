// ============================================================================
// cbs_scorer_inverse.sv : two-stage product with a normalized reciprocal
// ============================================================================
module cbs_scorer_inverse (
  input  logic               clk,

  input  logic signed [40:0] value,
  input  logic [18:0]        reciprocal,
  output logic signed [35:0] scaled
);

  // --------------------------------------------------------------------------
  // Partial products by reciprocal digit
  // --------------------------------------------------------------------------
  logic signed [7:0]  digit_low;
  logic signed [6:0]  digit_mid;
  logic signed [6:0]  digit_high;
  logic signed [47:0] part_low;
  logic signed [46:0] part_mid;
  logic signed [46:0] part_high;

  assign digit_low = {1'b0, reciprocal[6:0]};
  assign digit_mid = {1'b0, reciprocal[12:7]};
  assign digit_high = {1'b0, reciprocal[18:13]};

  always_ff @(posedge clk) begin
    part_low <= 48'(value * digit_low);
    part_mid <= 47'(value * digit_mid);
    part_high <= 47'(value * digit_high);
  end

  // --------------------------------------------------------------------------
  // Sum, floored by 2^23
  // --------------------------------------------------------------------------
  // The magnitude of value times reciprocal stays below 2^57, so bits
  // [58:23] hold the floored quotient with its sign.
  logic signed [59:0] total;

  assign total = 60'(part_low) + (60'(part_mid) <<< 7) + (60'(part_high) <<< 13);

  always_ff @(posedge clk) begin
    scaled <= total[58:23];
  end

endmodule
