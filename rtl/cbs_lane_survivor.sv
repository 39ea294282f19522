// ============================================================================
// cbs_lane_survivor.sv : survivor list pointers, space and port
// ============================================================================
module cbs_lane_survivor
  import cbs_pkg::*;
#(
  parameter bit MACRO_GATES = 1'b0
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              write_valid,
  input  logic              write_valid_next,
  input  logic [SURV_W-1:0] write_word,
  input  logic              claim,
  input  logic              release_slot,
  output logic              list_ok,
  output logic              list_ok_next,

  output logic [8:0]        surv_wr_ptr,
  input  logic [8:0]        surv_rd_ptr,
  input  logic              surv_rd_en,
  input  logic              surv_rd_open_next,
  output logic              surv_rd_grant,

  output logic              ram_ce,
  output logic              ram_we,
  output logic [7:0]        ram_addr,
  output logic [SURV_W-1:0] ram_wdata,
  output logic              ram_clock_en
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

  // --------------------------------------------------------------------------
  // List clock enable
  // --------------------------------------------------------------------------
  // The enable register holds the next cycle's ce: the rank unit's write as
  // it is loaded, and the sorter's read when the sorter is open for one and
  // its read pointer after this cycle's read differs from the write pointer
  // that its copy will hold. The issue unit also takes the next cycle's list
  // space, for the table's enable.
  if (MACRO_GATES) begin : gen_clock_enable
    logic [8:0] claimed_next;
    logic [8:0] read_ptr_next;
    logic       clock_en_q;

    assign claimed_next  = claimed + {8'd0, claim} - {8'd0, release_slot};
    assign list_ok_next  = ~((claimed_next[8] != surv_rd_ptr[8]) & (claimed_next[7:0] == surv_rd_ptr[7:0]));
    assign read_ptr_next = surv_rd_ptr + {8'd0, surv_rd_en & surv_rd_grant};

    always_ff @(posedge clk) begin
      clock_en_q <= write_valid_next | (surv_rd_open_next & (read_ptr_next != surv_wr_ptr));
    end

    assign ram_clock_en = clock_en_q;

`ifndef SYNTHESIS
    logic checks_armed;
    initial checks_armed = 1'b0;
    always_ff @(posedge clk) begin
      if (rst) begin
        checks_armed <= 1'b1;
      end
    end

    a_list_clock_enabled : assert property (@(posedge clk) disable iff (rst || !checks_armed)
      ram_ce |-> clock_en_q);
`endif
  end else begin : gen_clock_free
    assign list_ok_next = 1'b1;
    assign ram_clock_en = 1'b1;
  end

endmodule
