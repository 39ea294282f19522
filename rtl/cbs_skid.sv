// ============================================================================
// cbs_skid.sv : two-entry skid buffer for valid/ready ports
// ============================================================================
module cbs_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             in_ready_q;

  logic             accept;
  logic             out_free;
  logic             skid_valid_d;

  assign accept   = in_valid & in_ready;
  assign out_free = out_ready | ~out_valid_q;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  always_comb begin
    skid_valid_d = skid_valid_q;
    if (out_free) begin
      skid_valid_d = 1'b0;
    end else if (accept) begin
      skid_valid_d = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
      in_ready_q   <= 1'b1;
    end else begin
      if (out_free) begin
        out_valid_q <= skid_valid_q | accept;
      end
      skid_valid_q <= skid_valid_d;
      in_ready_q   <= ~skid_valid_d;
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid_q) begin
        out_data_q <= skid_data_q;
      end else begin
        out_data_q <= in_data;
      end
    end
    if (accept & ~out_free) begin
      skid_data_q <= in_data;
    end
  end

  // Both handshake outputs are held low in every cycle of reset, including
  // the first, before the registers behind them have cleared.
  assign in_ready  = in_ready_q & ~rst;
  assign out_valid = out_valid_q & ~rst;
  assign out_data  = out_data_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  // Checks start after the first reset, since the state is random before it
  logic checks_armed;
  initial checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // A beat is only accepted while the skid entry is free.
  a_no_overflow : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    accept |-> ~skid_valid_q);

  // A full skid entry means the output entry is stalled and full.
  a_skid_behind_output : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    skid_valid_q |-> out_valid_q);
`endif

endmodule
