// ============================================================================
// cbs_scorer_core.sv : exact score datapath and its sequencing
// ============================================================================
module cbs_scorer_core (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         gram_load,
  input  logic [255:0] gram_data,
  output logic         prepared,

  input  logic         score_start,
  input  logic [1:0]   rank_index,
  input  logic [19:0]  columns,
  input  logic [13:0]  scale,
  output logic         score_done,
  output logic [15:0]  score
);

  // --------------------------------------------------------------------------
  // Operation tags
  // --------------------------------------------------------------------------
  // Every operation of the shared products carries a tag. A column term
  // targets residual[col], a cross term the factor (row, col) with row > col,
  // and a factor update targets residual[col] when row equals col.
  localparam logic [1:0] KIND_ROOT   = 2'd0;
  localparam logic [1:0] KIND_COLUMN = 2'd1;
  localparam logic [1:0] KIND_CROSS  = 2'd2;
  localparam logic [1:0] KIND_UPDATE = 2'd3;

  localparam logic signed [19:0] ROOT_HALF = 20'sd23170;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [1:0] reciprocal;
    logic [1:0] row;
    logic [1:0] col;
    logic       imag;
    logic       last;
    logic       wide;
  } tag_t;

  // --------------------------------------------------------------------------
  // Column products of the Gram word
  // --------------------------------------------------------------------------
  logic       root_busy;
  logic [3:0] root_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      root_busy <= 1'b0;
      root_count <= '0;
    end else if (gram_load) begin
      root_busy <= 1'b1;
      root_count <= '0;
    end else if (root_busy) begin
      root_busy <= root_count != 4'd15;
      root_count <= root_count + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Column and cross term order
  // --------------------------------------------------------------------------
  logic       front_busy;
  logic       front_pairs;
  logic [1:0] front_row;
  logic [1:0] front_col;
  logic       front_imag;
  logic [1:0] front_other;
  tag_t       front_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_busy <= 1'b0;
      front_pairs <= 1'b0;
      front_row <= '0;
      front_col <= '0;
      front_imag <= 1'b0;
    end else if (score_start) begin
      front_busy <= 1'b1;
      front_pairs <= 1'b0;
      front_row <= '0;
      front_col <= 2'd1;
      front_imag <= 1'b0;
    end else if (front_busy && !front_pairs) begin
      if (front_row == rank_index) begin
        front_busy <= rank_index != 2'd0;
        front_pairs <= 1'b1;
        front_row <= '0;
      end else begin
        front_row <= front_row + 2'd1;
      end
    end else if (front_busy) begin
      front_imag <= ~front_imag;
      if (front_imag && front_col == rank_index) begin
        front_busy <= front_row + 2'd1 != rank_index;
        front_row <= front_row + 2'd1;
        front_col <= front_row + 2'd2;
      end else if (front_imag) begin
        front_col <= front_col + 2'd1;
      end
    end
  end

  assign front_other = front_pairs ? front_col : front_row;

  always_comb begin
    front_tag.valid = front_busy;
    front_tag.kind = front_pairs ? KIND_CROSS : KIND_COLUMN;
    front_tag.reciprocal = '0;
    front_tag.row = front_pairs ? front_col : front_row;
    front_tag.col = front_row;
    front_tag.imag = front_imag;
    front_tag.last = !front_pairs && front_row == rank_index;
    front_tag.wide = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Quadratic form unit
  // --------------------------------------------------------------------------
  logic signed [16:0] root_operand;
  logic               root_write;
  logic signed [16:0] root_value;
  logic               root_inexact;
  logic signed [20:0] form_value;
  tag_t               rotate_tag;
  tag_t               sum_tag;

  cbs_scorer_form u_form (
    .clk          (clk),
    .scan_en      (scan_en),
    .gram_load    (gram_load),
    .gram_data    (gram_data),
    .root_select  (root_count),
    .root_operand (root_operand),
    .root_write   (root_write),
    .root_value   (root_value),
    .root_inexact (root_inexact),
    .row_column   (columns[5*front_row +: 5]),
    .col_column   (columns[5*front_other +: 5]),
    .imag_part    (front_imag),
    .form_value   (form_value)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate_tag <= '0;
      sum_tag <= '0;
    end else begin
      rotate_tag <= front_tag;
      sum_tag <= rotate_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Factor storage
  // --------------------------------------------------------------------------
  // residual holds m_k until the common shift is known, then D0_k less the
  // corrections so far, floored at zero. Factors of column 0 are final when
  // written; those of columns 1 and 2 collect their updates at full width
  // and are saturated with the last one.
  logic [28:0]        residual    [4];
  logic signed [19:0] first_re    [3];
  logic signed [19:0] first_im    [3];
  logic signed [36:0] update_re   [3];
  logic signed [36:0] update_im   [3];
  logic [3:0]         shift;
  logic [28:0]        m_union;

  // --------------------------------------------------------------------------
  // Factor updates in column order
  // --------------------------------------------------------------------------
  logic       phase_busy;
  logic [1:0] phase_k;
  logic [1:0] phase_j;
  logic [1:0] phase_i;
  logic       phase_imag;
  logic       phase_issue;
  logic       reciprocal_early;
  logic       reciprocal_done;
  logic [1:0] reciprocal_col;
  tag_t       phase_tag;

  // A factor update passes the product unit twice: once for its product of
  // factors and, three cycles later, once more for the product with the
  // reciprocal. Issue waits while that second pass holds the operands.
  logic reinject;

  assign phase_issue = phase_busy && !reinject;

  always_ff @(posedge clk) begin
    if (rst || score_start) begin
      phase_busy <= 1'b0;
      phase_k <= '0;
      phase_j <= '0;
      phase_i <= '0;
      phase_imag <= 1'b0;
    end else if (reciprocal_early) begin
      phase_busy <= 1'b1;
      phase_k <= reciprocal_col;
      phase_j <= reciprocal_col + 2'd1;
      phase_i <= reciprocal_col + 2'd1;
      phase_imag <= 1'b0;
    end else if (phase_issue && (phase_i == phase_j || phase_imag)) begin
      phase_imag <= 1'b0;
      if (phase_i == rank_index) begin
        phase_busy <= phase_j != rank_index;
        phase_j <= phase_j + 2'd1;
        phase_i <= phase_j + 2'd1;
      end else begin
        phase_i <= phase_i + 2'd1;
      end
    end else if (phase_issue) begin
      phase_imag <= 1'b1;
    end
  end

  always_comb begin
    phase_tag.valid = phase_issue;
    phase_tag.kind = KIND_UPDATE;
    phase_tag.reciprocal = phase_k;
    phase_tag.row = phase_i;
    phase_tag.col = phase_j;
    phase_tag.imag = phase_imag;
    phase_tag.last = phase_j == phase_k + 2'd1;
    phase_tag.wide = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Shared product operands
  // --------------------------------------------------------------------------
  // p = U_ik conj(U_jk): the real part is a_re b_re + a_im b_im, the
  // imaginary part a_im b_re - a_re b_im, and a square when i = j.
  logic signed [19:0] pivot_re;
  logic signed [19:0] pivot_im;
  logic signed [19:0] other_re;
  logic signed [19:0] other_im;
  tag_t               operand_tag;
  logic               operand_wide;
  logic signed [20:0] operand_a;
  logic signed [19:0] operand_b;
  logic signed [20:0] operand_c;
  logic signed [19:0] operand_d;

  always_comb begin
    factor_read(phase_j, phase_k, pivot_re, pivot_im);
    factor_read(phase_i, phase_k, other_re, other_im);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_tag <= '0;
    end else if (reinject) begin
      operand_tag <= '{valid: 1'b1, kind: KIND_UPDATE, reciprocal: product_tag.reciprocal,
                       row: product_tag.row, col: product_tag.col, imag: product_tag.imag,
                       last: product_tag.last, wide: 1'b1};
    end else if (sum_tag.valid) begin
      operand_tag <= sum_tag;
    end else if (phase_issue) begin
      operand_tag <= phase_tag;
    end else begin
      operand_tag <= '{valid: root_busy, kind: KIND_ROOT, reciprocal: 2'd0, row: 2'd0,
                       col: 2'd0, imag: 1'b0, last: root_count == 4'd15, wide: 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    operand_wide <= reinject;
    if (reinject) begin
      operand_a <= product[40:20];
      operand_b <= 20'(reciprocal_used);
      operand_c <= 21'(product[19:0]);
      operand_d <= 20'(reciprocal_used);
    end else if (sum_tag.valid) begin
      operand_a <= sum_tag.kind == KIND_COLUMN && form_value < 0 ? '0 : form_value;
      operand_b <= 20'(scale);
      operand_c <= '0;
      operand_d <= '0;
    end else if (phase_issue) begin
      operand_a <= phase_imag ? 21'(other_im) : 21'(other_re);
      operand_b <= pivot_re;
      operand_c <= phase_imag ? -21'(other_re) : 21'(other_im);
      operand_d <= pivot_im;
    end else begin
      operand_a <= 21'(root_operand);
      operand_b <= ROOT_HALF;
      operand_c <= '0;
      operand_d <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Shared products
  // --------------------------------------------------------------------------
  logic signed [41:0] product;
  tag_t               partial_tag;
  tag_t               product_tag;

  cbs_scorer_dot u_dot (
    .clk     (clk),
    .wide    (operand_wide),
    .a       (operand_a),
    .b       (operand_b),
    .c       (operand_c),
    .d       (operand_d),
    .product (product)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_tag <= '0;
      product_tag <= '0;
    end else begin
      partial_tag <= operand_tag;
      product_tag <= partial_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Product write-back
  // --------------------------------------------------------------------------
  logic               write_root;
  logic               write_column;
  logic               write_cross;
  logic [28:0]        m_value;
  logic [28:0]        m_union_next;
  logic signed [35:0] cross_shifted;
  logic signed [36:0] cross_value;

  assign reinject = product_tag.valid && product_tag.kind == KIND_UPDATE && !product_tag.wide;
  assign write_root = product_tag.valid && product_tag.kind == KIND_ROOT;
  assign write_column = product_tag.valid && product_tag.kind == KIND_COLUMN;
  assign write_cross = product_tag.valid && product_tag.kind == KIND_CROSS;

  assign root_write = write_root;
  assign root_value = product[31:15];
  assign root_inexact = |product[14:0];

  always_ff @(posedge clk) begin
    if (rst || gram_load) begin
      prepared <= 1'b0;
    end else if (write_root && product_tag.last) begin
      prepared <= 1'b1;
    end
  end

  assign m_value = 29'h10000 + 29'(product[33:6]);
  assign m_union_next = m_union | m_value;
  assign cross_shifted = $signed(product[41:6]) >>> shift;
  assign cross_value = product_tag.imag ? -37'(cross_shifted) : 37'(cross_shifted);

  always_ff @(posedge clk) begin
    if (rst || score_start) begin
      m_union <= '0;
      shift <= '0;
    end else if (write_column) begin
      m_union <= m_union_next;
      if (product_tag.last) begin
        shift <= common_shift(m_union_next);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Product with the reciprocal
  // --------------------------------------------------------------------------
  logic [18:0]        reciprocal_used;
  logic signed [35:0] correction;
  logic               pivot_go;
  logic [1:0]         pivot_col;
  logic [3:0]         pivot_zero_count;
  logic [18:0]        reciprocal_value;
  tag_t               update_tag;

  cbs_scorer_inverse u_inverse (
    .clk              (clk),
    .reciprocal_write (reciprocal_done),
    .reciprocal_col   (reciprocal_col),
    .reciprocal_value (reciprocal_value),
    .zeros_write      (pivot_go),
    .zeros_col        (pivot_col),
    .zeros_value      (pivot_zero_count),
    .next_col         (partial_tag.reciprocal),
    .reciprocal       (reciprocal_used),
    .scaled           (product[35:0]),
    .correction       (correction)
  );

  assign update_tag = product_tag.valid && product_tag.kind == KIND_UPDATE && product_tag.wide
                      ? product_tag : '0;

  // --------------------------------------------------------------------------
  // Factor accumulation
  // --------------------------------------------------------------------------
  logic signed [37:0] residual_diff;
  logic [17:0]        residual_floor;
  logic [1:0]         update_slot;
  logic signed [36:0] update_old;
  logic signed [37:0] update_diff;
  logic signed [36:0] update_next;

  assign residual_diff = 38'(residual[update_tag.col][17:0]) - 38'(correction);
  assign residual_floor = residual_diff < 0 ? '0 : residual_diff[17:0];
  assign update_slot = slot_of(update_tag.row, update_tag.col);

  always_comb begin
    case ({update_tag.imag, update_slot})
      3'b000:  update_old = update_re[0];
      3'b001:  update_old = update_re[1];
      3'b010:  update_old = update_re[2];
      3'b100:  update_old = update_im[0];
      3'b101:  update_old = update_im[1];
      default: update_old = update_im[2];
    endcase
  end

  assign update_diff = 38'(update_old) - 38'(correction);
  assign update_next = update_tag.last ? 37'(saturate(update_diff)) : update_diff[36:0];

  // --------------------------------------------------------------------------
  // Common shift applied to m
  // --------------------------------------------------------------------------
  logic        convert_busy;
  logic [1:0]  convert_count;
  logic [17:0] converted;

  assign converted = 18'(residual[convert_count] >> shift);

  always_ff @(posedge clk) begin
    if (rst || score_start) begin
      convert_busy <= 1'b0;
      convert_count <= '0;
    end else if (write_column && product_tag.last) begin
      convert_busy <= 1'b1;
      convert_count <= '0;
    end else if (convert_busy) begin
      convert_busy <= convert_count != rank_index;
      convert_count <= convert_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (write_column && product_tag.col == 2'(k)) begin
        residual[k] <= m_value;
      end else if (convert_busy && convert_count == 2'(k)) begin
        residual[k] <= 29'(converted);
      end else if (update_tag.valid && update_tag.row == update_tag.col
                   && update_tag.col == 2'(k)) begin
        residual[k] <= 29'(residual_floor);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (write_cross && product_tag.col == 2'd0 && product_tag.row == 2'(s + 1)) begin
        if (product_tag.imag) begin
          first_im[s] <= saturate(38'(cross_value));
        end else begin
          first_re[s] <= saturate(38'(cross_value));
        end
      end
      if (write_cross && product_tag.col != 2'd0
          && slot_of(product_tag.row, product_tag.col) == 2'(s)) begin
        if (product_tag.imag) begin
          update_im[s] <= cross_value;
        end else begin
          update_re[s] <= cross_value;
        end
      end else if (update_tag.valid && update_tag.row != update_tag.col
                   && update_slot == 2'(s)) begin
        if (update_tag.imag) begin
          update_im[s] <= update_next;
        end else begin
          update_re[s] <= update_next;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pivot normalization
  // --------------------------------------------------------------------------
  logic [17:0] pivot_base;
  logic [17:0] pivot_one;
  logic [17:0] pivot;
  logic        normal_valid;
  logic [1:0]  normal_col;
  logic        normal_last;
  logic [17:0] normal;
  logic [3:0]  normal_exponent;

  always_ff @(posedge clk) begin
    if (rst || score_start) begin
      pivot_go <= 1'b0;
      pivot_col <= '0;
    end else begin
      pivot_go <= (convert_busy && convert_count == 2'd0)
                  || (update_tag.valid && update_tag.row == update_tag.col && update_tag.last);
      pivot_col <= convert_busy ? 2'd0 : update_tag.col;
    end
  end

  assign pivot_base = residual[pivot_col][17:0];
  assign pivot_one = 18'(17'h10000 >> shift);
  assign pivot = pivot_base < pivot_one ? pivot_one : pivot_base;
  assign pivot_zero_count = leading_zeros(pivot);

  always_ff @(posedge clk) begin
    if (rst || score_start) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= pivot_go;
    end
  end

  always_ff @(posedge clk) begin
    if (pivot_go) begin
      normal_col <= pivot_col;
      normal_last <= pivot_col == rank_index;
      normal <= pivot << pivot_zero_count;
      normal_exponent <= 4'd1 + shift - pivot_zero_count;
    end
  end

  // --------------------------------------------------------------------------
  // Reciprocal
  // --------------------------------------------------------------------------
  logic        reciprocal_start;

  assign reciprocal_start = normal_valid && !normal_last;

  cbs_scorer_reciprocal u_reciprocal (
    .clk      (clk),
    .rst      (rst),
    .start    (reciprocal_start),
    .divisor  (normal),
    .early    (reciprocal_early),
    .done     (reciprocal_done),
    .quotient (reciprocal_value)
  );

  always_ff @(posedge clk) begin
    if (reciprocal_start) begin
      reciprocal_col <= normal_col;
    end
  end

  // --------------------------------------------------------------------------
  // Score
  // --------------------------------------------------------------------------
  logic [9:0] fraction;
  logic       log_valid;
  logic       log_last;
  logic [3:0] log_exponent;

  cbs_scorer_log2 u_log2 (
    .clk      (clk),
    .normal   (normal),
    .fraction (fraction)
  );

  always_ff @(posedge clk) begin
    if (rst || score_start) begin
      log_valid <= 1'b0;
      log_last <= 1'b0;
    end else begin
      log_valid <= normal_valid;
      log_last <= normal_valid && normal_last;
    end
  end

  always_ff @(posedge clk) begin
    if (normal_valid) begin
      log_exponent <= normal_exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || score_start) begin
      score <= '0;
      score_done <= 1'b0;
    end else begin
      score_done <= log_valid && log_last;
      if (log_valid) begin
        score <= score + {2'd0, log_exponent, fraction};
      end
    end
  end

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

  // The next column's updates start only after the last update of the
  // current column has been issued.
  phase_start_idle: assert property (
    @(posedge clk) disable iff (rst || !checks_armed)
    reciprocal_early |-> !phase_busy
  );

  // Form results and factor updates never compete for the operands, so a
  // form result needs no stall.
  form_before_updates: assert property (
    @(posedge clk) disable iff (rst || !checks_armed)
    sum_tag.valid |-> !phase_busy && !reinject
  );
`endif

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic void factor_read(input  logic [1:0]         row,
                                      input  logic [1:0]         col,
                                      output logic signed [19:0] value_re,
                                      output logic signed [19:0] value_im);
    case ({row, col})
      4'b0100: begin
        value_re = first_re[0];
        value_im = first_im[0];
      end
      4'b1000: begin
        value_re = first_re[1];
        value_im = first_im[1];
      end
      4'b1100: begin
        value_re = first_re[2];
        value_im = first_im[2];
      end
      4'b1001: begin
        value_re = update_re[0][19:0];
        value_im = update_im[0][19:0];
      end
      4'b1101: begin
        value_re = update_re[1][19:0];
        value_im = update_im[1][19:0];
      end
      default: begin
        value_re = update_re[2][19:0];
        value_im = update_im[2][19:0];
      end
    endcase
  endfunction

  // Factors (2,1), (3,1) and (3,2) sit in slots 0, 1 and 2.
  function automatic logic [1:0] slot_of(input logic [1:0] row, input logic [1:0] col);
    slot_of = row + col + 2'd1;
  endfunction

  function automatic logic signed [19:0] saturate(input logic signed [37:0] value);
    if (value > 38'sd524287) begin
      saturate = 20'sd524287;
    end else if (value < -38'sd524288) begin
      saturate = -20'sd524288;
    end else begin
      saturate = value[19:0];
    end
  endfunction

  function automatic logic [3:0] common_shift(input logic [28:0] value);
    common_shift = '0;
    for (int b = 18; b < 29; b++) begin
      if (value[b]) begin
        common_shift = 4'(b - 17);
      end
    end
  endfunction

  function automatic logic [3:0] leading_zeros(input logic [17:0] value);
    leading_zeros = '0;
    for (int b = 0; b < 18; b++) begin
      if (value[b]) begin
        leading_zeros = 4'(17 - b);
      end
    end
  endfunction

endmodule
