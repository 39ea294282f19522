// ============================================================================
// cbs_sorter_merge.sv : best four keys of the subband
// ============================================================================
module cbs_sorter_merge
  import cbs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   clear,
  input  logic [3:0]             sorted_valid,
  input  logic [3:0][KEY_W-1:0]  sorted_key,

  output logic [3:0]             best_valid,
  output logic [3:0][KEY_W-1:0]  best_key
);

  // --------------------------------------------------------------------------
  // Pairwise compare
  // --------------------------------------------------------------------------
  // beats[j][i]: new key j is better than held key i. With both lists in
  // order, every row and column of beats is a thermometer code, and a key
  // lands at its own index plus the count of keys ahead of it in the other
  // list.
  logic [3:0][3:0] beats;

  for (genvar j = 0; j < 4; j++) begin : gen_new
    for (genvar i = 0; i < 4; i++) begin : gen_held
      assign beats[j][i] = sorted_valid[j]
                         & (~best_valid[i]
                            | ({sorted_key[j][26:11], ~sorted_key[j][10:0]}
                               > {best_key[i][26:11], ~best_key[i][10:0]}));
    end
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------
  logic [3:0]             merged_valid;
  logic [3:0][KEY_W-1:0]  merged_key;
  logic                   held_here;
  logic                   new_here;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      merged_valid[k] = 1'b0;
      merged_key[k]   = '0;
      for (int n = 0; n <= k; n++) begin
        // held key n with k-n new keys ahead of it
        held_here = (n == k) ? ~beats[0][n] : beats[k-n-1][n];
        if (n != k) begin
          held_here = held_here & ~beats[k-n][n];
        end
        // new key n with k-n held keys ahead of it
        new_here = (n == k) ? beats[n][0] : ~beats[n][k-n-1];
        if (n != k) begin
          new_here = new_here & beats[n][k-n];
        end
        if (held_here) begin
          merged_valid[k] = merged_valid[k] | best_valid[n];
          merged_key[k]   = merged_key[k] | best_key[n];
        end
        if (new_here) begin
          merged_valid[k] = merged_valid[k] | sorted_valid[n];
          merged_key[k]   = merged_key[k] | sorted_key[n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      best_valid <= '0;
    end else begin
      best_valid <= merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    best_key <= merged_key;
  end

endmodule
