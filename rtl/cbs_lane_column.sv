// ============================================================================
// cbs_lane_column.sv : column phases and clamped quadratic form
// ============================================================================
module cbs_lane_column
  import cbs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic [1:0][GRAM_W-1:0]     gram,
  input  logic [1:0][4*SCALE_W-1:0]  scale,

  input  logic                       col_valid,
  input  logic                       col_slot,
  input  logic [2:0]                 col_beam,
  input  logic [1:0]                 col_cophase,
  input  logic [1:0]                 col_rank_m1,
  input  logic [11:0]                col_tag,

  output logic                       term_valid,
  output logic [11:0]                term_tag,
  output logic [Q_W-1:0]             term_q,
  output logic [SCALE_W-1:0]         term_scale
);

  // --------------------------------------------------------------------------
  // Stage 1: slot select, pair rotation and operand
  // --------------------------------------------------------------------------
  // Pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3) rotate by b, 2c, 2c+b, 2c-b,
  // 2c and b eighths of a turn. An odd rotation needs x-y or x+y times
  // cos(pi/4); an even one is x or y. Bit 2 xor bit 1 of the rotation says
  // whether the value is negated. The slot is read only in this stage,
  // because the issue logic frees it for a reload one cycle after issue.
  logic [GRAM_W-1:0]        word;
  logic [4*SCALE_W-1:0]     scales;
  logic [2:0]               twice_cophase;
  logic [5:0][2:0]          rotation;
  logic signed [17:0]       diag_sum;
  logic [5:0][16:0]         operand;

  assign word          = gram[col_slot];
  assign scales        = scale[col_slot];
  assign twice_cophase = {col_cophase, 1'b0};

  assign rotation[0] = col_beam;
  assign rotation[1] = twice_cophase;
  assign rotation[2] = twice_cophase + col_beam;
  assign rotation[3] = twice_cophase - col_beam;
  assign rotation[4] = twice_cophase;
  assign rotation[5] = col_beam;

  assign diag_sum = 18'(signed'(word[15:0]))
                  + 18'(signed'(word[31:16]))
                  + 18'(signed'(word[47:32]))
                  + 18'(signed'(word[63:48]));

  for (genvar p = 0; p < 6; p++) begin : gen_operand
    logic signed [16:0] x;
    logic signed [16:0] y;

    assign x = 17'(signed'(word[64 + 32*p +: 16]));
    assign y = 17'(signed'(word[80 + 32*p +: 16]));

    always_comb begin
      case ({rotation[p][0], rotation[p][1]})
        2'b00:   operand[p] = x;
        2'b01:   operand[p] = y;
        2'b10:   operand[p] = x - y;
        default: operand[p] = x + y;
      endcase
    end
  end

  logic               s1_valid;
  logic [11:0]        s1_tag;
  logic [SCALE_W-1:0] s1_scale;
  logic signed [17:0] s1_diag;
  logic [5:0][16:0]   s1_operand;
  logic [5:0]         s1_odd;
  logic [5:0]         s1_negate;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= col_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_tag     <= col_tag;
    s1_scale   <= scales[SCALE_W*col_rank_m1 +: SCALE_W];
    s1_diag    <= diag_sum;
    s1_operand <= operand;
    for (int p = 0; p < 6; p++) begin
      s1_odd[p]    <= rotation[p][0];
      s1_negate[p] <= rotation[p][2] ^ rotation[p][1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: cos(pi/4) partial products
  // --------------------------------------------------------------------------
  // 11585 is 45 * 2^8 + 65, so u * 11585 is (u * 45) * 2^8 + u * 65. An even
  // rotation takes u * 2^6 and 0, which gives u * 2^14 and passes u through
  // the shift of stage 3 unchanged.
  //
  // floor(u * 23170 / 2^15) equals floor(u * 11585 / 2^14). Its negation
  // floor(-u * 23170 / 2^15) is ~h + 1 when u is a multiple of 2^14 and ~h
  // otherwise. Only the carry-in differs.
  logic [5:0][22:0] upper;
  logic [5:0][23:0] lower;
  logic [5:0]       carry_in;
  logic [2:0]       carry_count;

  for (genvar p = 0; p < 6; p++) begin : gen_partial
    logic signed [22:0] times_45;
    logic signed [23:0] times_65;

    assign times_45 = 23'(signed'(s1_operand[p])) * 23'sd45;
    assign times_65 = 24'(signed'(s1_operand[p])) * 24'sd65;

    assign upper[p]    = s1_odd[p] ? times_45 : {s1_operand[p], 6'd0};
    assign lower[p]    = s1_odd[p] ? times_65 : '0;
    assign carry_in[p] = s1_negate[p] & (~s1_odd[p] | (s1_operand[p][13:0] == 14'd0));
  end

  always_comb begin
    carry_count = '0;
    for (int p = 0; p < 6; p++) begin
      carry_count = carry_count + {2'b0, carry_in[p]};
    end
  end

  logic               s2_valid;
  logic [11:0]        s2_tag;
  logic [SCALE_W-1:0] s2_scale;
  logic signed [17:0] s2_diag;
  logic [5:0][22:0]   s2_upper;
  logic [5:0][23:0]   s2_lower;
  logic [5:0]         s2_negate;
  logic [2:0]         s2_carry_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_tag         <= s1_tag;
    s2_scale       <= s1_scale;
    s2_diag        <= s1_diag;
    s2_upper       <= upper;
    s2_lower       <= lower;
    s2_negate      <= s1_negate;
    s2_carry_count <= carry_count;
  end

  // --------------------------------------------------------------------------
  // Stage 3: products, shifted down by 14
  // --------------------------------------------------------------------------
  logic [5:0][16:0] rotated;

  for (genvar p = 0; p < 6; p++) begin : gen_product
    logic [30:0] product;

    assign product    = {s2_upper[p], 8'd0} + 31'(signed'(s2_lower[p]));
    assign rotated[p] = product[30:14];
  end

  logic               s3_valid;
  logic [11:0]        s3_tag;
  logic [SCALE_W-1:0] s3_scale;
  logic signed [17:0] s3_diag;
  logic [5:0][16:0]   s3_rotated;
  logic [5:0]         s3_negate;
  logic [2:0]         s3_carry_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_tag         <= s2_tag;
    s3_scale       <= s2_scale;
    s3_diag        <= s2_diag;
    s3_rotated     <= rotated;
    s3_negate      <= s2_negate;
    s3_carry_count <= s2_carry_count;
  end

  // --------------------------------------------------------------------------
  // Stage 4: trace and twice the rotated pairs, eight rows to two
  // --------------------------------------------------------------------------
  logic [7:0][21:0] row;
  logic [21:0]      sum_a;
  logic [21:0]      carry_a;
  logic [21:0]      sum_b;
  logic [21:0]      carry_b;
  logic [21:0]      sum_c;
  logic [21:0]      carry_c;
  logic [21:0]      sum_d;
  logic [21:0]      carry_d;
  logic [21:0]      sum_e;
  logic [21:0]      carry_e;
  logic [21:0]      sum_f;
  logic [21:0]      carry_f;

  always_comb begin
    row[0] = 22'(s3_diag);
    for (int p = 0; p < 6; p++) begin
      row[p+1] = {21'(signed'(s3_rotated[p] ^ {17{s3_negate[p]}})), 1'b0};
    end
    row[7] = {18'd0, s3_carry_count, 1'b0};
  end

  assign sum_a   = row[0] ^ row[1] ^ row[2];
  assign carry_a = {(row[0][20:0] & row[1][20:0]) | (row[0][20:0] & row[2][20:0]) | (row[1][20:0] & row[2][20:0]), 1'b0};
  assign sum_b   = row[3] ^ row[4] ^ row[5];
  assign carry_b = {(row[3][20:0] & row[4][20:0]) | (row[3][20:0] & row[5][20:0]) | (row[4][20:0] & row[5][20:0]), 1'b0};
  assign sum_c   = sum_a ^ carry_a ^ sum_b;
  assign carry_c = {(sum_a[20:0] & carry_a[20:0]) | (sum_a[20:0] & sum_b[20:0]) | (carry_a[20:0] & sum_b[20:0]), 1'b0};
  assign sum_d   = carry_b ^ row[6] ^ row[7];
  assign carry_d = {(carry_b[20:0] & row[6][20:0]) | (carry_b[20:0] & row[7][20:0]) | (row[6][20:0] & row[7][20:0]), 1'b0};
  assign sum_e   = sum_c ^ carry_c ^ sum_d;
  assign carry_e = {(sum_c[20:0] & carry_c[20:0]) | (sum_c[20:0] & sum_d[20:0]) | (carry_c[20:0] & sum_d[20:0]), 1'b0};
  assign sum_f   = sum_e ^ carry_e ^ carry_d;
  assign carry_f = {(sum_e[20:0] & carry_e[20:0]) | (sum_e[20:0] & carry_d[20:0]) | (carry_e[20:0] & carry_d[20:0]), 1'b0};

  logic               s4_valid;
  logic [11:0]        s4_tag;
  logic [SCALE_W-1:0] s4_scale;
  logic [21:0]        s4_sum;
  logic [21:0]        s4_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_tag   <= s3_tag;
    s4_scale <= s3_scale;
    s4_sum   <= sum_f;
    s4_carry <= carry_f;
  end

  // --------------------------------------------------------------------------
  // Stage 5: q, clamped at zero
  // --------------------------------------------------------------------------
  logic [21:0] total;

  assign total = s4_sum + s4_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_tag   <= s4_tag;
    term_scale <= s4_scale;
    term_q     <= total[21] ? '0 : total[Q_W-1:0];
  end

endmodule
