// ============================================================================
// mutant_score.sv : one score from an idle scorer core, or idle held
// ============================================================================
module cbs_score_frame (
  input  logic        clk,
  input  logic        rst,
  input  logic        score_start,
  input  logic        score_done,
  input  logic [1:0]  rank_index,
  input  logic [19:0] columns,
  input  logic [13:0] scale,
  input  logic        idle,
  input  logic        consumed
);

  logic [8:0]  cycle = '0;
  logic [1:0]  done_age = '0;
  logic [1:0]  held_rank;
  logic [19:0] held_columns;
  logic [13:0] held_scale;

  always_ff @(posedge clk) begin
    if (cycle != 9'd511) begin
      cycle <= cycle + 9'd1;
    end
    if ((score_done || done_age != 2'd0) && done_age != 2'd3) begin
      done_age <= done_age + 2'd1;
    end
    if (cycle == 9'd0) begin
      held_rank <= rank_index;
      held_columns <= columns;
      held_scale <= scale;
    end
  end

  // The first cycle is idle. Then either one score runs with its entry held
  // and must return to idle, or no score starts and idle must hold.
  always_comb begin
    if (cycle == 9'd0) begin
      assume (idle);
    end
`ifdef SCORE_RUN
    assume (!rst);
    assume (score_start == (cycle == 9'd0));
    if (cycle != 9'd0) begin
      assume (rank_index == held_rank);
      assume (columns == held_columns);
      assume (scale == held_scale);
    end
    if (done_age == 2'd3) begin
      assert (idle);
    end
    if (cycle >= 9'd200) begin
      assert (done_age == 2'd3);
    end
`else
    assume (!score_start);
    if (cycle != 9'd0 && !rst) begin
      assert (idle);
    end
    if (idle) begin
      assert (!consumed);
    end
`endif
  end

endmodule

// Idle: no score work in flight. Root products of a Gram load may still run.
bind cbs_scorer_core cbs_score_frame u_score_frame (
  .clk         (clk),
  .rst         (rst),
  .score_start (score_start),
  .score_done  (score_done),
  .rank_index  (rank_index),
  .columns     (columns),
  .scale       (scale),
  .idle        (!front_busy && !phase_busy && !convert_busy && !pivot_go && !normal_valid
                && !log_valid && !score_done && !u_reciprocal.busy && !reciprocal_done
                && !rotate_tag.valid && !sum_tag.valid
                && !(operand_tag.valid && operand_tag.kind != KIND_ROOT)
                && !(partial_tag.valid && partial_tag.kind != KIND_ROOT)
                && !(product_tag.valid && product_tag.kind != KIND_ROOT)),
  .consumed    (reinject || update_tag.valid)
);
