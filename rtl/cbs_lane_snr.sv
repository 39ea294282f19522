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
  // Stage 6: three partial products
  // --------------------------------------------------------------------------
  logic        s6_valid;
  logic [11:0] s6_tag;
  logic [24:0] s6_low;
  logic [24:0] s6_middle;
  logic [23:0] s6_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_tag    <= term_tag;
    s6_low    <= 25'(term_q) * 25'(term_scale[4:0]);
    s6_middle <= 25'(term_q) * 25'(term_scale[9:5]);
    s6_high   <= 24'(term_q) * 24'(term_scale[13:10]);
  end

  // --------------------------------------------------------------------------
  // Stage 7: final sum
  // --------------------------------------------------------------------------
  // Adding 2^22 before the shift adds exactly 2^16 after it.
  logic [34:0] scaled;

  assign scaled = {1'b0, s6_high, 10'd0} + {5'd0, s6_middle, 5'd0} + 35'(s6_low) + 35'h40_0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      snr_valid <= 1'b0;
    end else begin
      snr_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    snr_tag <= s6_tag;
    snr_m   <= scaled[34:6];
  end

endmodule
