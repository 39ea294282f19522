// ============================================================================
// cbs_scorer_log2.sv : log2 mantissa rounded down
// ============================================================================
module cbs_scorer_log2 (
  input  logic        clk,

  input  logic [17:0] normal,
  output logic [9:0]  fraction
);

  // --------------------------------------------------------------------------
  // Table of floor(log2(1 + i/32) 1024)
  // --------------------------------------------------------------------------
  localparam logic [10:0] LOG_TABLE [33] = '{
    11'd0,    11'd45,   11'd89,   11'd132,  11'd174,  11'd214,  11'd253,
    11'd292,  11'd329,  11'd366,  11'd401,  11'd436,  11'd470,  11'd503,
    11'd536,  11'd567,  11'd599,  11'd629,  11'd659,  11'd688,  11'd717,
    11'd745,  11'd773,  11'd800,  11'd826,  11'd852,  11'd878,  11'd903,
    11'd928,  11'd953,  11'd977,  11'd1000, 11'd1024
  };

  // --------------------------------------------------------------------------
  // Table read
  // --------------------------------------------------------------------------
  logic [5:0]  index;
  logic [9:0]  base;
  logic [5:0]  slope;
  logic [7:0]  position;

  assign index = {1'b0, normal[16:12]};

  always_ff @(posedge clk) begin
    base <= LOG_TABLE[index][9:0];
    slope <= 6'(LOG_TABLE[index + 6'd1] - LOG_TABLE[index]);
    position <= normal[11:4];
  end

  // --------------------------------------------------------------------------
  // Interpolated fraction
  // --------------------------------------------------------------------------
  logic [13:0] slope_product;

  assign slope_product = slope * position;
  assign fraction = base + 10'(slope_product[13:8]);

endmodule
