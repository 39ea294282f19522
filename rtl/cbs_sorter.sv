// ============================================================================
// cbs_sorter.sv : survivor merge, running threshold and candidate sets
// ============================================================================
module cbs_sorter
  import cbs_pkg::*;
#(
  parameter int LANES       = 4,
  parameter bit MACRO_GATES = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    sbi_valid,
  output logic                    sbi_ready,
  input  logic [1:0]              sbi_carrier,
  input  logic [2:0]              sbi_bank,
  input  logic [5:0]              sbi_subband,
  input  logic                    sbi_last,
  input  logic [4*SCALE_W-1:0]    sbi_scale,

  input  logic [LANES*9-1:0]      surv_wr_ptr,
  output logic [LANES*9-1:0]      surv_rd_ptr,
  output logic [LANES-1:0]        surv_rd_en,
  output logic [LANES-1:0]        surv_rd_open_next,
  input  logic [LANES-1:0]        surv_rd_grant,
  input  logic [LANES*SURV_W-1:0] surv_rd_data,

  output logic                    thr_valid,
  output logic [KEY_W-1:0]        thr_key,
  output logic [SEQ_W-1:0]        thr_seq,

  output logic                    cand_valid,
  input  logic                    cand_ready,
  output logic [1:0]              cand_carrier,
  output logic [2:0]              cand_bank,
  output logic [5:0]              cand_subband,
  output logic                    cand_last,
  output logic [4*SCALE_W-1:0]    cand_scale,
  output logic [2:0]              cand_count,
  output logic [4*KEY_W-1:0]      cand_keys
);

  // --------------------------------------------------------------------------
  // Subband control
  // --------------------------------------------------------------------------
  // Like each lane's, the sequence number counts finished subbands.
  logic                          busy;
  logic                          handoff;
  logic                          complete;
  logic [SEQ_W-1:0]              seq;
  logic [LANES-1:0]              done;
  logic [3:0]                    best_valid;
  logic [3:0][KEY_W-1:0]         best_key;
  logic [3:0]                    sorted_valid;
  logic [3:0][KEY_W-1:0]         sorted_key;

  assign sbi_ready = ~busy;
  assign handoff   = cand_valid & cand_ready;
  assign complete  = busy & ~cand_valid & (&done) & ~(|sorted_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy       <= 1'b0;
      cand_valid <= 1'b0;
      seq        <= '0;
    end else begin
      if (sbi_valid && !busy) begin
        busy <= 1'b1;
      end else if (handoff) begin
        busy <= 1'b0;
      end

      if (complete) begin
        cand_valid <= 1'b1;
      end else if (handoff) begin
        cand_valid <= 1'b0;
      end

      if (handoff) begin
        seq <= seq + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sbi_valid && !busy) begin
      cand_carrier <= sbi_carrier;
      cand_bank    <= sbi_bank;
      cand_subband <= sbi_subband;
      cand_last    <= sbi_last;
      cand_scale   <= sbi_scale;
    end
  end

  // --------------------------------------------------------------------------
  // List readers
  // --------------------------------------------------------------------------
  logic [LANES-1:0]              item_valid;
  logic [LANES-1:0][KEY_W-1:0]   item_key;
  logic                          busy_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_read
    cbs_sorter_read #(
      .LANE_ID     (lane),
      .MACRO_GATES (MACRO_GATES)
    ) u_read (
      .clk               (clk),
      .rst               (rst),
      .busy              (busy),
      .busy_next         (busy_next),
      .clear             (handoff),
      .surv_wr_ptr       (surv_wr_ptr[lane*9 +: 9]),
      .surv_rd_ptr       (surv_rd_ptr[lane*9 +: 9]),
      .surv_rd_en        (surv_rd_en[lane]),
      .surv_rd_open_next (surv_rd_open_next[lane]),
      .surv_rd_grant     (surv_rd_grant[lane]),
      .surv_rd_data      (surv_rd_data[lane*SURV_W +: SURV_W]),
      .done              (done[lane]),
      .item_valid        (item_valid[lane]),
      .item_key          (item_key[lane])
    );
  end

  // Next cycle's busy flag, for the list clock gates
  if (MACRO_GATES) begin : gen_busy_next
    assign busy_next = (sbi_valid & ~busy) | (busy & ~handoff);
  end else begin : gen_busy_none
    assign busy_next = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Order and merge
  // --------------------------------------------------------------------------
  cbs_sorter_order #(
    .LANES (LANES)
  ) u_order (
    .clk          (clk),
    .rst          (rst),
    .item_valid   (item_valid),
    .item_key     (item_key),
    .sorted_valid (sorted_valid),
    .sorted_key   (sorted_key)
  );

  cbs_sorter_merge u_merge (
    .clk          (clk),
    .rst          (rst),
    .clear        (handoff),
    .sorted_valid (sorted_valid),
    .sorted_key   (sorted_key),
    .best_valid   (best_valid),
    .best_key     (best_key)
  );

  // --------------------------------------------------------------------------
  // Candidate set and threshold
  // --------------------------------------------------------------------------
  assign cand_keys = best_key;

  always_comb begin
    casez (best_valid)
      4'b1???: cand_count = 3'd4;
      4'b01??: cand_count = 3'd3;
      4'b001?: cand_count = 3'd2;
      4'b0001: cand_count = 3'd1;
      default: cand_count = 3'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      thr_valid <= 1'b0;
    end else begin
      thr_valid <= best_valid[3] & ~handoff;
    end
  end

  always_ff @(posedge clk) begin
    thr_key <= best_key[3];
    thr_seq <= seq;
  end

endmodule
