// ============================================================================
// cbs_report.sv : result and error queues to the report port
// ============================================================================
module cbs_report (
  input  logic        clk,
  input  logic        rst,

  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_word,

  input  logic        err_valid,
  output logic        err_ready,
  input  logic [63:0] err_word,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready
);

  // --------------------------------------------------------------------------
  // Queues
  // --------------------------------------------------------------------------
  logic        result_valid;
  logic        result_pop;
  logic [63:0] result_word;
  logic        error_valid;
  logic        error_pop;
  logic [63:0] error_word;

  cbs_fifo #(
    .WIDTH     (64),
    .DEPTH     (2)
  ) u_result_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (res_valid),
    .in_ready  (res_ready),
    .in_data   (res_word),
    .out_valid (result_valid),
    .out_ready (result_pop),
    .out_data  (result_word)
  );

  cbs_fifo #(
    .WIDTH     (64),
    .DEPTH     (2)
  ) u_error_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (err_valid),
    .in_ready  (err_ready),
    .in_data   (err_word),
    .out_valid (error_valid),
    .out_ready (error_pop),
    .out_data  (error_word)
  );

  // --------------------------------------------------------------------------
  // Round-robin selection
  // --------------------------------------------------------------------------
  logic        skid_ready;
  logic        pick_error;
  logic        last_error_q;
  logic [63:0] selected_word;

  assign pick_error    = error_valid & (~result_valid | ~last_error_q);
  assign result_pop    = skid_ready & result_valid & ~pick_error;
  assign error_pop     = skid_ready & pick_error;
  assign selected_word = pick_error ? error_word : result_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_error_q <= 1'b0;
    end else if (result_pop | error_pop) begin
      last_error_q <= error_pop;
    end
  end

  // --------------------------------------------------------------------------
  // Output skid
  // --------------------------------------------------------------------------
  cbs_skid #(
    .WIDTH     (64)
  ) u_output_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (result_valid | error_valid),
    .in_ready  (skid_ready),
    .in_data   (selected_word),
    .out_valid (rpt_valid),
    .out_ready (rpt_ready),
    .out_data  (rpt_data)
  );

endmodule
