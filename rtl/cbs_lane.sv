// ============================================================================
// cbs_lane.sv : screening lane, one Hadamard column bound per cycle
// ============================================================================
module cbs_lane
  import cbs_pkg::*;
#(
  parameter int LANE_ID     = 0,
  parameter bit MACRO_GATES = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [GRAM_W-1:0]    gram_rd_data,
  input  logic                 sb_load,
  input  logic [4*SCALE_W-1:0] sb_scale,
  output logic                 next_free,

  input  logic [8:0]           active,
  input  logic                 tbl_wr_en,
  input  logic                 tbl_wr_en_next,
  input  logic [7:0]           tbl_wr_addr,
  input  logic [ENTRY_W-1:0]   tbl_wr_data,
  input  logic                 tbl_flush,

  input  logic                 sc_tbl_rd_en,
  input  logic                 sc_tbl_rd_en_next,
  input  logic [7:0]           sc_tbl_rd_addr,
  output logic [ENTRY_W-1:0]   sc_tbl_rd_data,

  output logic [8:0]           surv_wr_ptr,
  input  logic [8:0]           surv_rd_ptr,
  input  logic                 surv_rd_en,
  input  logic                 surv_rd_open_next,
  output logic                 surv_rd_grant,
  output logic [SURV_W-1:0]    surv_rd_data,

  input  logic                 thr_valid,
  input  logic [KEY_W-1:0]     thr_key,
  input  logic [SEQ_W-1:0]     thr_seq
);

  // --------------------------------------------------------------------------
  // Active entry count
  // --------------------------------------------------------------------------
  logic [7:0] last_index;
  logic       table_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_index  <= '0;
      table_empty <= 1'b1;
    end else begin
      last_index  <= 8'(active - 9'd1);
      table_empty <= (active == 9'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Hypothesis table and prefetch
  // --------------------------------------------------------------------------
  logic               table_ce;
  logic               table_we;
  logic [7:0]         table_addr;
  logic [ENTRY_W-1:0] table_wdata;
  logic [ENTRY_W-1:0] table_rdata;
  logic               head_valid;
  logic [21:0]        head_entry;
  logic               pop;
  logic               table_clock_en;
  logic               table_empty_next;
  logic [1:0]         rank_next;
  logic               pop_next;
  logic [1:0]         walk_valid;
  logic               walk_slot;
  logic               walk_go;
  logic               walk_done;
  logic [1:0]         walk_column;

  cbs_hyp_table #(
    .CLOCK_GATE (MACRO_GATES)
  ) u_table (
    .clk      (clk),
    .scan_en  (scan_en),
    .clock_en (table_clock_en),
    .ce       (table_ce),
    .we       (table_we),
    .addr     (table_addr),
    .wdata    (table_wdata),
    .rdata    (table_rdata)
  );

  assign sc_tbl_rd_data = table_rdata;

  cbs_lane_fetch #(
    .MACRO_GATES (MACRO_GATES)
  ) u_fetch (
    .clk               (clk),
    .rst               (rst),
    .tbl_wr_en         (tbl_wr_en),
    .tbl_wr_en_next    (tbl_wr_en_next),
    .tbl_wr_addr       (tbl_wr_addr),
    .tbl_wr_data       (tbl_wr_data),
    .tbl_flush         (tbl_flush),
    .sc_tbl_rd_en      (sc_tbl_rd_en),
    .sc_tbl_rd_en_next (sc_tbl_rd_en_next),
    .sc_tbl_rd_addr    (sc_tbl_rd_addr),
    .last_index        (last_index),
    .table_empty       (table_empty),
    .table_empty_next  (table_empty_next),
    .ram_ce            (table_ce),
    .ram_we            (table_we),
    .ram_addr          (table_addr),
    .ram_wdata         (table_wdata),
    .ram_rdata         (table_rdata),
    .ram_clock_en      (table_clock_en),
    .head_valid        (head_valid),
    .head_entry        (head_entry),
    .pop               (pop),
    .rank_next         (rank_next),
    .pop_next          (pop_next)
  );

  // --------------------------------------------------------------------------
  // Matrix slots and column issue
  // --------------------------------------------------------------------------
  logic [1:0]                       slot_load;
  logic [1:0][GRAM_W-1:0]           gram;
  logic [1:0][4*SCALE_W-1:0]        scale;
  logic                             list_ok;
  logic                             claim;
  logic                             col_valid;
  logic                             col_slot;
  logic [2:0]                       col_beam;
  logic [1:0]                       col_cophase;
  logic [1:0]                       col_rank_m1;
  logic                             col_first;
  logic                             col_last;
  logic                             col_end;
  logic                             col_marker;
  logic [7:0]                       col_index;

  cbs_lane_matrix u_matrix (
    .clk          (clk),
    .scan_en      (scan_en),
    .slot_load    (slot_load),
    .gram_rd_data (gram_rd_data),
    .sb_scale     (sb_scale),
    .gram         (gram),
    .scale        (scale)
  );

  cbs_lane_issue u_issue (
    .clk         (clk),
    .rst         (rst),
    .sb_load     (sb_load),
    .next_free   (next_free),
    .slot_load   (slot_load),
    .last_index  (last_index),
    .table_empty (table_empty),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .pop         (pop),
    .walk_valid  (walk_valid),
    .walk_slot   (walk_slot),
    .walk_go     (walk_go),
    .walk_done   (walk_done),
    .walk_column (walk_column),
    .list_ok     (list_ok),
    .claim       (claim),
    .col_valid   (col_valid),
    .col_slot    (col_slot),
    .col_beam    (col_beam),
    .col_cophase (col_cophase),
    .col_rank_m1 (col_rank_m1),
    .col_first   (col_first),
    .col_last    (col_last),
    .col_end     (col_end),
    .col_marker  (col_marker),
    .col_index   (col_index)
  );

  // --------------------------------------------------------------------------
  // Column bound pipeline
  // --------------------------------------------------------------------------
  // Tag bits: {marker, end, last, first, index[7:0]}.
  logic                 term_valid;
  logic [11:0]          term_tag;
  logic [Q_W-1:0]       term_q;
  logic [SCALE_W-1:0]   term_scale;
  logic                 snr_valid;
  logic [11:0]          snr_tag;
  logic [M_W-1:0]       snr_m;
  logic                 log_valid;
  logic [11:0]          log_tag;
  logic [3:0]           log_exponent;
  logic [9:0]           log_base;
  logic [5:0]           log_round;

  cbs_lane_column u_column (
    .clk         (clk),
    .rst         (rst),
    .gram        (gram),
    .scale       (scale),
    .col_valid   (col_valid),
    .col_slot    (col_slot),
    .col_beam    (col_beam),
    .col_cophase (col_cophase),
    .col_rank_m1 (col_rank_m1),
    .col_tag     ({col_marker, col_end, col_last, col_first, col_index}),
    .term_valid  (term_valid),
    .term_tag    (term_tag),
    .term_q      (term_q),
    .term_scale  (term_scale)
  );

  cbs_lane_snr u_snr (
    .clk        (clk),
    .rst        (rst),
    .term_valid (term_valid),
    .term_tag   (term_tag),
    .term_q     (term_q),
    .term_scale (term_scale),
    .snr_valid  (snr_valid),
    .snr_tag    (snr_tag),
    .snr_m      (snr_m)
  );

  cbs_lane_log2 u_log2 (
    .clk          (clk),
    .rst          (rst),
    .snr_valid    (snr_valid),
    .snr_tag      (snr_tag),
    .snr_m        (snr_m),
    .log_valid    (log_valid),
    .log_tag      (log_tag),
    .log_exponent (log_exponent),
    .log_base     (log_base),
    .log_round    (log_round)
  );

  // --------------------------------------------------------------------------
  // Decision and survivor list
  // --------------------------------------------------------------------------
  logic              write_valid;
  logic [SURV_W-1:0] write_word;
  logic              release_slot;
  logic              list_ce;
  logic              list_we;
  logic [7:0]        list_addr;
  logic [SURV_W-1:0] list_wdata;
  logic              list_clock_en;
  logic              list_ok_next;
  logic              write_valid_next;

  cbs_lane_rank #(
    .LANE_ID     (LANE_ID),
    .MACRO_GATES (MACRO_GATES)
  ) u_rank (
    .clk              (clk),
    .rst              (rst),
    .log_valid        (log_valid),
    .log_tag          (log_tag),
    .log_exponent     (log_exponent),
    .log_base         (log_base),
    .log_round        (log_round),
    .thr_valid        (thr_valid),
    .thr_key          (thr_key),
    .thr_seq          (thr_seq),
    .write_valid      (write_valid),
    .write_valid_next (write_valid_next),
    .write_word       (write_word),
    .release_slot     (release_slot)
  );

  cbs_lane_survivor #(
    .MACRO_GATES (MACRO_GATES)
  ) u_survivor (
    .clk               (clk),
    .rst               (rst),
    .write_valid       (write_valid),
    .write_valid_next  (write_valid_next),
    .write_word        (write_word),
    .claim             (claim),
    .release_slot      (release_slot),
    .list_ok           (list_ok),
    .list_ok_next      (list_ok_next),
    .surv_wr_ptr       (surv_wr_ptr),
    .surv_rd_ptr       (surv_rd_ptr),
    .surv_rd_en        (surv_rd_en),
    .surv_rd_open_next (surv_rd_open_next),
    .surv_rd_grant     (surv_rd_grant),
    .ram_ce            (list_ce),
    .ram_we            (list_we),
    .ram_addr          (list_addr),
    .ram_wdata         (list_wdata),
    .ram_clock_en      (list_clock_en)
  );

  cbs_surv_list #(
    .CLOCK_GATE (MACRO_GATES)
  ) u_list (
    .clk      (clk),
    .scan_en  (scan_en),
    .clock_en (list_clock_en),
    .ce       (list_ce),
    .we       (list_we),
    .addr     (list_addr),
    .wdata    (list_wdata),
    .rdata    (surv_rd_data)
  );

  // --------------------------------------------------------------------------
  // Next cycle's table state
  // --------------------------------------------------------------------------
  // The fetch asks only whether the issue unit pops next cycle when it has
  // no credit, and the head entry after this cycle's pop is then valid, with
  // its rank in rank_next. Slot state, column and list space follow the
  // issue unit's and the survivor unit's register updates.
  if (MACRO_GATES) begin : gen_table_next
    logic       last_column;
    logic       slot_next;
    logic       ready_next;
    logic [1:0] column_next;

    assign table_empty_next = (active == 9'd0);
    assign last_column      = (walk_column == head_entry[1:0]);
    assign slot_next        = walk_slot ^ walk_done;
    assign ready_next       = slot_load[slot_next] | walk_valid[slot_next];
    assign column_next      = (~walk_go | table_empty) ? walk_column
                            : last_column              ? 2'd0
                            :                            walk_column + 2'd1;
    assign pop_next         = ready_next & list_ok_next & (column_next == rank_next);
  end else begin : gen_table_none
    assign table_empty_next = 1'b1;
    assign pop_next         = 1'b0;
  end

endmodule
