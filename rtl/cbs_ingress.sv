// ============================================================================
// cbs_ingress.sv : input stream decode, configuration and job queue
// ============================================================================
module cbs_ingress
  import cbs_pkg::*;
#(
  parameter int LANES       = 4,
  parameter bit MACRO_GATES = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [127:0]         in_data,
  output logic                 in_ready,

  output logic                 gram_wr_en,
  output logic [2:0]           gram_wr_bank,
  output logic [5:0]           gram_wr_addr,
  output logic [GRAM_W-1:0]    gram_wr_data,

  output logic                 job_valid,
  input  logic                 job_ready,
  output logic [1:0]           job_carrier,
  output logic [2:0]           job_bank,
  output logic [6:0]           job_count,
  output logic [4*SCALE_W-1:0] job_scale,
  input  logic                 job_retire,
  input  logic [2:0]           job_retire_bank,

  output logic [LANES-1:0]     tbl_wr_en,
  output logic [LANES-1:0]     tbl_wr_en_next,
  output logic [7:0]           tbl_wr_addr,
  output logic [ENTRY_W-1:0]   tbl_wr_data,
  output logic [LANES-1:0]     tbl_flush,
  output logic [LANES*9-1:0]   tbl_active,

  output logic                 mon_cfg_valid,
  output logic                 mon_cfg_enable,
  output logic [7:0]           mon_cfg_trim,

  output logic                 err_valid,
  input  logic                 err_ready,
  output logic [63:0]          err_word
);

  // --------------------------------------------------------------------------
  // Input skid
  // --------------------------------------------------------------------------
  logic         beat_valid;
  logic         beat_ready;
  logic         beat_first;
  logic         beat_last;
  logic [127:0] beat_data;

  cbs_skid #(
    .WIDTH     (130)
  ) u_input_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_first, in_last, in_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_first, beat_last, beat_data})
  );

  // --------------------------------------------------------------------------
  // Header fields
  // --------------------------------------------------------------------------
  logic [45:0] header_q;
  logic        header_last_q;

  logic [3:0]  header_type;
  logic [1:0]  carrier;
  logic [5:0]  gram_subband;
  logic [2:0]  table_lane;
  logic [7:0]  table_first;
  logic [7:0]  table_beats;
  logic [8:0]  table_active;
  logic [15:0] snr_field;
  logic [6:0]  commit_count;

  assign header_type  = header_q[3:0];
  assign carrier      = header_q[5:4];
  assign gram_subband = header_q[13:8];
  assign table_lane   = header_q[10:8];
  assign table_first  = header_q[23:16];
  assign table_beats  = header_q[31:24];
  assign table_active = header_q[40:32];
  assign snr_field    = header_q[31:16];
  assign commit_count = header_q[14:8];

  // --------------------------------------------------------------------------
  // Carrier and bank state
  // --------------------------------------------------------------------------
  logic [15:0] snr_q [4];
  logic [6:0]  gram_count_q [4];
  logic [3:0]  fill_select_q;
  logic [7:0]  bank_in_use_q;
  logic [3:0]  outstanding_q;
  logic [8:0]  active_q [LANES];

  logic [2:0]  fill_bank;
  logic        fill_busy;
  logic        gram_in_order;
  logic        table_field_bad;
  logic        tables_empty;
  logic [9:0]  table_end;

  assign fill_bank     = {carrier, fill_select_q[carrier]};
  assign fill_busy     = bank_in_use_q[fill_bank];
  assign gram_in_order = (gram_subband == 6'd0) | ({1'b0, gram_subband} == gram_count_q[carrier]);
  assign table_end     = {2'b00, table_first} + {1'b0, table_beats, 1'b0};

  assign table_field_bad = ({1'b0, table_lane} >= 4'(LANES))
                         | (table_beats > 8'd128)
                         | (table_end > 10'd256)
                         | (table_active > 9'd256);

  always_comb begin
    tables_empty = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      tables_empty = tables_empty & (active_q[lane] == 9'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Packet state machine
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    GRAM_LOW,
    GRAM_HIGH,
    TABLE_LOW,
    TABLE_HIGH,
    DROP
  } state_t;

  state_t     state_q;
  state_t     state_d;

  logic       err_valid_q;
  logic [3:0] err_code_q;
  logic [7:0] table_beats_left_q;
  logic [6:0] err_seq_q;
  logic       job_queue_ready;

  logic       raise_error;
  logic [3:0] error_code;
  logic       header_load;
  logic       gram_low_load;
  logic       gram_high_load;
  logic       gram_write;
  logic       table_start;
  logic       table_write_low;
  logic       table_write_high;
  logic       table_done;
  logic       table_flush_now;
  logic       snr_write;
  logic       monitor_write;
  logic       commit_seen;
  logic       commit_good;

  always_comb begin
    state_d          = state_q;
    beat_ready       = 1'b0;
    raise_error      = 1'b0;
    error_code       = ERR_TYPE;
    header_load      = 1'b0;
    gram_low_load    = 1'b0;
    gram_high_load   = 1'b0;
    gram_write       = 1'b0;
    table_start      = 1'b0;
    table_write_low  = 1'b0;
    table_write_high = 1'b0;
    table_done       = 1'b0;
    table_flush_now  = 1'b0;
    snr_write        = 1'b0;
    monitor_write    = 1'b0;
    commit_seen      = 1'b0;
    commit_good      = 1'b0;

    // A pending error word holds the header and stalls the decoder
    if (~err_valid_q) begin
      unique case (state_q)

        IDLE: begin
          beat_ready = 1'b1;
          if (beat_valid & beat_first) begin
            header_load = 1'b1;
            state_d     = DECODE;
          end
        end

        DECODE: begin
          unique case (header_type)
            PKT_GRAM: begin
              if (~gram_in_order) begin
                raise_error = 1'b1;
                error_code  = ERR_ORDER;
                state_d     = header_last_q ? IDLE : DROP;
              end else if (header_last_q) begin
                raise_error = 1'b1;
                error_code  = ERR_SHORT;
                state_d     = IDLE;
              end else if (~fill_busy) begin
                state_d = GRAM_LOW;
              end
            end

            PKT_TABLE: begin
              if (table_field_bad) begin
                raise_error = 1'b1;
                error_code  = ERR_FIELD;
                state_d     = header_last_q ? IDLE : DROP;
              end else if ((table_beats == 8'd0) & ~header_last_q) begin
                raise_error = 1'b1;
                error_code  = ERR_LONG;
                state_d     = DROP;
              end else if ((table_beats != 8'd0) & header_last_q) begin
                raise_error = 1'b1;
                error_code  = ERR_SHORT;
                state_d     = IDLE;
              end else if (outstanding_q == 4'd0) begin
                if (table_beats == 8'd0) begin
                  table_done = 1'b1;
                  state_d    = IDLE;
                end else begin
                  table_start = 1'b1;
                  state_d     = TABLE_LOW;
                end
              end
            end

            PKT_SNR,
            PKT_MONITOR,
            PKT_COMMIT: begin
              if (~header_last_q) begin
                raise_error = 1'b1;
                error_code  = ERR_LONG;
                commit_seen = (header_type == PKT_COMMIT);
                state_d     = DROP;
              end else if (header_type == PKT_SNR) begin
                snr_write = 1'b1;
                state_d   = IDLE;
              end else if (header_type == PKT_MONITOR) begin
                monitor_write = 1'b1;
                state_d       = IDLE;
              end else if ((commit_count == 7'd0) | (commit_count != gram_count_q[carrier])) begin
                raise_error = 1'b1;
                error_code  = ERR_COUNT;
                commit_seen = 1'b1;
                state_d     = IDLE;
              end else if (tables_empty) begin
                raise_error = 1'b1;
                error_code  = ERR_EMPTY;
                commit_seen = 1'b1;
                state_d     = IDLE;
              end else if (job_queue_ready) begin
                commit_seen = 1'b1;
                commit_good = 1'b1;
                state_d     = IDLE;
              end
            end

            default: begin
              raise_error = 1'b1;
              error_code  = ERR_TYPE;
              state_d     = header_last_q ? IDLE : DROP;
            end
          endcase
        end

        GRAM_LOW: begin
          beat_ready = ~beat_first;
          if (beat_valid & beat_first) begin
            raise_error = 1'b1;
            error_code  = ERR_CUT;
            state_d     = IDLE;
          end else if (beat_valid) begin
            gram_low_load = 1'b1;
            if (beat_last) begin
              raise_error = 1'b1;
              error_code  = ERR_SHORT;
              state_d     = IDLE;
            end else begin
              state_d = GRAM_HIGH;
            end
          end
        end

        GRAM_HIGH: begin
          beat_ready = ~beat_first;
          if (beat_valid & beat_first) begin
            raise_error = 1'b1;
            error_code  = ERR_CUT;
            state_d     = IDLE;
          end else if (beat_valid) begin
            if (beat_last) begin
              gram_high_load = 1'b1;
              gram_write     = 1'b1;
              state_d        = IDLE;
            end else begin
              raise_error = 1'b1;
              error_code  = ERR_LONG;
              state_d     = DROP;
            end
          end
        end

        // The low entry is written while the beat waits in the skid
        TABLE_LOW: begin
          if (beat_valid & beat_first) begin
            raise_error     = 1'b1;
            error_code      = ERR_CUT;
            table_flush_now = 1'b1;
            state_d         = IDLE;
          end else if (beat_valid) begin
            table_write_low = 1'b1;
            state_d         = TABLE_HIGH;
          end
        end

        TABLE_HIGH: begin
          beat_ready       = 1'b1;
          table_write_high = 1'b1;
          if (beat_last & (table_beats_left_q == 8'd1)) begin
            table_done = 1'b1;
            state_d    = IDLE;
          end else if (beat_last) begin
            raise_error     = 1'b1;
            error_code      = ERR_SHORT;
            table_flush_now = 1'b1;
            state_d         = IDLE;
          end else if (table_beats_left_q == 8'd1) begin
            raise_error     = 1'b1;
            error_code      = ERR_LONG;
            table_flush_now = 1'b1;
            state_d         = DROP;
          end else begin
            state_d = TABLE_LOW;
          end
        end

        DROP: begin
          beat_ready = ~beat_first;
          if (beat_valid & (beat_first | beat_last)) begin
            state_d = IDLE;
          end
        end

        default: begin
          state_d = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  always_ff @(posedge clk) begin
    if (header_load) begin
      header_q      <= beat_data[45:0];
      header_last_q <= beat_last;
    end
  end

  // --------------------------------------------------------------------------
  // Error words
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid_q <= 1'b0;
      err_code_q  <= '0;
      err_seq_q   <= '0;
    end else if (err_valid_q) begin
      if (err_ready) begin
        err_valid_q <= 1'b0;
        err_seq_q   <= err_seq_q + 1'b1;
      end
    end else if (raise_error) begin
      err_valid_q <= 1'b1;
      err_code_q  <= error_code;
    end
  end

  assign err_valid = err_valid_q;
  assign err_word  = {1'b1, carrier, err_code_q, header_type, err_seq_q, header_q};

  // --------------------------------------------------------------------------
  // Carrier registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) begin
        snr_q[c]        <= '0;
        gram_count_q[c] <= '0;
      end
      fill_select_q <= '0;
    end else begin
      if (snr_write) begin
        snr_q[carrier] <= snr_field;
      end
      if (gram_write) begin
        gram_count_q[carrier] <= {1'b0, gram_subband} + 7'd1;
      end
      if (commit_seen) begin
        gram_count_q[carrier] <= '0;
      end
      if (commit_good) begin
        fill_select_q[carrier] <= ~fill_select_q[carrier];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank use and outstanding jobs
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_in_use_q <= '0;
      outstanding_q <= '0;
    end else begin
      if (job_retire) begin
        bank_in_use_q[job_retire_bank] <= 1'b0;
      end
      if (commit_good) begin
        bank_in_use_q[fill_bank] <= 1'b1;
      end
      if (commit_good & ~job_retire) begin
        outstanding_q <= outstanding_q + 1'b1;
      end else if (job_retire & ~commit_good) begin
        outstanding_q <= outstanding_q - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gram assembly and write
  // --------------------------------------------------------------------------
  // The assembly halves drive the bank write data directly. They are not
  // reloaded before the third cycle after a write, so the banks take the
  // word from them one cycle after gram_wr_en.
  logic [127:0] gram_low_q;
  logic [127:0] gram_high_q;
  logic         gram_low_clk;
  logic         gram_high_clk;
  logic         gram_wr_en_q;
  logic [2:0]   gram_wr_bank_q;
  logic [5:0]   gram_wr_addr_q;

  cbs_clock_gate u_gram_low_gate (
    .clk     (clk),
    .en      (gram_low_load),
    .test_en (scan_en),
    .gclk    (gram_low_clk)
  );

  cbs_clock_gate u_gram_high_gate (
    .clk     (clk),
    .en      (gram_high_load),
    .test_en (scan_en),
    .gclk    (gram_high_clk)
  );

  always_ff @(posedge gram_low_clk) begin
    gram_low_q <= beat_data;
  end

  always_ff @(posedge gram_high_clk) begin
    gram_high_q <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gram_wr_en_q <= 1'b0;
    end else begin
      gram_wr_en_q <= gram_write;
    end
  end

  always_ff @(posedge clk) begin
    if (gram_write) begin
      gram_wr_bank_q <= fill_bank;
      gram_wr_addr_q <= gram_subband;
    end
  end

  assign gram_wr_en   = gram_wr_en_q;
  assign gram_wr_bank = gram_wr_bank_q;
  assign gram_wr_addr = gram_wr_addr_q;
  assign gram_wr_data = {gram_high_q, gram_low_q};

  // --------------------------------------------------------------------------
  // Table writes
  // --------------------------------------------------------------------------
  logic [7:0]         table_addr_q;
  logic [LANES-1:0]   tbl_wr_en_q;
  logic [7:0]         tbl_wr_addr_q;
  logic [ENTRY_W-1:0] tbl_wr_data_q;
  logic [LANES-1:0]   tbl_flush_q;
  logic [LANES-1:0]   lane_select;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_select
    assign lane_select[lane] = (table_lane == 3'(lane));
  end

  always_ff @(posedge clk) begin
    if (table_start) begin
      table_addr_q       <= table_first;
      table_beats_left_q <= table_beats;
    end else begin
      if (table_write_low | table_write_high) begin
        table_addr_q <= table_addr_q + 1'b1;
      end
      if (table_write_high) begin
        table_beats_left_q <= table_beats_left_q - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_write_low) begin
      tbl_wr_addr_q <= table_addr_q;
      tbl_wr_data_q <= beat_data[63:0];
    end else if (table_write_high) begin
      tbl_wr_addr_q <= table_addr_q;
      tbl_wr_data_q <= beat_data[127:64];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_wr_en_q <= '0;
      tbl_flush_q <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        active_q[lane] <= '0;
      end
    end else begin
      tbl_wr_en_q <= (table_write_low | table_write_high) ? lane_select : '0;
      tbl_flush_q <= (table_done | table_flush_now) ? lane_select : '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (table_done & lane_select[lane]) begin
          active_q[lane] <= table_active;
        end
      end
    end
  end

  assign tbl_wr_en   = tbl_wr_en_q;
  assign tbl_wr_addr = tbl_wr_addr_q;
  assign tbl_wr_data = tbl_wr_data_q;
  assign tbl_flush   = tbl_flush_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_active
    assign tbl_active[lane*9 +: 9] = active_q[lane];
  end

  // Next cycle's table write, for the table clock gates
  if (MACRO_GATES) begin : gen_write_next
    assign tbl_wr_en_next = (table_write_low | table_write_high) ? lane_select : '0;
  end else begin : gen_write_none
    assign tbl_wr_en_next = '0;
  end

  // --------------------------------------------------------------------------
  // Monitor control
  // --------------------------------------------------------------------------
  logic mon_cfg_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      mon_cfg_valid_q <= 1'b0;
    end else begin
      mon_cfg_valid_q <= monitor_write;
    end
  end

  assign mon_cfg_valid  = mon_cfg_valid_q;
  assign mon_cfg_enable = header_q[8];
  assign mon_cfg_trim   = header_q[23:16];

  // --------------------------------------------------------------------------
  // Job queue
  // --------------------------------------------------------------------------
  logic        queue_valid;
  logic        queue_pop;
  logic [27:0] queue_data;

  cbs_fifo #(
    .WIDTH     (28),
    .DEPTH     (8)
  ) u_job_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (commit_good),
    .in_ready  (job_queue_ready),
    .in_data   ({carrier, fill_bank, commit_count, snr_q[carrier]}),
    .out_valid (queue_valid),
    .out_ready (queue_pop),
    .out_data  (queue_data)
  );

  // --------------------------------------------------------------------------
  // Rank scales
  // --------------------------------------------------------------------------
  // s_r = (snr * N_r) >> 16 with N = 16384, 8192, 5461, 4096. Ranks 1, 2
  // and 4 are shifts. Rank 3 uses 5461 = 85 + 21 * 256 over two cycles.
  typedef enum logic [1:0] {
    SCALE_EMPTY,
    SCALE_PARTIAL,
    SCALE_SUM,
    SCALE_READY
  } scale_state_t;

  scale_state_t scale_state_q;
  logic [1:0]   job_carrier_q;
  logic [2:0]   job_bank_q;
  logic [6:0]   job_count_q;
  logic [15:0]  job_snr_q;
  logic [22:0]  partial_low_q;
  logic [20:0]  partial_high_q;
  logic [28:0]  rank3_product;
  logic [12:0]  rank3_scale_q;

  assign queue_pop     = queue_valid & (scale_state_q == SCALE_EMPTY);
  assign rank3_product = {6'd0, partial_low_q} + {partial_high_q, 8'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_state_q <= SCALE_EMPTY;
    end else begin
      unique case (scale_state_q)
        SCALE_EMPTY: begin
          if (queue_valid) begin
            scale_state_q <= SCALE_PARTIAL;
          end
        end
        SCALE_PARTIAL: begin
          scale_state_q <= SCALE_SUM;
        end
        SCALE_SUM: begin
          scale_state_q <= SCALE_READY;
        end
        SCALE_READY: begin
          if (job_ready) begin
            scale_state_q <= SCALE_EMPTY;
          end
        end
        default: begin
          scale_state_q <= SCALE_EMPTY;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {job_carrier_q, job_bank_q, job_count_q, job_snr_q} <= queue_data;
    end
    partial_low_q  <= ({7'd0, job_snr_q} + {5'd0, job_snr_q, 2'd0}) + ({3'd0, job_snr_q, 4'd0} + {1'd0, job_snr_q, 6'd0});
    partial_high_q <= {5'd0, job_snr_q} + {3'd0, job_snr_q, 2'd0} + {1'd0, job_snr_q, 4'd0};
    if (scale_state_q == SCALE_SUM) begin
      rank3_scale_q <= 13'(rank3_product >> 16);
    end
  end

  assign job_valid   = (scale_state_q == SCALE_READY);
  assign job_carrier = job_carrier_q;
  assign job_bank    = job_bank_q;
  assign job_count   = job_count_q;
  assign job_scale   = {2'd0, job_snr_q[15:4], 1'd0, rank3_scale_q, 1'd0, job_snr_q[15:3], job_snr_q[15:2]};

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

  a_commit_bank_free : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    commit_good |-> ~fill_busy);

  a_gram_bank_free : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    gram_write |-> ~fill_busy);

  a_retire_in_use : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    job_retire |-> bank_in_use_q[job_retire_bank] & (outstanding_q != 4'd0));

  a_table_drained : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    (|tbl_wr_en_q) |-> (outstanding_q == 4'd0));

  a_outstanding_range : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    outstanding_q <= 4'd8);
`endif

endmodule
