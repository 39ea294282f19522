// ============================================================================
// cbs_lane_snr.sv : SNR scaling, m = 2^16 + (q * s_r) / 2^6
// ============================================================================
module cbs_lane_snr
  import cbs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               term_valid,
  input  logic [11:0]        term_tag,
  input  logic [Q_W-1:0]     term_q,
  input  logic [SCALE_W-1:0] term_scale,

  output logic               snr_valid,
  output logic [11:0]        snr_tag,
  output logic [M_W-1:0]     snr_m
);

  // --------------------------------------------------------------------------
  // Stage 4: two partial products
  // --------------------------------------------------------------------------
  logic        s4_valid;
  logic [11:0] s4_tag;
  logic [26:0] s4_low;
  logic [26:0] s4_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_tag  <= term_tag;
    s4_low  <= 27'(term_q) * 27'(term_scale[6:0]);
    s4_high <= 27'(term_q) * 27'(term_scale[13:7]);
  end

  // --------------------------------------------------------------------------
  // Stage 5: final sum
  // --------------------------------------------------------------------------
  // Adding 2^22 before the shift adds exactly 2^16 after it.
  logic [34:0] scaled;

  assign scaled = {1'b0, s4_high, 7'd0} + 35'(s4_low) + 35'h40_0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      snr_valid <= 1'b0;
    end else begin
      snr_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    snr_tag <= s4_tag;
    snr_m   <= scaled[34:6];
  end

endmodule
