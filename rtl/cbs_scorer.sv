// ============================================================================
// cbs_scorer.sv : exact scorer with pruning over candidate sets
// ============================================================================
module cbs_scorer
  import cbs_pkg::*;
#(
  parameter int LANES       = 4,
  parameter bit MACRO_GATES = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     cand_valid,
  output logic                     cand_ready,
  input  logic [1:0]               cand_carrier,
  input  logic [2:0]               cand_bank,
  input  logic [5:0]               cand_subband,
  input  logic                     cand_last,
  input  logic [4*SCALE_W-1:0]     cand_scale,
  input  logic [2:0]               cand_count,
  input  logic [4*KEY_W-1:0]       cand_keys,

  output logic                     gram_req,
  output logic [2:0]               gram_bank,
  output logic [5:0]               gram_addr,
  input  logic                     gram_ack,
  input  logic                     gram_valid,
  input  logic [GRAM_W-1:0]        gram_rd_data,

  output logic [LANES-1:0]         tbl_rd_en,
  output logic [LANES-1:0]         tbl_rd_en_next,
  output logic [7:0]               tbl_rd_addr,
  input  logic [LANES*ENTRY_W-1:0] tbl_rd_data,

  output logic                     res_valid,
  input  logic                     res_ready,
  output logic [63:0]              res_word,

  output logic                     job_retire,
  output logic [2:0]               job_retire_bank
);

  // --------------------------------------------------------------------------
  // States
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    GRAM_REQUEST,
    GRAM_WAIT,
    PREPARE,
    FETCH,
    LOAD,
    SCORE,
    RESULT
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Candidate set
  // --------------------------------------------------------------------------
  logic [1:0]           set_carrier;
  logic [2:0]           set_bank;
  logic [5:0]           set_subband;
  logic                 set_last;
  logic [4*SCALE_W-1:0] set_scale;
  logic [2:0]           set_count;
  logic [LOG_W-1:0]     set_bound [3];
  logic [10:0]          set_place [4];
  logic                 set_accept;

  assign cand_ready = state == IDLE;
  assign set_accept = cand_valid && cand_ready;

  always_ff @(posedge clk) begin
    if (set_accept) begin
      set_carrier <= cand_carrier;
      set_bank <= cand_bank;
      set_subband <= cand_subband;
      set_last <= cand_last;
      set_scale <= cand_scale;
      set_count <= cand_count;
      for (int n = 1; n < 4; n++) begin
        set_bound[n-1] <= cand_keys[n*KEY_W+11 +: LOG_W];
      end
      for (int n = 0; n < 4; n++) begin
        set_place[n] <= cand_keys[n*KEY_W +: 11];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gram read
  // --------------------------------------------------------------------------
  logic gram_capture;

  assign gram_req = state == GRAM_REQUEST;
  assign gram_bank = set_bank;
  assign gram_addr = set_subband;
  assign gram_capture = gram_valid && (state == GRAM_REQUEST || state == GRAM_WAIT);

  // --------------------------------------------------------------------------
  // Exact score
  // --------------------------------------------------------------------------
  logic [1:0]  position;
  logic [1:0]  entry_rank;
  logic [15:0] entry_precoder;
  logic [19:0] entry_columns;
  logic        prepared;
  logic        score_start;
  logic        score_done;
  logic [15:0] score;

  always_ff @(posedge clk) begin
    if (rst) begin
      score_start <= 1'b0;
    end else begin
      score_start <= state == LOAD;
    end
  end

  cbs_scorer_core u_core (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .gram_load   (gram_capture),
    .gram_data   (gram_rd_data),
    .prepared    (prepared),
    .score_start (score_start),
    .rank_index  (entry_rank),
    .columns     (entry_columns),
    .scale       (set_scale[SCALE_W*entry_rank +: SCALE_W]),
    .score_done  (score_done),
    .score       (score)
  );

  // --------------------------------------------------------------------------
  // Prune decision
  // --------------------------------------------------------------------------
  // The cycle that sees score_done compares the best score with the next
  // bound and registers the outcome, so the next cycle either reads the
  // next candidate's entry or presents the result.
  logic [15:0] best_score;
  logic [1:0]  best_position;
  logic [1:0]  best_rank;
  logic [15:0] best_precoder;
  logic [2:0]  runs;
  logic        better;
  logic [15:0] best_next;
  logic [2:0]  following;
  logic [15:0] next_bound;
  logic        proceed;

  assign better = position == 2'd0 || score > best_score;
  assign best_next = better ? score : best_score;
  assign following = 3'(position) + 3'd1;
  assign proceed = following < set_count && next_bound >= best_next;

  // The first candidate's bound is never compared, so it is not held.
  always_comb begin
    case (following[1:0])
      2'd1:    next_bound = set_bound[0];
      2'd2:    next_bound = set_bound[1];
      default: next_bound = set_bound[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (score_done && better) begin
      best_score <= score;
      best_position <= position;
      best_rank <= entry_rank;
      best_precoder <= entry_precoder;
    end
    if (score_done) begin
      runs <= following;
    end
  end

  // --------------------------------------------------------------------------
  // Table read
  // --------------------------------------------------------------------------
  // The read goes out from registers, loaded in the cycle that decides to
  // fetch, because it enters the lanes' table port arbitration.
  logic        fetch_next;
  logic [1:0]  fetch_position;
  logic [2:0]  position_lane;
  logic [7:0]  position_index;
  logic [2:0]  read_lane;
  logic [37:0] read_word;

  assign fetch_next = (state == PREPARE && prepared) || (state == SCORE && score_done && proceed);
  assign fetch_position = state == SCORE ? following[1:0] : 2'd0;
  assign position_lane = set_place[fetch_position][10:8];
  assign position_index = set_place[fetch_position][7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_rd_en <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        tbl_rd_en[lane] <= fetch_next && position_lane == 3'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_next) begin
      tbl_rd_addr <= position_index;
      read_lane <= position_lane;
    end
  end

  // Next cycle's table read, for the table clock gates. The bound compare
  // of the prune decision is left out, so that its one-cycle path gains no
  // load and no wire to the lanes. A pruned set adds one enabled cycle.
  if (MACRO_GATES) begin : gen_read_next
    logic read_due;

    assign read_due = (state == PREPARE && prepared) || (state == SCORE && score_done && following < set_count);

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      assign tbl_rd_en_next[lane] = read_due && position_lane == 3'(lane);
    end
  end else begin : gen_read_none
    assign tbl_rd_en_next = '0;
  end

  always_comb begin
    read_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_lane == 3'(lane)) begin
        read_word = tbl_rd_data[lane*ENTRY_W +: 38];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      entry_rank <= read_word[1:0];
      entry_precoder <= read_word[17:2];
      entry_columns <= read_word[37:18];
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      position <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (cand_valid) begin
            state <= GRAM_REQUEST;
            position <= '0;
          end
        end
        GRAM_REQUEST: begin
          if (gram_capture) begin
            state <= PREPARE;
          end else if (gram_ack) begin
            state <= GRAM_WAIT;
          end
        end
        GRAM_WAIT: begin
          if (gram_capture) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          if (prepared) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          state <= LOAD;
        end
        LOAD: begin
          state <= SCORE;
        end
        SCORE: begin
          if (score_done && proceed) begin
            state <= FETCH;
            position <= following[1:0];
          end else if (score_done) begin
            state <= RESULT;
          end
        end
        default: begin
          if (res_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Result word
  // --------------------------------------------------------------------------
  logic [6:0] sequence_count;

  assign res_valid = state == RESULT;
  assign res_word = {1'b0, set_carrier, set_subband, best_rank, best_precoder, best_score,
                     runs, set_place[best_position], sequence_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_count <= '0;
      job_retire <= 1'b0;
      job_retire_bank <= '0;
    end else begin
      job_retire <= res_valid && res_ready && set_last;
      job_retire_bank <= set_bank;
      if (res_valid && res_ready) begin
        sequence_count <= sequence_count + 7'd1;
      end
    end
  end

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

  // The cycle after score_done either reads the next entry or presents the
  // result, never both, and reads exactly when the decision said so.
  prune_decision_one_cycle: assert property (
    @(posedge clk) disable iff (rst || !checks_armed)
    !$past(score_done) || ((|tbl_rd_en) != res_valid && (|tbl_rd_en) == $past(proceed))
  );

  table_read_one_hot: assert property (
    @(posedge clk) disable iff (rst || !checks_armed)
    (tbl_rd_en & (tbl_rd_en - 1'b1)) == '0
  );
`endif

endmodule
