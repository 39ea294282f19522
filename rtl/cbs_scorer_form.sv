// ============================================================================
// cbs_scorer_form.sv : scorer Gram register and column quadratic forms
// ============================================================================
module cbs_scorer_form (
  input  logic               clk,
  input  logic               scan_en,

  input  logic               gram_load,
  input  logic [255:0]       gram_data,

  input  logic [3:0]         root_select,
  output logic signed [16:0] root_operand,
  input  logic               root_write,
  input  logic signed [16:0] root_value,
  input  logic               root_inexact,

  input  logic [4:0]         row_column,
  input  logic [4:0]         col_column,
  input  logic               imag_part,
  output logic signed [20:0] form_value
);

  // --------------------------------------------------------------------------
  // Gram register
  // --------------------------------------------------------------------------
  logic         gram_clk;
  logic [255:0] gram;

  cbs_clock_gate u_gram_gate (
    .clk     (clk),
    .en      (gram_load),
    .test_en (scan_en),
    .gclk    (gram_clk)
  );

  always_ff @(posedge gram_clk) begin
    gram <= gram_data;
  end

  logic signed [15:0] diag_value [4];
  logic signed [15:0] pair_real  [8];
  logic signed [15:0] pair_imag  [8];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      diag_value[k] = gram[16*k +: 16];
    end
    for (int p = 0; p < 6; p++) begin
      pair_real[p] = gram[64 + 32*p +: 16];
      pair_imag[p] = gram[80 + 32*p +: 16];
    end
    for (int p = 6; p < 8; p++) begin
      pair_real[p] = '0;
      pair_imag[p] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Rotation products
  // --------------------------------------------------------------------------
  // Entry n < 4 is diagonal d_n; entry 4+2p is re_p - im_p and 5+2p is
  // re_p + im_p. Each is multiplied by 23170 outside and comes back floored
  // by 2^15 with a flag for a nonzero remainder, which the negated odd
  // rotations need.
  logic signed [15:0] root_x;
  logic signed [15:0] root_y;
  logic [2:0]         root_pair;

  assign root_pair = 3'((root_select - 4'd4) >> 1);

  always_comb begin
    if (root_select < 4'd4) begin
      root_x = diag_value[root_select[1:0]];
      root_y = '0;
    end else begin
      root_x = pair_real[root_pair];
      root_y = pair_imag[root_pair];
    end
  end

  assign root_operand = root_select[0] && root_select >= 4'd4 ? 17'(root_x) + 17'(root_y)
                                                            : 17'(root_x) - 17'(root_y);

  logic        root_clk;
  logic [17:0] product [16];

  cbs_clock_gate u_root_gate (
    .clk     (clk),
    .en      (root_write),
    .test_en (scan_en),
    .gclk    (root_clk)
  );

  // Products enter at the top and shift down, so after sixteen writes
  // entry n holds the n-th product.
  always_ff @(posedge root_clk) begin
    product[15] <= {root_inexact, root_value};
    for (int n = 0; n < 15; n++) begin
      product[n] <= product[n+1];
    end
  end

  // --------------------------------------------------------------------------
  // Slot rotations
  // --------------------------------------------------------------------------
  logic [2:0] row_phase [4];
  logic [2:0] col_phase [4];

  assign row_phase[0] = 3'd0;
  assign row_phase[1] = row_column[2:0];
  assign row_phase[2] = {row_column[4:3], 1'b0};
  assign row_phase[3] = {row_column[4:3], 1'b0} + row_column[2:0];
  assign col_phase[0] = 3'd0;
  assign col_phase[1] = col_column[2:0];
  assign col_phase[2] = {col_column[4:3], 1'b0};
  assign col_phase[3] = {col_column[4:3], 1'b0} + col_column[2:0];

  // Slot (i, j) holds the rotation of G_ij. Entries below the diagonal are
  // the conjugates of those above, which turns the rotation around.
  logic [2:0] rotation_next [4][4];
  logic [2:0] rotation      [4][4];
  logic [2:0] quarter;

  assign quarter = {1'b0, imag_part, 1'b0};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i <= j) begin
          rotation_next[i][j] = col_phase[j] - row_phase[i] - quarter;
        end else begin
          rotation_next[i][j] = row_phase[i] - col_phase[j] + quarter;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    rotation <= rotation_next;
  end

  // --------------------------------------------------------------------------
  // Slot values
  // --------------------------------------------------------------------------
  // Rotation m of (x, y), real part: x, a, -y, -b, -x, -a, y, b for m = 0..7,
  // with a = floor((x - y) 23170 / 2^15) and b = floor((x + y) 23170 / 2^15).
  // A negated term is summed as its complement plus one, less one where an
  // odd rotation had a remainder.
  logic signed [16:0] slot_term  [4][4];
  logic               slot_carry [4][4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        logic signed [16:0] x;
        logic signed [16:0] y;
        logic        [17:0] a;
        logic        [17:0] b;
        logic signed [16:0] chosen;
        logic               negate;
        logic               inexact;
        if (i == j) begin
          x = 17'(diag_value[i]);
          y = '0;
          a = product[i];
          b = product[i];
        end else begin
          x = 17'(pair_real[pair_of(2'(i), 2'(j))]);
          y = 17'(pair_imag[pair_of(2'(i), 2'(j))]);
          a = product[4 + 2*pair_of(2'(i), 2'(j))];
          b = product[5 + 2*pair_of(2'(i), 2'(j))];
        end
        case (rotation[i][j][1:0])
          2'd0:    chosen = x;
          2'd1:    chosen = a[16:0];
          2'd2:    chosen = y;
          default: chosen = b[16:0];
        endcase
        inexact = rotation[i][j][1] ? b[17] : a[17];
        negate = rotation[i][j][2] ^ rotation[i][j][1];
        slot_term[i][j] = negate ? ~chosen : chosen;
        slot_carry[i][j] = negate & ~(rotation[i][j][0] & inexact);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum of slots
  // --------------------------------------------------------------------------
  // Each row of four slots stays below 2^18 in magnitude.
  logic signed [18:0] row_next [4];
  logic signed [18:0] row_sum  [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_next[i] = '0;
      for (int j = 0; j < 4; j++) begin
        row_next[i] = row_next[i] + 19'(slot_term[i][j]) + 19'({1'b0, slot_carry[i][j]});
      end
    end
  end

  always_ff @(posedge clk) begin
    row_sum <= row_next;
  end

  assign form_value = 21'(row_sum[0]) + 21'(row_sum[1]) + 21'(row_sum[2]) + 21'(row_sum[3]);

  // --------------------------------------------------------------------------
  // Pair index of an off-diagonal slot
  // --------------------------------------------------------------------------
  function automatic int pair_of(input logic [1:0] i, input logic [1:0] j);
    logic [1:0] low;
    logic [1:0] high;
    low = i < j ? i : j;
    high = i < j ? j : i;
    case ({low, high})
      4'b0001: pair_of = 0;
      4'b0010: pair_of = 1;
      4'b0011: pair_of = 2;
      4'b0110: pair_of = 3;
      4'b0111: pair_of = 4;
      default: pair_of = 5;
    endcase
  endfunction

endmodule
