// ============================================================================
// cbs_lane_rank.sv : bound sum, threshold compare and survivor word
// ============================================================================
module cbs_lane_rank
  import cbs_pkg::*;
#(
  parameter int LANE_ID     = 0,
  parameter bit MACRO_GATES = 1'b0
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              log_valid,
  input  logic [11:0]       log_tag,
  input  logic [3:0]        log_exponent,
  input  logic [9:0]        log_base,
  input  logic [5:0]        log_round,

  input  logic              thr_valid,
  input  logic [KEY_W-1:0]  thr_key,
  input  logic [SEQ_W-1:0]  thr_seq,

  output logic              write_valid,
  output logic              write_valid_next,
  output logic [SURV_W-1:0] write_word,
  output logic              release_slot
);

  localparam logic [LANE_BITS-1:0] LANE = LANE_BITS'(LANE_ID);

  // --------------------------------------------------------------------------
  // Stage 11: bound sum over the entry's columns
  // --------------------------------------------------------------------------
  // Tag bits: {marker, end, last, first, index[7:0]}. The first-column bit
  // is not needed past this stage.
  logic              s11_valid;
  logic [10:0]       s11_tag;
  logic [LOG_W-1:0]  bound;
  logic [LOG_W-1:0]  partial;

  assign partial = log_tag[8] ? '0 : bound;

  always_ff @(posedge clk) begin
    if (rst) begin
      s11_valid <= 1'b0;
    end else begin
      s11_valid <= log_valid;
    end
  end

  always_ff @(posedge clk) begin
    s11_tag <= {log_tag[11:9], log_tag[7:0]};
    if (log_valid) begin
      bound <= partial + {2'b0, log_exponent, log_base} + 16'(log_round);
    end
  end

  // --------------------------------------------------------------------------
  // Threshold inputs
  // --------------------------------------------------------------------------
  logic              sorter_valid;
  logic [KEY_W-1:0]  sorter_key;
  logic [SEQ_W-1:0]  sorter_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      sorter_valid <= 1'b0;
    end else begin
      sorter_valid <= thr_valid;
    end
  end

  always_ff @(posedge clk) begin
    sorter_key <= thr_key;
    sorter_seq <= thr_seq;
  end

  // --------------------------------------------------------------------------
  // Stage 12: survival decision
  // --------------------------------------------------------------------------
  // Within one subband a lane screens its entries in index order. A new
  // hypothesis then beats one of its own earlier survivors only by a higher
  // bound.
  logic [7:0]        index;
  logic              is_last;
  logic              is_end;
  logic              is_marker;
  logic              decide;
  logic [SEQ_W-1:0]  seq;
  logic [3:0]        own_valid;
  logic [3:0][15:0]  own_bound;
  logic [3:0]        own_ahead;
  logic              own_pass;
  logic              sorter_match;
  logic              sorter_pass;
  logic              survive;
  logic              write;

  assign index     = s11_tag[7:0];
  assign is_last   = s11_tag[8];
  assign is_end    = s11_tag[9];
  assign is_marker = s11_tag[10];
  assign decide    = s11_valid & is_last;

  for (genvar i = 0; i < 4; i++) begin : gen_own
    assign own_ahead[i] = own_valid[i] & (own_bound[i] >= bound);
  end

  assign own_pass     = ~own_ahead[3];
  assign sorter_match = sorter_valid & (sorter_seq == seq);
  assign sorter_pass  = {bound, ~LANE, ~index} > {sorter_key[26:11], ~sorter_key[10:8], ~sorter_key[7:0]};
  assign survive      = ~is_marker & own_pass & (~sorter_match | sorter_pass);
  assign write        = survive | is_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq       <= '0;
      own_valid <= '0;
    end else if (decide) begin
      if (is_end) begin
        seq       <= seq + 10'd1;
        own_valid <= '0;
      end else if (survive) begin
        own_valid <= {own_valid[2:0], 1'b1};
      end
    end
  end

  // Insert the new bound behind every own survivor that is at least as high.
  always_ff @(posedge clk) begin
    if (decide && survive) begin
      for (int i = 0; i < 4; i++) begin
        if (!own_ahead[i]) begin
          if (i == 0) begin
            own_bound[i] <= bound;
          end else if (own_ahead[i-1]) begin
            own_bound[i] <= bound;
          end else begin
            own_bound[i] <= own_bound[i-1];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Survivor word register
  // --------------------------------------------------------------------------
  // Word: [15:0] bound, [23:16] index, [24] end, [25] marker.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid  <= 1'b0;
      release_slot <= 1'b0;
    end else begin
      write_valid  <= decide & write;
      release_slot <= decide & ~write;
    end
  end

  always_ff @(posedge clk) begin
    if (survive) begin
      write_word <= {6'd0, 1'b0, is_end, index, bound};
    end else begin
      write_word <= {6'd0, 1'b1, 1'b1, 8'd0, 16'd0};
    end
  end

  // Next cycle's list write, for the list clock gate
  if (MACRO_GATES) begin : gen_write_next
    assign write_valid_next = decide & write;
  end else begin : gen_write_none
    assign write_valid_next = 1'b0;
  end

endmodule
