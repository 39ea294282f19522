// ============================================================================
// cbs_lane_log2.sv : log2 of m, rounded up, first three stages
// ============================================================================
module cbs_lane_log2
  import cbs_pkg::*;
(
  input  logic           clk,
  input  logic           rst,

  input  logic           snr_valid,
  input  logic [11:0]    snr_tag,
  input  logic [M_W-1:0] snr_m,

  output logic           log_valid,
  output logic [11:0]    log_tag,
  output logic [3:0]     log_exponent,
  output logic [9:0]     log_base,
  output logic [5:0]     log_round
);

  // --------------------------------------------------------------------------
  // Stage 8: leading one and mantissa
  // --------------------------------------------------------------------------
  // m is at least 2^16 and its leading one lies in bits 28 to 16.
  logic [3:0]     exponent;
  logic [M_W-1:0] normalized;

  always_comb begin
    exponent = '0;
    for (int b = 1; b <= 12; b++) begin
      if (snr_m[16 + b]) begin
        exponent = 4'(b);
      end
    end
  end

  assign normalized = snr_m << (4'd12 - exponent);

  logic        s8_valid;
  logic [11:0] s8_tag;
  logic [3:0]  s8_exponent;
  logic [12:0] s8_mantissa;

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= snr_valid;
    end
  end

  always_ff @(posedge clk) begin
    s8_tag      <= snr_tag;
    s8_exponent <= exponent;
    s8_mantissa <= normalized[27:15];
  end

  // --------------------------------------------------------------------------
  // Stage 9: segment table
  // --------------------------------------------------------------------------
  // base is floor(log2(1 + i/32) * 1024) and step the rise to segment i+1.
  logic [9:0] base;
  logic [5:0] step;

  always_comb begin
    case (s8_mantissa[12:8])
      5'd0:  begin base = 10'd0;    step = 6'd45; end
      5'd1:  begin base = 10'd45;   step = 6'd44; end
      5'd2:  begin base = 10'd89;   step = 6'd43; end
      5'd3:  begin base = 10'd132;  step = 6'd42; end
      5'd4:  begin base = 10'd174;  step = 6'd40; end
      5'd5:  begin base = 10'd214;  step = 6'd39; end
      5'd6:  begin base = 10'd253;  step = 6'd39; end
      5'd7:  begin base = 10'd292;  step = 6'd37; end
      5'd8:  begin base = 10'd329;  step = 6'd37; end
      5'd9:  begin base = 10'd366;  step = 6'd35; end
      5'd10: begin base = 10'd401;  step = 6'd35; end
      5'd11: begin base = 10'd436;  step = 6'd34; end
      5'd12: begin base = 10'd470;  step = 6'd33; end
      5'd13: begin base = 10'd503;  step = 6'd33; end
      5'd14: begin base = 10'd536;  step = 6'd31; end
      5'd15: begin base = 10'd567;  step = 6'd32; end
      5'd16: begin base = 10'd599;  step = 6'd30; end
      5'd17: begin base = 10'd629;  step = 6'd30; end
      5'd18: begin base = 10'd659;  step = 6'd29; end
      5'd19: begin base = 10'd688;  step = 6'd29; end
      5'd20: begin base = 10'd717;  step = 6'd28; end
      5'd21: begin base = 10'd745;  step = 6'd28; end
      5'd22: begin base = 10'd773;  step = 6'd27; end
      5'd23: begin base = 10'd800;  step = 6'd26; end
      5'd24: begin base = 10'd826;  step = 6'd26; end
      5'd25: begin base = 10'd852;  step = 6'd26; end
      5'd26: begin base = 10'd878;  step = 6'd25; end
      5'd27: begin base = 10'd903;  step = 6'd25; end
      5'd28: begin base = 10'd928;  step = 6'd25; end
      5'd29: begin base = 10'd953;  step = 6'd24; end
      5'd30: begin base = 10'd977;  step = 6'd23; end
      5'd31: begin base = 10'd1000; step = 6'd24; end
    endcase
  end

  logic        s9_valid;
  logic [11:0] s9_tag;
  logic [3:0]  s9_exponent;
  logic [9:0]  s9_base;
  logic [5:0]  s9_step;
  logic [7:0]  s9_fraction;

  always_ff @(posedge clk) begin
    if (rst) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge clk) begin
    s9_tag      <= s8_tag;
    s9_exponent <= s8_exponent;
    s9_base     <= base;
    s9_step     <= step;
    s9_fraction <= s8_mantissa[7:0];
  end

  // --------------------------------------------------------------------------
  // Stage 10: rounded interpolation
  // --------------------------------------------------------------------------
  // Adding 767 before the shift rounds the product up and adds the margin of 2.
  logic [13:0] interpolated;

  assign interpolated = 14'(s9_step) * 14'(s9_fraction) + 14'(s9_step) + 14'd767;

  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= s9_valid;
    end
  end

  always_ff @(posedge clk) begin
    log_tag      <= s9_tag;
    log_exponent <= s9_exponent;
    log_base     <= s9_base;
    log_round    <= interpolated[13:8];
  end

endmodule
