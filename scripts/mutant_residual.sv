// ============================================================================
// mutant_residual.sv : mutated residual[0] store beside the original
// ============================================================================
module cbs_residual_shadow (
  input  logic        clk,
  input  logic        write_column,
  input  logic [1:0]  column_col,
  input  logic [28:0] m_value,
  input  logic        convert_busy,
  input  logic [1:0]  convert_count,
  input  logic [3:0]  shift,
  input  logic        update_valid,
  input  logic [1:0]  update_row,
  input  logic [1:0]  update_col,
  input  logic [17:0] residual_floor,
  input  logic        pivot_go,
  input  logic [1:0]  pivot_col,
  input  logic [28:0] residual_zero
);

  // Column 0 of the factor store as the mutant writes it, with the column
  // compare of the diagonal update inverted. The bad input inverts the
  // compare of the column-term write instead.
  logic [28:0] mutant_zero;
  logic [17:0] mutant_converted;
  logic        column_hit;
  logic        update_hit;

  assign mutant_converted = 18'(mutant_zero >> shift);

`ifdef RESIDUAL_BAD
  assign column_hit = write_column && column_col != 2'd0;
  assign update_hit = update_valid && update_row == update_col && update_col == 2'd0;
`else
  assign column_hit = write_column && column_col == 2'd0;
  assign update_hit = update_valid && update_row == update_col && update_col != 2'd0;
`endif

  always_ff @(posedge clk) begin
    if (column_hit) begin
      mutant_zero <= m_value;
    end else if (convert_busy && convert_count == 2'd0) begin
      mutant_zero <= 29'(mutant_converted);
    end else if (update_hit) begin
      mutant_zero <= 29'(residual_floor);
    end
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Column 0 is read by its conversion, by its pivot and by a diagonal
  // update of column 0, so the two stores need to agree only there.
  always_comb begin
    if (started && convert_busy && convert_count == 2'd0) begin
      assert (mutant_converted == 18'(residual_zero >> shift));
    end
    if (started && pivot_go && pivot_col == 2'd0) begin
      assert (mutant_zero[17:0] == residual_zero[17:0]);
    end
    if (started && update_valid && update_row == update_col && update_col == 2'd0) begin
      assert (mutant_zero[17:0] == residual_zero[17:0]);
    end
  end

endmodule

bind cbs_scorer_core cbs_residual_shadow u_residual_shadow (
  .clk            (clk),
  .write_column   (write_column),
  .column_col     (product_tag.col),
  .m_value        (m_value),
  .convert_busy   (convert_busy),
  .convert_count  (convert_count),
  .shift          (shift),
  .update_valid   (update_tag.valid),
  .update_row     (update_tag.row),
  .update_col     (update_tag.col),
  .residual_floor (residual_floor),
  .pivot_go       (pivot_go),
  .pivot_col      (pivot_col),
  .residual_zero  (residual[0])
);
