// ============================================================================
// clock_gates_open_clock.v : a gated netlist with one flip-flop's clock open
// ============================================================================
// Input of make clock-gates-bad: the count must fail on the flip-flop
// without a CLK connection.
module clock_gates_open_clock (clk, en, d, q);
  input clk;
  input en;
  input [1:0] d;
  output [1:0] q;
  wire gated;

  ICGx1_ASAP7_75t_R clockgate$_1 (
    .GCLK(gated),
    .CLK(clk),
    .ENA(en),
    .SE(1'b0)
  );
  DFFHQNx1_ASAP7_75t_R \u_cbs.u_ingress.held_q[0]  (
    .CLK(gated),
    .D(d[0]),
    .QN(q[0])
  );
  DFFHQNx1_ASAP7_75t_R \u_cbs.u_ingress.held_q[1]  (
    .D(d[1]),
    .QN(q[1])
  );
endmodule
