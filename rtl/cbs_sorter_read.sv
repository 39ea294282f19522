// ============================================================================
// cbs_sorter_read.sv : survivor list reader for one lane
// ============================================================================
module cbs_sorter_read
  import cbs_pkg::*;
#(
  parameter int LANE_ID     = 0,
  parameter bit MACRO_GATES = 1'b0
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              busy,
  input  logic              busy_next,
  input  logic              clear,

  input  logic [8:0]        surv_wr_ptr,
  output logic [8:0]        surv_rd_ptr,
  output logic              surv_rd_en,
  output logic              surv_rd_open_next,
  input  logic              surv_rd_grant,
  input  logic [SURV_W-1:0] surv_rd_data,

  output logic              done,
  output logic              item_valid,
  output logic [KEY_W-1:0]  item_key
);

  localparam logic [LANE_BITS-1:0] LANE = LANE_BITS'(LANE_ID);

  // --------------------------------------------------------------------------
  // Read control
  // --------------------------------------------------------------------------
  // Reads run ahead of the end flag by at most one word. That word belongs to
  // the next subband and waits in the input register until that subband
  // starts. The read pointer thus counts only words taken from the list.
  logic [8:0]        written;
  logic              pending;
  logic              word_valid;
  logic [25:0]       word;
  logic              consume;

  assign consume    = word_valid & busy & ~done;
  assign surv_rd_en = busy
                    & ~done
                    & ~(word_valid & word[24])
                    & (surv_rd_ptr != written);

  always_ff @(posedge clk) begin
    if (rst) begin
      written     <= '0;
      surv_rd_ptr <= '0;
      pending     <= 1'b0;
      word_valid  <= 1'b0;
      done        <= 1'b0;
    end else begin
      written <= surv_wr_ptr;
      pending <= surv_rd_en & surv_rd_grant;

      if (surv_rd_en && surv_rd_grant) begin
        surv_rd_ptr <= surv_rd_ptr + 9'd1;
      end

      if (pending) begin
        word_valid <= 1'b1;
      end else if (consume) begin
        word_valid <= 1'b0;
      end

      if (clear) begin
        done <= 1'b0;
      end else if (consume && word[24]) begin
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      word <= surv_rd_data[25:0];
    end
  end

  // --------------------------------------------------------------------------
  // Next cycle's read request
  // --------------------------------------------------------------------------
  // The request of the next cycle without its pointer compare, which the
  // lane makes next to its own write pointer, so that no path runs from the
  // lane through the sorter and back. A word that arrives from the list this
  // cycle is taken to carry no end flag, so the request is a superset, and
  // the list's read data stays off this path.
  if (MACRO_GATES) begin : gen_read_next
    logic done_next;
    logic end_held_next;

    assign done_next         = ~clear & (done | (consume & word[24]));
    assign end_held_next     = ~pending & word_valid & ~consume & word[24];
    assign surv_rd_open_next = busy_next & ~done_next & ~end_held_next;
  end else begin : gen_read_none
    assign surv_rd_open_next = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Key
  // --------------------------------------------------------------------------
  assign item_valid = consume & ~word[25];
  assign item_key   = {word[15:0], LANE, word[23:16]};

endmodule
