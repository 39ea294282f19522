// ============================================================================
// cbs_scorer_reciprocal.sv : exact reciprocal by radix-2 restoring division
// ============================================================================
module cbs_scorer_reciprocal (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [17:0] divisor,
  output logic        early,
  output logic        done,
  output logic [18:0] quotient
);

  // --------------------------------------------------------------------------
  // Division steps
  // --------------------------------------------------------------------------
  // quotient = floor(2^35 / divisor) for divisor in [2^17, 2^18). The two
  // leading quotient bits are 01, or 10 with no remainder for 2^17. The
  // start cycle takes bit 16, and each of eight further cycles takes two.
  logic [17:0] held;
  logic [17:0] remainder;
  logic [3:0]  count;
  logic        busy;

  logic        smallest;
  logic [17:0] start_remainder;
  logic [17:0] first_remainder;
  logic        first_bit;
  logic [17:0] middle_remainder;
  logic        middle_bit;
  logic [17:0] next_remainder;
  logic        next_bit;

  assign smallest = divisor == 18'h20000;
  assign start_remainder = smallest ? 18'd0 : 18'd0 - divisor;

  always_comb begin
    step(start_remainder, divisor, first_remainder, first_bit);
    step(remainder, held, middle_remainder, middle_bit);
    step(middle_remainder, held, next_remainder, next_bit);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held <= divisor;
      remainder <= first_remainder;
      quotient <= {16'd0, smallest, ~smallest, first_bit};
    end else if (busy) begin
      remainder <= next_remainder;
      quotient <= {quotient[16:0], middle_bit, next_bit};
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && count == 4'd8;
      if (start) begin
        busy <= 1'b1;
        count <= 4'd1;
      end else if (busy) begin
        busy <= count != 4'd8;
        count <= count + 4'd1;
      end
    end
  end

  assign early = busy && count == 4'd7;

  // --------------------------------------------------------------------------
  // One restoring step
  // --------------------------------------------------------------------------
  function automatic void step(input  logic [17:0] partial,
                               input  logic [17:0] denominator,
                               output logic [17:0] reduced,
                               output logic        bit_out);
    logic [18:0] doubled;
    logic [17:0] trial;
    doubled = {partial, 1'b0};
    trial = doubled[17:0] - denominator;
    bit_out = doubled >= {1'b0, denominator};
    reduced = bit_out ? trial : doubled[17:0];
  endfunction

endmodule
