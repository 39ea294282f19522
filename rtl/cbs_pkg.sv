// ============================================================================
// cbs_pkg.sv : shared widths, field positions and packet codes
// ============================================================================
package cbs_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int LANE_BITS    = 3;
  localparam int SCAN_CHAINS  = 16;
  localparam int GRAM_W       = 256;
  localparam int BANKS        = 8;
  localparam int SUBBANDS     = 64;
  localparam int ENTRIES      = 256;
  localparam int ENTRY_W      = 64;
  localparam int SURV_W       = 32;
  localparam int SEQ_W        = 10;

  // ------------------------------------------------------------------------
  // Number formats
  // ------------------------------------------------------------------------
  localparam int Q_W          = 20;   // column term, clamped, unsigned
  localparam int SCALE_W      = 14;   // per-rank SNR scale s_r
  localparam int M_W          = 29;   // 1 + s_r q, 16 fraction bits
  localparam int LOG_W        = 16;   // log2 values and sums, 10 fraction bits
  localparam int KEY_W        = LOG_W + LANE_BITS + 8;

  // ------------------------------------------------------------------------
  // Packet header
  // ------------------------------------------------------------------------
  localparam logic [3:0] PKT_GRAM    = 4'd1;
  localparam logic [3:0] PKT_TABLE   = 4'd2;
  localparam logic [3:0] PKT_SNR     = 4'd3;
  localparam logic [3:0] PKT_MONITOR = 4'd4;
  localparam logic [3:0] PKT_COMMIT  = 4'd5;

  // ------------------------------------------------------------------------
  // Error codes
  // ------------------------------------------------------------------------
  localparam logic [3:0] ERR_TYPE     = 4'd1;  // unknown packet type
  localparam logic [3:0] ERR_SHORT    = 4'd2;  // in_last before the packet's length
  localparam logic [3:0] ERR_LONG     = 4'd3;  // no in_last at the packet's length
  localparam logic [3:0] ERR_CUT      = 4'd4;  // in_first inside a packet
  localparam logic [3:0] ERR_FIELD    = 4'd5;  // lane, address, length or count out of range
  localparam logic [3:0] ERR_ORDER    = 4'd6;  // Gram subband out of order
  localparam logic [3:0] ERR_COUNT    = 4'd7;  // commit count zero or unequal
  localparam logic [3:0] ERR_EMPTY    = 4'd8;  // commit with every lane's table empty

endpackage
