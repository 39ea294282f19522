// ============================================================================
// cbs_monitor_if.sv : margin monitor control and reading capture
// ============================================================================
module cbs_monitor_if (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_trim,

  input  logic [11:0] mon_code,
  input  logic        mon_strobe,
  output logic        mon_enable,
  output logic [7:0]  mon_trim,

  output logic [15:0] mon_data
);

  // --------------------------------------------------------------------------
  // Enable and trim
  // --------------------------------------------------------------------------
  logic       enable_q;
  logic [7:0] trim_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      trim_q   <= '0;
    end else if (cfg_valid) begin
      enable_q <= cfg_enable;
      trim_q   <= cfg_trim;
    end
  end

  assign mon_enable = enable_q;
  assign mon_trim   = trim_q;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  // The macro pins drive the first stages directly. Placement keeps these
  // thirteen first stages in one cluster to hold the code arrival spread.
  logic [11:0] code_sync;
  logic        strobe_sync;

  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : gen_code_sync
    cbs_sync u_sync (
      .clk (clk),
      .rst (rst),
      .d   (mon_code[bit_index]),
      .q   (code_sync[bit_index])
    );
  end

  cbs_sync u_strobe_sync (
    .clk (clk),
    .rst (rst),
    .d   (mon_strobe),
    .q   (strobe_sync)
  );

  // --------------------------------------------------------------------------
  // Reference valid
  // --------------------------------------------------------------------------
  // Three edges with the enable set fill both synchronizer stages and the
  // previous-strobe register with sampled values. Until then the monitor
  // outputs may still be the zeros that a disabled macro drives.
  logic [1:0] settle_q;
  logic       reference_valid;

  always_ff @(posedge clk) begin
    if (rst | ~enable_q) begin
      settle_q <= '0;
    end else if (settle_q != 2'd3) begin
      settle_q <= settle_q + 1'b1;
    end
  end

  assign reference_valid = enable_q & (settle_q == 2'd3);

  // --------------------------------------------------------------------------
  // Strobe edge
  // --------------------------------------------------------------------------
  logic strobe_prev_q;
  logic load_next_q;

  always_ff @(posedge clk) begin
    strobe_prev_q <= strobe_sync;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_next_q <= 1'b0;
    end else begin
      load_next_q <= reference_valid & (strobe_sync ^ strobe_prev_q);
    end
  end

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  // The count is taken one edge after the strobe edge, so a code bit that
  // arrives just after the strobe is never mixed with the previous sample.
  logic [11:0] code_binary;
  logic [3:0]  sample_seq_q;
  logic [11:0] count_q;

  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : gen_gray_to_binary
    assign code_binary[bit_index] = ^code_sync[11:bit_index];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_seq_q <= '0;
      count_q      <= '0;
    end else if (load_next_q) begin
      sample_seq_q <= sample_seq_q + 1'b1;
      count_q      <= code_binary;
    end
  end

  assign mon_data = {sample_seq_q, count_q};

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

  // A strobe toggle that a clock edge first samples has reached the port by
  // the fourth edge from there, checked at the fifth. A first stage that
  // resolves one edge late gives the five-edge limit.
  a_strobe_to_port : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    $past(reference_valid, 4) & reference_valid & ($past(mon_strobe, 4) != $past(mon_strobe, 5))
    |-> (mon_data != $past(mon_data, 4)));
`endif

endmodule
