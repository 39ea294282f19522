// ============================================================================
// cbs_top.sv : Ubeda-CBS codebook search engine, top level
// ============================================================================
module cbs_top
  import cbs_pkg::*;
#(
  parameter int LANES       = 3,
  parameter bit MACRO_GATES = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic [127:0]           in_data,
  output logic                   in_ready,

  output logic                   rpt_valid,
  output logic [63:0]            rpt_data,
  input  logic                   rpt_ready,

  output logic [15:0]            mon_data,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Reset synchronizer
  // --------------------------------------------------------------------------
  logic rst_sync_n;
  logic rst;

  cbs_sync u_reset_sync (
    .clk   (clk),
    .rst   (1'b0),
    .d     (rst_n),
    .q     (rst_sync_n)
  );

  assign rst = ~rst_sync_n;

  // --------------------------------------------------------------------------
  // Ingress outputs
  // --------------------------------------------------------------------------
  logic                              gram_wr_en;
  logic [2:0]                        gram_wr_bank;
  logic [5:0]                        gram_wr_addr;
  logic [GRAM_W-1:0]                 gram_wr_data;

  logic                              job_valid;
  logic                              job_ready;
  logic [1:0]                        job_carrier;
  logic [2:0]                        job_bank;
  logic [6:0]                        job_count;
  logic [4*SCALE_W-1:0]              job_scale;

  logic [LANES-1:0]                  tbl_wr_en;
  logic [7:0]                        tbl_wr_addr;
  logic [ENTRY_W-1:0]                tbl_wr_data;
  logic [LANES-1:0]                  tbl_flush;
  logic [LANES*9-1:0]                tbl_active;

  logic                              mon_cfg_valid;
  logic                              mon_cfg_enable;
  logic [7:0]                        mon_cfg_trim;

  logic                              err_valid;
  logic                              err_ready;
  logic [63:0]                       err_word;

  // --------------------------------------------------------------------------
  // Gram store outputs
  // --------------------------------------------------------------------------
  logic [GRAM_W-1:0]                 gram_rd_data;
  logic                              sb_load;
  logic [4*SCALE_W-1:0]              sb_scale;
  logic [LANES-1:0]                  lane_next_free;

  logic                              sbi_valid;
  logic                              sbi_ready;
  logic [1:0]                        sbi_carrier;
  logic [2:0]                        sbi_bank;
  logic [5:0]                        sbi_subband;
  logic                              sbi_last;
  logic [4*SCALE_W-1:0]              sbi_scale;

  logic                              sc_gram_req;
  logic [2:0]                        sc_gram_bank;
  logic [5:0]                        sc_gram_addr;
  logic                              sc_gram_ack;
  logic                              sc_gram_valid;

  // --------------------------------------------------------------------------
  // Lane and sorter nets
  // --------------------------------------------------------------------------
  logic [LANES*9-1:0]                surv_wr_ptr;
  logic [LANES*9-1:0]                surv_rd_ptr;
  logic [LANES-1:0]                  surv_rd_en;
  logic [LANES-1:0]                  surv_rd_grant;
  logic [LANES*SURV_W-1:0]           surv_rd_data;

  logic                              thr_valid;
  logic [KEY_W-1:0]                  thr_key;
  logic [SEQ_W-1:0]                  thr_seq;

  logic [LANES-1:0]                  sc_tbl_rd_en;
  logic [7:0]                        sc_tbl_rd_addr;
  logic [LANES*ENTRY_W-1:0]          sc_tbl_rd_data;

  logic                              cand_valid;
  logic                              cand_ready;
  logic [1:0]                        cand_carrier;
  logic [2:0]                        cand_bank;
  logic [5:0]                        cand_subband;
  logic                              cand_last;
  logic [4*SCALE_W-1:0]              cand_scale;
  logic [2:0]                        cand_count;
  logic [4*KEY_W-1:0]                cand_keys;

  // --------------------------------------------------------------------------
  // Scorer and monitor nets
  // --------------------------------------------------------------------------
  logic                              res_valid;
  logic                              res_ready;
  logic [63:0]                       res_word;

  logic                              job_retire;
  logic [2:0]                        job_retire_bank;

  logic [11:0]                       mon_code;
  logic                              mon_strobe;
  logic                              mon_enable;
  logic [7:0]                        mon_trim;

  // --------------------------------------------------------------------------
  // Next cycle's macro requests, for the macro clock gates
  // --------------------------------------------------------------------------
  logic [LANES-1:0]                  tbl_wr_en_next;
  logic [LANES-1:0]                  sc_tbl_rd_en_next;
  logic [LANES-1:0]                  surv_rd_open_next;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------
  cbs_ingress #(
    .LANES            (LANES),
    .MACRO_GATES      (MACRO_GATES)
  ) u_ingress (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_data          (in_data),
    .in_ready         (in_ready),
    .gram_wr_en       (gram_wr_en),
    .gram_wr_bank     (gram_wr_bank),
    .gram_wr_addr     (gram_wr_addr),
    .gram_wr_data     (gram_wr_data),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_carrier      (job_carrier),
    .job_bank         (job_bank),
    .job_count        (job_count),
    .job_scale        (job_scale),
    .job_retire       (job_retire),
    .job_retire_bank  (job_retire_bank),
    .tbl_wr_en        (tbl_wr_en),
    .tbl_wr_en_next   (tbl_wr_en_next),
    .tbl_wr_addr      (tbl_wr_addr),
    .tbl_wr_data      (tbl_wr_data),
    .tbl_flush        (tbl_flush),
    .tbl_active       (tbl_active),
    .mon_cfg_valid    (mon_cfg_valid),
    .mon_cfg_enable   (mon_cfg_enable),
    .mon_cfg_trim     (mon_cfg_trim),
    .err_valid        (err_valid),
    .err_ready        (err_ready),
    .err_word         (err_word)
  );

  cbs_gram_store #(
    .LANES            (LANES),
    .MACRO_GATES      (MACRO_GATES)
  ) u_gram_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .gram_wr_en       (gram_wr_en),
    .gram_wr_bank     (gram_wr_bank),
    .gram_wr_addr     (gram_wr_addr),
    .gram_wr_data     (gram_wr_data),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_carrier      (job_carrier),
    .job_bank         (job_bank),
    .job_count        (job_count),
    .job_scale        (job_scale),
    .gram_rd_data     (gram_rd_data),
    .sb_load          (sb_load),
    .sb_scale         (sb_scale),
    .lane_next_free   (lane_next_free),
    .sbi_valid        (sbi_valid),
    .sbi_ready        (sbi_ready),
    .sbi_carrier      (sbi_carrier),
    .sbi_bank         (sbi_bank),
    .sbi_subband      (sbi_subband),
    .sbi_last         (sbi_last),
    .sbi_scale        (sbi_scale),
    .sc_gram_req      (sc_gram_req),
    .sc_gram_bank     (sc_gram_bank),
    .sc_gram_addr     (sc_gram_addr),
    .sc_gram_ack      (sc_gram_ack),
    .sc_gram_valid    (sc_gram_valid)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    cbs_lane #(
      .LANE_ID          (lane),
      .MACRO_GATES      (MACRO_GATES)
    ) u_lane (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .gram_rd_data     (gram_rd_data),
      .sb_load          (sb_load),
      .sb_scale         (sb_scale),
      .next_free        (lane_next_free[lane]),
      .active           (tbl_active[lane*9 +: 9]),
      .tbl_wr_en        (tbl_wr_en[lane]),
      .tbl_wr_en_next   (tbl_wr_en_next[lane]),
      .tbl_wr_addr      (tbl_wr_addr),
      .tbl_wr_data      (tbl_wr_data),
      .tbl_flush        (tbl_flush[lane]),
      .sc_tbl_rd_en     (sc_tbl_rd_en[lane]),
      .sc_tbl_rd_en_next (sc_tbl_rd_en_next[lane]),
      .sc_tbl_rd_addr   (sc_tbl_rd_addr),
      .sc_tbl_rd_data   (sc_tbl_rd_data[lane*ENTRY_W +: ENTRY_W]),
      .surv_wr_ptr      (surv_wr_ptr[lane*9 +: 9]),
      .surv_rd_ptr      (surv_rd_ptr[lane*9 +: 9]),
      .surv_rd_en       (surv_rd_en[lane]),
      .surv_rd_open_next (surv_rd_open_next[lane]),
      .surv_rd_grant    (surv_rd_grant[lane]),
      .surv_rd_data     (surv_rd_data[lane*SURV_W +: SURV_W]),
      .thr_valid        (thr_valid),
      .thr_key          (thr_key),
      .thr_seq          (thr_seq)
    );
  end

  cbs_sorter #(
    .LANES            (LANES),
    .MACRO_GATES      (MACRO_GATES)
  ) u_sorter (
    .clk              (clk),
    .rst              (rst),
    .sbi_valid        (sbi_valid),
    .sbi_ready        (sbi_ready),
    .sbi_carrier      (sbi_carrier),
    .sbi_bank         (sbi_bank),
    .sbi_subband      (sbi_subband),
    .sbi_last         (sbi_last),
    .sbi_scale        (sbi_scale),
    .surv_wr_ptr      (surv_wr_ptr),
    .surv_rd_ptr      (surv_rd_ptr),
    .surv_rd_en       (surv_rd_en),
    .surv_rd_open_next (surv_rd_open_next),
    .surv_rd_grant    (surv_rd_grant),
    .surv_rd_data     (surv_rd_data),
    .thr_valid        (thr_valid),
    .thr_key          (thr_key),
    .thr_seq          (thr_seq),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready),
    .cand_carrier     (cand_carrier),
    .cand_bank        (cand_bank),
    .cand_subband     (cand_subband),
    .cand_last        (cand_last),
    .cand_scale       (cand_scale),
    .cand_count       (cand_count),
    .cand_keys        (cand_keys)
  );

  cbs_scorer #(
    .LANES            (LANES),
    .MACRO_GATES      (MACRO_GATES)
  ) u_scorer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready),
    .cand_carrier     (cand_carrier),
    .cand_bank        (cand_bank),
    .cand_subband     (cand_subband),
    .cand_last        (cand_last),
    .cand_scale       (cand_scale),
    .cand_count       (cand_count),
    .cand_keys        (cand_keys),
    .gram_req         (sc_gram_req),
    .gram_bank        (sc_gram_bank),
    .gram_addr        (sc_gram_addr),
    .gram_ack         (sc_gram_ack),
    .gram_valid       (sc_gram_valid),
    .gram_rd_data     (gram_rd_data),
    .tbl_rd_en        (sc_tbl_rd_en),
    .tbl_rd_en_next   (sc_tbl_rd_en_next),
    .tbl_rd_addr      (sc_tbl_rd_addr),
    .tbl_rd_data      (sc_tbl_rd_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_word         (res_word),
    .job_retire       (job_retire),
    .job_retire_bank  (job_retire_bank)
  );

  cbs_report u_report (
    .clk              (clk),
    .rst              (rst),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_word         (res_word),
    .err_valid        (err_valid),
    .err_ready        (err_ready),
    .err_word         (err_word),
    .rpt_valid        (rpt_valid),
    .rpt_data         (rpt_data),
    .rpt_ready        (rpt_ready)
  );

  cbs_monitor_if u_monitor_if (
    .clk              (clk),
    .rst              (rst),
    .cfg_valid        (mon_cfg_valid),
    .cfg_enable       (mon_cfg_enable),
    .cfg_trim         (mon_cfg_trim),
    .mon_code         (mon_code),
    .mon_strobe       (mon_strobe),
    .mon_enable       (mon_enable),
    .mon_trim         (mon_trim),
    .mon_data         (mon_data)
  );

  margin_monitor u_margin_monitor (
    .enable           (mon_enable),
    .trim             (mon_trim),
    .code             (mon_code),
    .strobe           (mon_strobe)
  );

  // --------------------------------------------------------------------------
  // Scan chains
  // --------------------------------------------------------------------------
  // The chains are stitched in the layout. Until then the outputs are held
  // low and the inputs are unread.
  assign scan_out = '0;

endmodule
