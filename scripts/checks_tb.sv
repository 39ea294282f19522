// ============================================================================
// checks_tb.sv : reset-state and strobe-latency bench of the level's top
// ============================================================================
`timescale 1ns/1ps

// Level's top, period and monitor strobe
// make passes the level's top (CHECKS_TOP) and functional period in ps
// (CHECKS_PERIOD_PS). The level's design description defines CBS_LEVEL_CBS,
// CBS_LEVEL_CBS4, CBS_LEVEL_CBS4_RANK_ECO or CBS_LEVEL_CBS4_SCALE_ECO, which places the monitor. A flat netlist
// (CHECKS_NETLIST) names the four-lane monitor by an escaped name, which the
// trailing space ends.
`ifndef CHECKS_TOP
  `checks_tb_needs_CHECKS_TOP
`endif
`ifndef CHECKS_PERIOD_PS
  `checks_tb_needs_CHECKS_PERIOD_PS
`endif
`ifdef CBS_LEVEL_CBS4_RANK_ECO
  `define CHECKS_FOUR_LANES
`elsif CBS_LEVEL_CBS4_SCALE_ECO
  `define CHECKS_FOUR_LANES
`elsif CBS_LEVEL_CBS4
  `define CHECKS_FOUR_LANES
`endif
`ifdef CHECKS_FOUR_LANES
  `ifdef CHECKS_NETLIST
    `define CHECKS_STROBE dut.\u_cbs.u_margin_monitor .strobe
  `else
    `define CHECKS_STROBE dut.u_cbs.u_margin_monitor.strobe
  `endif
`elsif CBS_LEVEL_CBS
  `define CHECKS_STROBE dut.u_margin_monitor.strobe
`else
  `define CHECKS_STROBE checks_tb_has_no_level_define
`endif

module checks_tb;

  localparam int  PERIOD_PS      = `CHECKS_PERIOD_PS;
  localparam real HALF_PERIOD_NS = PERIOD_PS / 2000.0;
  localparam int  RESET_CYCLES   = 8;
  localparam int  WATCH_CYCLES   = 200;
  localparam int  LATENCY_LIMIT  = 5;

  // A first stage that resolves late costs one edge that a simulation
  // never shows, so the simulated count must leave one edge of the limit.
  localparam int  LATE_RESOLUTION_EDGES = 1;

  // The sample period steps the strobe 37 ps later against the clock at
  // every sample, so 22 to 24 samples cover one clock period.
  localparam int  SAMPLE_PERIOD_PS = 5 * PERIOD_PS + 37;
  localparam int  SAMPLES          = 60;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [127:0] in_data = '0;
  wire          in_ready;
  wire          rpt_valid;
  wire  [63:0]  rpt_data;
  logic         rpt_ready = 1'b1;
  wire  [15:0]  mon_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  `CHECKS_TOP dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .rpt_ready (rpt_ready),
    .mon_data  (mon_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  bit watching = 1'b0;
  int unknown_cycles = 0;
  int watched_cycles = 0;

  always @(negedge clk) begin
    if (watching) begin
      watched_cycles++;
      if ($isunknown({in_ready, rpt_valid, mon_data})) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("unknown in cycle %0d after reset: in_ready %b rpt_valid %b mon_data %h",
                   watched_cycles, in_ready, rpt_valid, mon_data);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Strobe to port
  // --------------------------------------------------------------------------
  int worst_edges = 0;
  int toggles = 0;
  int lost = 0;
  bit timing_strobe = 1'b0;

  task automatic time_toggle(input logic [15:0] start_value);
    int edges = 0;
    while (mon_data === start_value && edges < 4 * LATENCY_LIMIT) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
    end
    if (mon_data === start_value) begin
      lost++;
    end
    if (edges > worst_edges) begin
      worst_edges = edges;
    end
  endtask

  always @(`CHECKS_STROBE) begin
    if (timing_strobe) begin
      toggles++;
      fork
        time_toggle(mon_data);
      join_none
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  task automatic send_header(input logic [127:0] header);
    @(negedge clk);
    in_valid = 1'b1;
    in_first = 1'b1;
    in_last  = 1'b1;
    in_data  = header;
    @(posedge clk);
    while (in_ready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last  = 1'b0;
    in_data  = '0;
  endtask

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "fourstate";
    end

    // Reset
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    watching = 1'b1;

    // Monitor on (type 4, enable bit 8, trim 0)
    repeat (4) @(posedge clk);
    cbs_monitor_stim::period_ps = SAMPLE_PERIOD_PS;
    send_header(128'h104);

    if (test == "fourstate") begin
      repeat (WATCH_CYCLES) @(posedge clk);
      $display("FIGURE fourstate_unknown_cycles %0d", unknown_cycles);
      if (unknown_cycles != 0 || watched_cycles < WATCH_CYCLES) begin
        $display("FAIL a control output was unknown in %0d of %0d cycles after reset",
                 unknown_cycles, watched_cycles);
        $error("control output unknown after reset");
      end else begin
        $display("PASS in_ready, rpt_valid and mon_data known in all %0d cycles after reset",
                 watched_cycles);
      end
    end else begin
      // Skip the first sample, whose reference may not be settled yet
      @(`CHECKS_STROBE);
      timing_strobe = 1'b1;
      repeat (SAMPLES * SAMPLE_PERIOD_PS / PERIOD_PS + 10) @(posedge clk);
      timing_strobe = 1'b0;
      repeat (4 * LATENCY_LIMIT) @(posedge clk);
      $display("strobe toggles %0d, without a port change %0d, unknown cycles %0d",
               toggles, lost, unknown_cycles);
      $display("FIGURE strobe_to_port_cycles %0d", worst_edges);
      if (toggles < SAMPLES - 2 || lost != 0 || unknown_cycles != 0) begin
        $display("FAIL cannot run: %0d strobe toggles, %0d without a port change", toggles, lost);
        $error("latency run incomplete");
      end else if (worst_edges + LATE_RESOLUTION_EDGES > LATENCY_LIMIT) begin
        $display("FAIL %0d simulated edges plus %0d for late resolution is above %0d",
                 worst_edges, LATE_RESOLUTION_EDGES, LATENCY_LIMIT);
        $error("strobe to port too slow");
      end else begin
        $display("PASS %0d simulated edges plus %0d for late resolution is at most %0d",
                 worst_edges, LATE_RESOLUTION_EDGES, LATENCY_LIMIT);
      end
    end
    $finish;
  end

endmodule
