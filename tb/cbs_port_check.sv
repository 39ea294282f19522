// ============================================================================
// cbs_port_check.sv : port protocol and reset assertions
// ============================================================================
`timescale 1ns/1ps

module cbs_port_check (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [127:0] in_data,
  input  logic         in_ready,

  input  logic         rpt_valid,
  input  logic [63:0]  rpt_data,
  input  logic         rpt_ready,

  input  logic [15:0]  mon_data,

  output logic         armed,
  output int           failures
);

  // --------------------------------------------------------------------------
  // Reset history
  // --------------------------------------------------------------------------
  // seen[0] is the rst_n value that this rising edge samples, seen[k] the one
  // k edges earlier (E0 is the first edge that samples rst_n low, R0 the first
  // that samples it high). The logic takes its reset at E2 to R1, the ports
  // are low in the cycles that end at those edges, and the first cycle after
  // reset starts at R1.
  logic [5:0] seen          = 6'b111111;
  logic       closed        = 1'b0;
  logic       quiet         = 1'b0;
  logic       first_cycle   = 1'b0;
  logic       held_valid    = 1'b0;
  logic [63:0] held_data    = '0;
  logic       held_in       = 1'b0;
  logic [129:0] held_beat   = '0;
  initial armed    = 1'b0;
  initial failures = 0;

  task automatic report(input string message);
    failures++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endtask

  always @(posedge clk) begin
    seen        = {seen[4:0], rst_n};
    closed      = !seen[2];
    quiet       = !seen[2];
    first_cycle = seen[2] && !seen[3];
    if (quiet) begin
      armed = 1'b1;
    end

    // Known control outputs
    if (armed) begin
      assert (!$isunknown(in_ready))
        else report("in_ready unknown after reset");
      assert (!$isunknown(rpt_valid))
        else report("rpt_valid unknown after reset");
      assert (!$isunknown(mon_data))
        else report($sformatf("mon_data unknown after reset (%h)", mon_data));
      assert (!(rpt_valid === 1'b1 && $isunknown(rpt_data)))
        else report($sformatf("rpt_data unknown while rpt_valid (%h)", rpt_data));
    end

    // Closed ports in reset
    if (armed && closed) begin
      assert (!(in_valid === 1'b1 && in_ready === 1'b1))
        else report("in_ transfer at an edge inside the reset");
      assert (!(rpt_valid === 1'b1 && rpt_ready === 1'b1))
        else report("rpt_ transfer at an edge inside the reset");
    end
    if (armed && quiet) begin
      assert (in_ready !== 1'b1)
        else report("in_ready high while the block is in reset");
      assert (rpt_valid !== 1'b1)
        else report("rpt_valid high while the block is in reset");
    end

    // First cycle after reset
    if (armed && first_cycle) begin
      assert (in_ready === 1'b1 && rpt_valid === 1'b0 && mon_data === 16'd0)
        else report($sformatf("first cycle after reset: in_ready %b rpt_valid %b mon_data %h, expected 1, 0, 0000",
                              in_ready, rpt_valid, mon_data));
    end

    // Report port holds its word until taken
    if (armed && !closed && held_valid) begin
      assert (rpt_valid === 1'b1 && rpt_data === held_data)
        else report($sformatf("rpt_ word changed before it was taken: %h then valid %b data %h",
                              held_data, rpt_valid, rpt_data));
    end
    held_valid = armed && !closed && rpt_valid === 1'b1 && rpt_ready !== 1'b1 && seen[0] && seen[1];
    held_data  = rpt_data;

    // Sender holds its beat until taken
    if (held_in) begin
      assert (in_valid === 1'b1 && {in_first, in_last, in_data} === held_beat)
        else report("bench sender dropped or changed a beat before it was taken");
    end
    held_in   = armed && in_valid === 1'b1 && in_ready !== 1'b1 && seen[0];
    held_beat = {in_first, in_last, in_data};
  end

endmodule
