// ============================================================================
// cbs_gram_store.sv : Gram banks, read port and subband sequencer
// ============================================================================
module cbs_gram_store
  import cbs_pkg::*;
#(
  parameter int LANES       = 4,
  parameter bit MACRO_GATES = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 gram_wr_en,
  input  logic [2:0]           gram_wr_bank,
  input  logic [5:0]           gram_wr_addr,
  input  logic [GRAM_W-1:0]    gram_wr_data,

  input  logic                 job_valid,
  output logic                 job_ready,
  input  logic [1:0]           job_carrier,
  input  logic [2:0]           job_bank,
  input  logic [6:0]           job_count,
  input  logic [4*SCALE_W-1:0] job_scale,

  output logic [GRAM_W-1:0]    gram_rd_data,
  output logic                 sb_load,
  output logic [4*SCALE_W-1:0] sb_scale,
  input  logic [LANES-1:0]     lane_next_free,

  output logic                 sbi_valid,
  input  logic                 sbi_ready,
  output logic [1:0]           sbi_carrier,
  output logic [2:0]           sbi_bank,
  output logic [5:0]           sbi_subband,
  output logic                 sbi_last,
  output logic [4*SCALE_W-1:0] sbi_scale,

  input  logic                 sc_gram_req,
  input  logic [2:0]           sc_gram_bank,
  input  logic [5:0]           sc_gram_addr,
  output logic                 sc_gram_ack,
  output logic                 sc_gram_valid
);

  localparam int INFO_W = 2 + 3 + 6 + 1 + 4 * SCALE_W;

  // --------------------------------------------------------------------------
  // Current job
  // --------------------------------------------------------------------------
  logic                 job_active_q;
  logic [1:0]           job_carrier_q;
  logic [2:0]           job_bank_q;
  logic [5:0]           job_last_subband_q;
  logic [4*SCALE_W-1:0] job_scale_q;
  logic [5:0]           subband_q;
  logic                 subband_last;
  logic                 sb_load_q;

  assign job_ready    = ~job_active_q;
  assign subband_last = (subband_q == job_last_subband_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_active_q <= 1'b0;
      subband_q    <= '0;
    end else if (job_valid & ~job_active_q) begin
      job_active_q <= 1'b1;
      subband_q    <= '0;
    end else if (sb_load_q) begin
      job_active_q <= ~subband_last;
      subband_q    <= subband_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid & ~job_active_q) begin
      job_carrier_q      <= job_carrier;
      job_bank_q         <= job_bank;
      job_last_subband_q <= 6'(job_count - 7'd1);
      job_scale_q        <= job_scale;
    end
  end

  // --------------------------------------------------------------------------
  // Subband information queue
  // --------------------------------------------------------------------------
  logic              info_ready;
  logic [INFO_W-1:0] info_out;

  cbs_fifo #(
    .WIDTH     (INFO_W),
    .DEPTH     (4)
  ) u_subband_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (sb_load_q),
    .in_ready  (info_ready),
    .in_data   ({job_carrier_q, job_bank_q, subband_q, subband_last, job_scale_q}),
    .out_valid (sbi_valid),
    .out_ready (sbi_ready),
    .out_data  (info_out)
  );

  assign {sbi_carrier, sbi_bank, sbi_subband, sbi_last, sbi_scale} = info_out;

  // --------------------------------------------------------------------------
  // Read arbitration
  // --------------------------------------------------------------------------
  // One lane read is in flight at a time. The lanes' free flags and the
  // queue room seen at the request stay true until its load, because only
  // that load can clear them.
  logic       fetch_valid_q;
  logic       fetch_lane_q;
  logic [2:0] fetch_bank_q;
  logic       data_valid_q;
  logic       data_lane_q;
  logic [2:0] data_bank_q;
  logic       sc_gram_valid_q;
  logic       prefer_scorer_q;

  logic       lane_busy;
  logic       lane_request;
  logic       grant_lane;
  logic       grant_scorer;
  logic       read_issue;
  logic [2:0] read_bank;
  logic [5:0] read_addr;

  assign lane_busy    = (fetch_valid_q & fetch_lane_q) | (data_valid_q & data_lane_q) | sb_load_q;
  assign lane_request = job_active_q & (&lane_next_free) & info_ready & ~lane_busy;
  assign grant_lane   = lane_request & (~sc_gram_req | ~prefer_scorer_q);
  assign grant_scorer = sc_gram_req & (~lane_request | prefer_scorer_q);
  assign read_issue   = grant_lane | grant_scorer;
  assign read_bank    = grant_lane ? job_bank_q : sc_gram_bank;
  assign read_addr    = grant_lane ? subband_q : sc_gram_addr;
  assign sc_gram_ack  = grant_scorer;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_scorer_q <= 1'b0;
    end else if (read_issue) begin
      prefer_scorer_q <= grant_lane;
    end
  end

  // --------------------------------------------------------------------------
  // Bank inputs
  // --------------------------------------------------------------------------
  // Every macro input comes straight from its own register. The fill bank
  // that the write targets is never the bank of a queued or running job.
  logic [7:0]        bank_ce_q;
  logic [7:0]        bank_we_q;
  logic [5:0]        bank_addr_q [8];
  logic [GRAM_W-1:0] bank_read_data [8];

  for (genvar i = 0; i < 8; i++) begin : gen_bank
    logic write_hit;
    logic read_hit;

    assign write_hit = gram_wr_en & (gram_wr_bank == 3'(i));
    assign read_hit  = read_issue & (read_bank == 3'(i));

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ce_q[i] <= 1'b0;
        bank_we_q[i] <= 1'b0;
      end else begin
        bank_ce_q[i] <= write_hit | read_hit;
        bank_we_q[i] <= write_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit) begin
        bank_addr_q[i] <= gram_wr_addr;
      end else begin
        bank_addr_q[i] <= read_addr;
      end
    end

    // The bank's ce is a register, so it also serves as the clock enable.
    cbs_gram_bank #(
      .CLOCK_GATE (MACRO_GATES)
    ) u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .clock_en   (bank_ce_q[i]),
      .ce         (bank_ce_q[i]),
      .we         (bank_we_q[i]),
      .addr       (bank_addr_q[i]),
      .write_data (gram_wr_data),
      .read_data  (bank_read_data[i])
    );
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid_q   <= 1'b0;
      data_valid_q    <= 1'b0;
      sb_load_q       <= 1'b0;
      sc_gram_valid_q <= 1'b0;
    end else begin
      fetch_valid_q   <= read_issue;
      data_valid_q    <= fetch_valid_q;
      sb_load_q       <= data_valid_q & data_lane_q;
      sc_gram_valid_q <= data_valid_q & ~data_lane_q;
    end
  end

  always_ff @(posedge clk) begin
    fetch_lane_q <= grant_lane;
    fetch_bank_q <= read_bank;
    data_lane_q  <= fetch_lane_q;
    data_bank_q  <= fetch_bank_q;
  end

  // --------------------------------------------------------------------------
  // Bank mux and read register
  // --------------------------------------------------------------------------
  logic [GRAM_W-1:0] channel_data [4];
  logic [GRAM_W-1:0] read_mux;
  logic [GRAM_W-1:0] read_data_q;
  logic              read_clk;

  for (genvar c = 0; c < 4; c++) begin : gen_channel
    assign channel_data[c] = data_bank_q[0] ? bank_read_data[2*c+1] : bank_read_data[2*c];
  end

  assign read_mux = channel_data[data_bank_q[2:1]];

  cbs_clock_gate u_read_gate (
    .clk     (clk),
    .en      (data_valid_q),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= read_mux;
  end

  assign gram_rd_data  = read_data_q;
  assign sb_load       = sb_load_q;
  assign sb_scale      = job_scale_q;
  assign sc_gram_valid = sc_gram_valid_q;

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

  a_write_read_apart : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    ~(gram_wr_en & read_issue & (gram_wr_bank == read_bank)));

  a_write_data_held : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    gram_wr_en |=> $stable(gram_wr_data));

  a_scorer_request_held : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    sc_gram_req & ~sc_gram_ack |=> sc_gram_req & $stable(sc_gram_bank) & $stable(sc_gram_addr));

  a_info_room : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    sb_load_q |-> info_ready);

  a_job_count : assert property (@(posedge clk) disable iff (rst || !checks_armed)
    job_valid & job_ready |-> (job_count != 7'd0) & (job_count <= 7'd64));
`endif

endmodule
