// ============================================================================
// cbs_lane_survivor.sv : survivor list pointers, space and port
// ============================================================================
module cbs_lane_survivor
  import cbs_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              write_valid,
  input  logic [SURV_W-1:0] write_word,
  input  logic              claim,
  input  logic              release_slot,
  output logic              list_ok,

  output logic [8:0]        surv_wr_ptr,
  input  logic [8:0]        surv_rd_ptr,
  input  logic              surv_rd_en,
  output logic              surv_rd_grant,

  output logic              ram_ce,
  output logic              ram_we,
  output logic [7:0]        ram_addr,
  output logic [SURV_W-1:0] ram_wdata
);

  // --------------------------------------------------------------------------
  // List space
  // --------------------------------------------------------------------------
  // A decision in flight holds one word of space from issue until it is
  // written or dropped, and a write never meets a full list. The registered
  // read pointer can only understate the free space.
  logic [8:0] claimed;
  logic [8:0] read_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      claimed     <= '0;
      read_ptr    <= '0;
      surv_wr_ptr <= '0;
    end else begin
      claimed  <= claimed + {8'd0, claim} - {8'd0, release_slot};
      read_ptr <= surv_rd_ptr;
      if (write_valid) begin
        surv_wr_ptr <= surv_wr_ptr + 9'd1;
      end
    end
  end

  assign list_ok = ~((claimed[8] != read_ptr[8]) & (claimed[7:0] == read_ptr[7:0]));

  // --------------------------------------------------------------------------
  // List port
  // --------------------------------------------------------------------------
  // The lane's write wins over the sorter's read. The grant says only that
  // the port is free this cycle and comes from the write register, so that
  // no path runs from the sorter through the lane and back. The sorter takes
  // a read as done when its request and the grant are both high.
  assign surv_rd_grant = ~write_valid;
  assign ram_ce        = write_valid | surv_rd_en;
  assign ram_we        = write_valid;
  assign ram_addr      = write_valid ? surv_wr_ptr[7:0] : surv_rd_ptr[7:0];
  assign ram_wdata     = write_word;

endmodule
