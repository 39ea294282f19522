// ============================================================================
// macro_duty.sv : macro clock and enable counts, bound into wrappers
// ============================================================================
`timescale 1ns/1ps

module cbs_macro_duty #(
  parameter string KIND = "macro"
) (
  input logic clk,
  input logic rst,
  input logic ce,
  input logic clock_en,
  input logic ram_clk
);

  // Counting starts after the first reset, as the block's own assertions do
  logic    armed = 1'b0;
  longint  cycles;
  longint  ce_cycles;
  longint  enable_cycles;
  longint  misses;
  longint  ram_edges;

  initial begin
    cycles        = 0;
    ce_cycles     = 0;
    enable_cycles = 0;
    misses        = 0;
    ram_edges     = 0;
  end

  always @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
    end else if (armed) begin
      cycles        <= cycles + 1;
      ce_cycles     <= ce_cycles + longint'(ce);
      enable_cycles <= enable_cycles + longint'(clock_en);
      if (ce && !clock_en) begin
        misses <= misses + 1;
        $display("macro_duty: MISS %s %m at %0t, ce high with the clock enable low", KIND, $time);
      end
    end
  end

  // Edges that reach the macro, to hold the gate to its enable
  always @(posedge ram_clk) begin
    if (armed && !rst) begin
      ram_edges <= ram_edges + 1;
    end
  end

  final begin
    $display("macro_duty: %s %m cycles %0d ce %0d enable %0d edges %0d misses %0d",
             KIND, cycles, ce_cycles, enable_cycles, ram_edges, misses);
  end

endmodule

// The block's reset is taken from the bench's DUT, the four-lane grade
`define CBS_MACRO_DUTY_RESET cbs_tb.dut.u_grade.u_cbs.rst

bind cbs_gram_bank cbs_macro_duty #(.KIND("bank")) u_macro_duty (
  .clk      (clk),
  .rst      (`CBS_MACRO_DUTY_RESET),
  .ce       (ce),
  .clock_en (clock_en),
  .ram_clk  (ram_clk)
);

bind cbs_hyp_table cbs_macro_duty #(.KIND("table")) u_macro_duty (
  .clk      (clk),
  .rst      (`CBS_MACRO_DUTY_RESET),
  .ce       (ce),
  .clock_en (clock_en),
  .ram_clk  (ram_clk)
);

bind cbs_surv_list cbs_macro_duty #(.KIND("list")) u_macro_duty (
  .clk      (clk),
  .rst      (`CBS_MACRO_DUTY_RESET),
  .ce       (ce),
  .clock_en (clock_en),
  .ram_clk  (ram_clk)
);
