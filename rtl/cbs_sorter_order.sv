// ============================================================================
// cbs_sorter_order.sv : orders the lanes' new keys, best four
// ============================================================================
module cbs_sorter_order
  import cbs_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [LANES-1:0]            item_valid,
  input  logic [LANES-1:0][KEY_W-1:0] item_key,

  output logic [3:0]                  sorted_valid,
  output logic [3:0][KEY_W-1:0]       sorted_key
);

  // --------------------------------------------------------------------------
  // Rank of every key
  // --------------------------------------------------------------------------
  // Item k holds lane k, and equal bounds go to the lower item. Empty items
  // sort last, also by item.
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:0][LANES-1:0] at_rank;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int k = 0; k < LANES; k++) begin
        if (item_valid[k] != item_valid[j]) begin
          ahead[k][j] = item_valid[k];
        end else if (item_valid[k]) begin
          ahead[k][j] = (item_key[k][26:11] > item_key[j][26:11])
                      | ((item_key[k][26:11] == item_key[j][26:11]) & (k < j));
        end else begin
          ahead[k][j] = (k < j);
        end
      end
    end

    for (int j = 0; j < LANES; j++) begin
      at_rank[j] = '0;
      at_rank[j][0] = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        if (k != j && ahead[k][j]) begin
          at_rank[j] = {at_rank[j][LANES-2:0], 1'b0};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Place the first four
  // --------------------------------------------------------------------------
  logic [3:0]             placed_valid;
  logic [3:0][KEY_W-1:0]  placed_key;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      placed_valid[r] = 1'b0;
      placed_key[r]   = '0;
      for (int j = 0; j < LANES; j++) begin
        if (r < LANES && at_rank[j][r % LANES]) begin
          placed_valid[r] = placed_valid[r] | item_valid[j];
          placed_key[r]   = placed_key[r] | item_key[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sorted_valid <= '0;
    end else begin
      sorted_valid <= placed_valid;
    end
  end

  always_ff @(posedge clk) begin
    sorted_key <= placed_key;
  end

endmodule
