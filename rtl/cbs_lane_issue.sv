// ============================================================================
// cbs_lane_issue.sv : matrix slot state and column issue
// ============================================================================
module cbs_lane_issue
  import cbs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        sb_load,
  output logic        next_free,
  output logic [1:0]  slot_load,

  input  logic [7:0]  last_index,
  input  logic        table_empty,
  input  logic        head_valid,
  input  logic [21:0] head_entry,
  output logic        pop,
  output logic [1:0]  walk_valid,
  output logic        walk_slot,
  output logic        walk_go,
  output logic        walk_done,
  output logic [1:0]  walk_column,

  input  logic        list_ok,
  output logic        claim,

  output logic        col_valid,
  output logic        col_slot,
  output logic [2:0]  col_beam,
  output logic [1:0]  col_cophase,
  output logic [1:0]  col_rank_m1,
  output logic        col_first,
  output logic        col_last,
  output logic        col_end,
  output logic        col_marker,
  output logic [7:0]  col_index
);

  // --------------------------------------------------------------------------
  // Matrix slots
  // --------------------------------------------------------------------------
  // Two slots alternate as current and next matrix. The current slot is freed
  // as its last column issues; stage one reads it in the following cycle,
  // which is no later than the earliest reload can be written.
  logic [1:0] slot_valid;
  logic       current;
  logic       load_target;
  logic       done;

  assign next_free   = ~(slot_valid[0] & slot_valid[1]);
  assign load_target = slot_valid[current] ? ~current : current;
  assign slot_load   = {sb_load & load_target, sb_load & ~load_target};

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      current    <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_load[s]) begin
          slot_valid[s] <= 1'b1;
        end else if (done && current == s[0]) begin
          slot_valid[s] <= 1'b0;
        end
      end

      if (done) begin
        current <= ~current;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column walk
  // --------------------------------------------------------------------------
  logic [1:0] column;
  logic [7:0] index;
  logic       go;
  logic       last_column;
  logic       last_entry;
  logic [4:0] fields;

  assign go          = slot_valid[current] & list_ok & (table_empty | head_valid);
  assign fields      = head_entry[2 + 5*column +: 5];
  assign last_column = (column == head_entry[1:0]);
  assign last_entry  = (index == last_index);
  assign pop         = go & ~table_empty & last_column;
  assign done        = go & (table_empty | (last_column & last_entry));
  assign claim       = go & (table_empty | last_column);

  always_ff @(posedge clk) begin
    if (rst) begin
      column <= '0;
      index  <= '0;
    end else if (go && !table_empty) begin
      if (last_column) begin
        column <= '0;
        if (last_entry) begin
          index <= '0;
        end else begin
          index <= index + 8'd1;
        end
      end else begin
        column <= column + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      col_valid <= 1'b0;
    end else begin
      col_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    col_slot    <= current;
    col_beam    <= fields[2:0];
    col_cophase <= fields[4:3];
    col_rank_m1 <= head_entry[1:0];
    col_first   <= (column == 2'd0);
    col_last    <= table_empty | last_column;
    col_end     <= table_empty | (last_column & last_entry);
    col_marker  <= table_empty;
    col_index   <= index;
  end

  // Walk state, for the lane's table clock enable
  assign walk_valid = slot_valid;
  assign walk_slot    = current;
  assign walk_go         = go;
  assign walk_done       = done;
  assign walk_column     = column;

endmodule
