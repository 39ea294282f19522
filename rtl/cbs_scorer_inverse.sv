// ============================================================================
// cbs_scorer_inverse.sv : reciprocal store and floor of reciprocal products
// ============================================================================
module cbs_scorer_inverse (
  input  logic               clk,

  input  logic               reciprocal_write,
  input  logic [1:0]         reciprocal_col,
  input  logic [18:0]        reciprocal_value,
  input  logic               zeros_write,
  input  logic [1:0]         zeros_col,
  input  logic [3:0]         zeros_value,

  input  logic [1:0]         next_col,
  output logic [18:0]        reciprocal,
  input  logic signed [35:0] scaled,
  output logic signed [35:0] correction
);

  // --------------------------------------------------------------------------
  // Reciprocals and pivot shifts by column
  // --------------------------------------------------------------------------
  logic [18:0] reciprocal_store [3];
  logic [3:0]  zeros_store      [3];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (reciprocal_write && reciprocal_col == 2'(k)) begin
        reciprocal_store[k] <= reciprocal_value;
      end
      if (zeros_write && zeros_col == 2'(k)) begin
        zeros_store[k] <= zeros_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Selection one stage ahead
  // --------------------------------------------------------------------------
  // next_col names the column of the operation one stage before its use, so
  // that the select stays out of the product and update stages.
  logic [3:0] floor_shift;

  always_ff @(posedge clk) begin
    case (next_col)
      2'd0: begin
        reciprocal <= reciprocal_store[0];
        floor_shift <= 4'd12 - zeros_store[0];
      end
      2'd1: begin
        reciprocal <= reciprocal_store[1];
        floor_shift <= 4'd12 - zeros_store[1];
      end
      default: begin
        reciprocal <= reciprocal_store[2];
        floor_shift <= 4'd12 - zeros_store[2];
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Remaining floor
  // --------------------------------------------------------------------------
  assign correction = scaled >>> floor_shift;

endmodule
