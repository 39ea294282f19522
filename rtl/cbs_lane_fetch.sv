// ============================================================================
// cbs_lane_fetch.sv : hypothesis table port and entry prefetch
// ============================================================================
module cbs_lane_fetch
  import cbs_pkg::*;
#(
  parameter bit MACRO_GATES = 1'b0
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               tbl_wr_en,
  input  logic               tbl_wr_en_next,
  input  logic [7:0]         tbl_wr_addr,
  input  logic [ENTRY_W-1:0] tbl_wr_data,
  input  logic               tbl_flush,
  input  logic               sc_tbl_rd_en,
  input  logic               sc_tbl_rd_en_next,
  input  logic [7:0]         sc_tbl_rd_addr,

  input  logic [7:0]         last_index,
  input  logic               table_empty,
  input  logic               table_empty_next,

  output logic               ram_ce,
  output logic               ram_we,
  output logic [7:0]         ram_addr,
  output logic [ENTRY_W-1:0] ram_wdata,
  input  logic [ENTRY_W-1:0] ram_rdata,
  output logic               ram_clock_en,

  output logic               head_valid,
  output logic [21:0]        head_entry,
  input  logic               pop,
  output logic [1:0]         rank_next,
  input  logic               pop_next
);

  // --------------------------------------------------------------------------
  // Prefetch state
  // --------------------------------------------------------------------------
  // An entry keeps only its rank and column fields: {columns[19:0], rank-1}.
  logic [21:0] entries [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic [2:0]  credit;
  logic        in_flight;
  logic        flush_hold;
  logic [7:0]  fetch_index;
  logic        fetch;

  assign head_valid = (count != 3'd0);
  assign head_entry = entries[head];

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------
  // Ingress writes come first, then scorer reads, then the lane's own fetch.
  // A fetch may use the credit that this cycle's pop returns.
  assign fetch = ~tbl_wr_en
               & ~sc_tbl_rd_en
               & ~tbl_flush
               & ~flush_hold
               & ~table_empty
               & ((credit != 3'd0) | pop);

  assign ram_ce    = tbl_wr_en | sc_tbl_rd_en | fetch;
  assign ram_we    = tbl_wr_en;
  assign ram_wdata = tbl_wr_data;

  always_comb begin
    if (tbl_wr_en) begin
      ram_addr = tbl_wr_addr;
    end else if (sc_tbl_rd_en) begin
      ram_addr = sc_tbl_rd_addr;
    end else begin
      ram_addr = fetch_index;
    end
  end

  // --------------------------------------------------------------------------
  // Fetch walk and buffer control
  // --------------------------------------------------------------------------
  // The walk wraps at the last active entry and runs on into the next
  // subband. A flush drops the buffer and the read in flight, and holds
  // fetches for one more cycle until the new active count has settled.
  always_ff @(posedge clk) begin
    if (rst | tbl_flush) begin
      head        <= '0;
      tail        <= '0;
      count       <= '0;
      credit      <= 3'd4;
      in_flight   <= 1'b0;
      fetch_index <= '0;
    end else begin
      in_flight <= fetch;

      if (fetch) begin
        if (fetch_index == last_index) begin
          fetch_index <= '0;
        end else begin
          fetch_index <= fetch_index + 8'd1;
        end
      end

      if (in_flight) begin
        tail <= tail + 2'd1;
      end

      if (pop) begin
        head <= head + 2'd1;
      end

      count  <= count + {2'b0, in_flight} - {2'b0, pop};
      credit <= credit - {2'b0, fetch} + {2'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_hold <= 1'b0;
    end else begin
      flush_hold <= tbl_flush;
    end
  end

  // --------------------------------------------------------------------------
  // Entry capture
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (in_flight) begin
      entries[tail] <= {ram_rdata[37:18], ram_rdata[1:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Table clock enable
  // --------------------------------------------------------------------------
  // The enable register holds the next cycle's ce: the ingress write as it
  // is loaded, the scorer read or a superset of it, and a fetch unless the
  // table is empty or held after a flush and there is neither credit nor a
  // pop. The next cycle's flush is left out, which adds enabled cycles only
  // in a flush. Credit, buffered entries and the read in flight always add
  // up to four, so without credit the buffer holds at least three entries:
  // the head entry after this cycle's pop is then in the buffer, and its
  // rank bits (rank_next) tell the lane whether the issue unit pops next
  // cycle.
  if (MACRO_GATES) begin : gen_clock_enable
    logic [1:0] head_next;
    logic [2:0] credit_next;
    logic       clock_en_q;

    assign head_next   = head + {1'b0, pop};
    assign rank_next   = entries[head_next][1:0];
    assign credit_next = credit - {2'b0, fetch} + {2'b0, pop};

    always_ff @(posedge clk) begin
      clock_en_q <= tbl_wr_en_next
                  | sc_tbl_rd_en_next
                  | (~tbl_flush & ~table_empty_next & ((credit_next != 3'd0) | pop_next));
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

    a_table_clock_enabled : assert property (@(posedge clk) disable iff (rst || !checks_armed)
      ram_ce |-> clock_en_q);
`endif
  end else begin : gen_clock_free
    assign rank_next    = '0;
    assign ram_clock_en = 1'b1;
  end

endmodule
