// ============================================================================
// cbs_tb.sv : self-checking top-level testbench of both levels
// ============================================================================
`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Level
// ----------------------------------------------------------------------------
// The design description sets exactly one level define. With neither or both
// the build stops at an undefined macro, because no level is a safe default.
`ifdef CBS_LEVEL_CBS4
  `ifdef CBS_LEVEL_CBS
    `cbs_tb_takes_only_one_of_CBS_LEVEL_CBS_and_CBS_LEVEL_CBS4
  `endif
  `define CBS_TB_TOP    cbs4_top
  `define CBS_TB_CASES  "tests/cases/cbs4/"
`elsif CBS_LEVEL_CBS
  `define CBS_TB_TOP    cbs_top
  `define CBS_TB_CASES  "tests/cases/"
`else
  `cbs_tb_needs_CBS_LEVEL_CBS_or_CBS_LEVEL_CBS4
`endif

module cbs_tb;

  // --------------------------------------------------------------------------
  // Case file records
  // --------------------------------------------------------------------------
  localparam int STIM_DEPTH   = 32768;
  localparam int WORD_DEPTH   = 8192;

  localparam logic [3:0] OP_END     = 4'd0;
  localparam logic [3:0] OP_BEAT    = 4'd1;
  localparam logic [3:0] OP_RESET   = 4'd2;
  localparam logic [3:0] OP_READY   = 4'd3;
  localparam logic [3:0] OP_MONITOR = 4'd4;
  localparam logic [3:0] OP_WAIT    = 4'd5;
  localparam logic [3:0] OP_CONFIG  = 4'd6;
  localparam logic [3:0] OP_SPACING = 4'd7;
  localparam logic [3:0] OP_EMPTY   = 4'hF;

  localparam logic [3:0] TRIGGER_BEAT  = 4'd0;
  localparam logic [3:0] TRIGGER_WORDS = 4'd1;
  localparam logic [3:0] TRIGGER_IDLE  = 4'd2;

  localparam logic [3:0] READY_ALWAYS   = 4'd0;
  localparam logic [3:0] READY_RANDOM   = 4'd1;
  localparam logic [3:0] READY_HOLD_LOW = 4'd2;

  localparam logic [3:0] WAIT_CYCLES = 4'd0;
  localparam logic [3:0] WAIT_WORDS  = 4'd1;
  localparam logic [3:0] WAIT_SEEN   = 4'd2;

  localparam logic [7:0] CONFIG_WINDOW   = 8'd1;
  localparam logic [7:0] CONFIG_WATCHDOG = 8'd2;
  localparam logic [7:0] CONFIG_SPREAD   = 8'd3;

  localparam logic [3:0] TAG_WORD     = 4'd0;
  localparam logic [3:0] TAG_CUT      = 4'd1;
  localparam logic [3:0] TAG_BOUNDARY = 4'd2;
  localparam logic [3:0] TAG_END      = 4'hF;

  localparam int RESET_CYCLES  = 8;
  localparam int SETTLE_CYCLES = 16;
  localparam int DRAIN_CYCLES  = 600;
  localparam int STALL_CYCLES  = 30000;

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------
  string test_name  = "";
  int    seed       = 0;
  real   period_ns  = 0.889;
  string case_base  = "";
  int    period_ps  = 889;
  int    high_ps    = 444;

  logic [159:0] stim     [0:STIM_DEPTH-1];
  logic [67:0]  results  [0:WORD_DEPTH-1];
  logic [67:0]  errors   [0:WORD_DEPTH-1];

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         in_valid  = 1'b0;
  logic         in_first  = 1'b0;
  logic         in_last   = 1'b0;
  logic [127:0] in_data   = '0;
  logic         in_ready;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         rpt_ready = 1'b0;
  logic [15:0]  mon_data;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;

  `CBS_TB_TOP dut (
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

  logic armed;
  int   port_failures;

  cbs_port_check u_port_check (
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
    .armed     (armed),
    .failures  (port_failures)
  );

  // --------------------------------------------------------------------------
  // Clock and cycle count
  // --------------------------------------------------------------------------
  longint  cycle          = 0;
  longint  posedge_ps     = 0;

  // The simulator rounds $realtime to whole units inside a cast, so it is
  // copied to a real first
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  initial begin : clock
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = int'(period_ns * 1000.0);
    end
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps) clk = 1'b1;
      #(high_ps * 1ps) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle      <= cycle + 1;
    posedge_ps <= now_ps();
  end

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (failures + port_failures >= 8) begin
      finish_run("too many failures");
    end
  endtask

  // --------------------------------------------------------------------------
  // Random source (own generator, so gate-level reseeding leaves runs alike)
  // --------------------------------------------------------------------------
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 0) ? 32'h1 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Report ready pattern
  // --------------------------------------------------------------------------
  logic [3:0]  ready_mode     = READY_ALWAYS;
  logic [3:0]  ready_resume   = READY_ALWAYS;
  int          ready_percent  = 100;
  int          ready_hold     = 0;
  logic [31:0] ready_state    = 32'h1;
  logic        ready_enabled  = 1'b0;

  always @(negedge clk) begin
    ready_state = next_random(ready_state);
    if (!ready_enabled) begin
      rpt_ready <= 1'b0;
    end else if (ready_mode == READY_HOLD_LOW) begin
      rpt_ready <= 1'b0;
      ready_hold--;
      if (ready_hold <= 0) begin
        ready_mode = ready_resume;
      end
    end else if (ready_mode == READY_RANDOM) begin
      rpt_ready <= (ready_state % 100) < ready_percent;
    end else begin
      rpt_ready <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Reset bookkeeping
  // --------------------------------------------------------------------------
  // Starts low, so the power-up reset opens no new segment
  logic [4:0] rst_seen       = 5'b00000;
  logic       reset_busy     = 1'b0;
  int         resets_applied = 0;

  // --------------------------------------------------------------------------
  // Report scoreboard
  // --------------------------------------------------------------------------
  int      result_pointer   = 0;
  int      error_pointer    = 0;
  int      segment_results  = 0;
  int      segment_errors   = 0;
  int      total_results    = 0;
  int      total_errors     = 0;
  int      segment          = 0;
  longint  last_activity    = 0;
  longint  result_cycle [0:WORD_DEPTH-1];

  function automatic string describe(input logic [63:0] word);
    if (word[63]) begin
      return $sformatf("error %h (carrier %0d code %0d type %0d sequence %0d)",
                       word, word[62:61], word[60:57], word[56:53], word[52:46]);
    end
    return $sformatf("result %h (carrier %0d subband %0d rank %0d precoder %0d C %0d runs %0d lane %0d index %0d sequence %0d)",
                     word, word[62:61], word[60:55], word[54:53] + 1, word[52:37], word[36:21],
                     word[20:18], word[17:15], word[14:7], word[6:0]);
  endfunction

  // Skip to the next segment of one expected list
  task automatic next_segment(inout int pointer, input string kind, ref logic [67:0] list [0:WORD_DEPTH-1]);
    int missing;
    missing = 0;
    while (list[pointer][67:64] == TAG_WORD) begin
      missing++;
      pointer++;
    end
    if (list[pointer][67:64] == TAG_BOUNDARY && missing != 0) begin
      fail($sformatf("%0d %s words of segment %0d missing at a reset after the segment went quiet",
                     missing, kind, segment));
    end
    if (list[pointer][67:64] == TAG_END) begin
      fail($sformatf("reset at segment %0d is not in the case's %s list", segment, kind));
    end else begin
      pointer++;
    end
    if (missing != 0) begin
      $display("note: segment %0d cut by a reset with %0d %s words still to come", segment, missing, kind);
    end
  endtask

  always @(posedge clk) begin
    logic [63:0] expected;
    rst_seen = {rst_seen[3:0], rst_n};

    // Segment change at the third edge after rst_n falls
    if (rst_seen[3] == 1'b0 && rst_seen[4] == 1'b1 && armed) begin
      next_segment(result_pointer, "result", results);
      next_segment(error_pointer, "error", errors);
      segment++;
      segment_results = 0;
      segment_errors  = 0;
    end

    if (armed && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      last_activity = cycle;
      if (rpt_data[63]) begin
        if (errors[error_pointer][67:64] != TAG_WORD) begin
          fail($sformatf("extra word in segment %0d: %s", segment, describe(rpt_data)));
        end else begin
          expected = errors[error_pointer][63:0];
          if (rpt_data !== expected) begin
            fail($sformatf("error word %0d of segment %0d: expected %s, seen %s",
                           segment_errors, segment, describe(expected), describe(rpt_data)));
          end
          error_pointer++;
        end
        segment_errors++;
        total_errors++;
      end else begin
        if (results[result_pointer][67:64] != TAG_WORD) begin
          fail($sformatf("extra word in segment %0d: %s", segment, describe(rpt_data)));
        end else begin
          expected = results[result_pointer][63:0];
          if (rpt_data !== expected) begin
            fail($sformatf("result word %0d of segment %0d: expected %s, seen %s",
                           segment_results, segment, describe(expected), describe(rpt_data)));
          end
          result_pointer++;
        end
        if (total_results < WORD_DEPTH) begin
          result_cycle[total_results] = cycle;
        end
        segment_results++;
        total_results++;
      end
    end
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      last_activity = cycle;
    end
  end

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------
  typedef struct {
    logic        used;
    string       name;
    int          first;
    int          last;
    int          columns;
    int          minimum;
  } window_t;

  window_t windows [0:2];
  longint  watchdog_cycles = 100000;

  task automatic print_figures();
    for (int k = 0; k < 3; k++) begin
      if (windows[k].used) begin
        if (windows[k].last >= total_results || windows[k].last <= windows[k].first) begin
          fail($sformatf("figure %s: results %0d to %0d not all seen (%0d results)",
                         windows[k].name, windows[k].first, windows[k].last, total_results));
        end else begin
          longint span;
          real    rate;
          span = result_cycle[windows[k].last] - result_cycle[windows[k].first];
          rate = 100.0 * windows[k].columns * (windows[k].last - windows[k].first) / span;
          $display("FIGURE %s %0.2f", windows[k].name, rate);
          if (rate * 100.0 < windows[k].minimum) begin
            fail($sformatf("%s %0.2f is below its limit of %0.2f", windows[k].name, rate,
                           windows[k].minimum / 100.0));
          end
          $display("note: %s over results %0d to %0d, %0d cycles, %0d columns per lane per subband",
                   windows[k].name, windows[k].first, windows[k].last, span, windows[k].columns);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Spread over four tables
  // --------------------------------------------------------------------------
  // Span 0 holds the three-lane count: the three-lane workload's set on lanes
  // 0 to 2 with lane 3 empty. Span 1 holds the same set spread over four
  // tables. The case gives the model's cycles of each span and the rate goal,
  // and the measured ratio must lie within that goal of the model's ratio.
  typedef struct {
    logic   used;
    int     first;
    int     last;
    longint model;
  } span_t;

  span_t   spans [0:1];
  int      spread_goal = 0;

  task automatic print_spread();
    longint measured [0:1];
    real    ratio;
    real    expected;
    real    low;
    real    high;
    if (!spans[0].used && !spans[1].used) begin
      return;
    end
    for (int k = 0; k < 2; k++) begin
      if (!spans[k].used || spans[k].model <= 0 || spans[k].last >= total_results
          || spans[k].last <= spans[k].first || spread_goal <= 0) begin
        fail($sformatf("spread: span %0d (results %0d to %0d, model %0d cycles) not measured, %0d results",
                       k, spans[k].first, spans[k].last, spans[k].model, total_results));
        return;
      end
      measured[k] = result_cycle[spans[k].last] - result_cycle[spans[k].first];
    end
    ratio    = real'(measured[1]) / real'(measured[0]);
    expected = real'(spans[1].model) / real'(spans[0].model);
    low      = expected * spread_goal / 10000.0;
    high     = expected * 10000.0 / spread_goal;
    $display("FIGURE spread_cycles %0d", measured[1]);
    $display("spread over four tables: %0d cycles over results %0d to %0d (model %0d)",
             measured[1], spans[1].first, spans[1].last, spans[1].model);
    $display("three-lane count: %0d cycles over results %0d to %0d (model %0d), three quarters %0.1f",
             measured[0], spans[0].first, spans[0].last, spans[0].model, 0.75 * measured[0]);
    $display("ratio %0.4f, model %0.4f, limits %0.4f to %0.4f", ratio, expected, low, high);
    if (ratio < low || ratio > high) begin
      fail($sformatf("spread ratio %0.4f is outside %0.4f to %0.4f", ratio, low, high));
    end
  endtask

  // --------------------------------------------------------------------------
  // Monitor stimulus and checks
  // --------------------------------------------------------------------------
  // Enable state as the bench knows it: a monitor packet takes effect within
  // a few cycles of leaving the input skid, which the bench cannot see, so a
  // change of the enable is uncertain until SETTLE_CYCLES after three more
  // beats have been taken or after the stream has gone quiet.
  typedef enum logic [1:0] {MON_OFF, MON_ON, MON_RISING, MON_FALLING} mon_state_t;

  mon_state_t  mon_state         = MON_OFF;
  longint      mon_settle_beat   = 0;
  longint      mon_settle_cycle  = 0;
  logic        mon_old_run       = 1'b0;
  logic        mon_new_run       = 1'b0;
  logic [7:0]  mon_trim          = 8'd0;
  logic [15:0] mon_last          = 16'd0;
  int          mon_changes       = 0;
  int          mon_samples       = 0;
  logic        mon_toggle        = 1'b0;
  logic [11:0] mon_jump_previous = 12'd0;
  longint      mon_jump_ps       = -1000000000;
  longint      mon_change_ps     = 0;
  logic        mon_freeze_edge   = 1'b0;
  longint      mon_freeze_ps     = 0;
  int          mon_deadline_hits = 0;
  longint      beats_taken       = 0;

  // Predicted strobe toggles on the anchored grid
  logic        grid_valid        = 1'b0;
  longint      grid_next         = 0;
  longint      grid_period       = 0;
  typedef struct {
    longint  time_ps;
    int      index;
    int      edges;
  } toggle_t;
  toggle_t     pending [$];

  function automatic longint sample_period();
    if (cbs_monitor_stim::period_ps != 0) begin
      return longint'(cbs_monitor_stim::period_ps);
    end
    return 4000 + 50 * longint'(mon_trim);
  endfunction

  task automatic monitor_packet(input logic [127:0] header);
    logic enable;
    enable   = header[8];
    mon_trim = header[23:16];
    if (enable && (mon_state == MON_OFF || mon_state == MON_FALLING)) begin
      mon_old_run = (mon_state == MON_FALLING);
      mon_new_run = 1'b1;
      mon_toggle  = 1'b0;
      mon_state   = MON_RISING;
      grid_valid  = 1'b0;
    end else if (!enable && mon_state != MON_OFF) begin
      // A toggle shortly before the disable takes effect may be dropped
      mon_state       = MON_FALLING;
      grid_valid      = 1'b0;
      mon_freeze_edge = 1'b0;
      pending.delete();
    end else if (enable && cbs_monitor_stim::period_ps == 0) begin
      grid_valid = 1'b0;
    end
    mon_settle_beat  = beats_taken + 3;
    mon_settle_cycle = 0;
  endtask

  task automatic monitor_settle();
    if (mon_state == MON_RISING) begin
      mon_state = MON_ON;
    end else if (mon_state == MON_FALLING) begin
      mon_state   = MON_OFF;
      mon_old_run = 1'b0;
    end
  endtask

  task automatic monitor_reset();
    mon_state       = MON_OFF;
    mon_old_run     = 1'b0;
    mon_new_run     = 1'b0;
    mon_last        = 16'd0;
    mon_samples     = 0;
    mon_toggle      = 1'b0;
    mon_trim        = 8'd0;
    grid_valid      = 1'b0;
    mon_freeze_edge = 1'b0;
    pending.delete();
  endtask

  // One change of mon_data against the samples the monitor can have made
  task automatic monitor_change(input logic [15:0] word);
    logic [11:0] count;
    logic [11:0] previous;
    logic [11:0] step_now;
    logic [11:0] step_before;
    logic        good;
    count       = word[11:0];
    previous    = mon_last[11:0];
    step_now    = 12'd1 + cbs_monitor_stim::jump;
    step_before = 12'd1 + mon_jump_previous;
    mon_changes++;
    if (word[15:12] != mon_last[15:12] + 4'd1) begin
      fail($sformatf("mon_data %h after %h: sample sequence did not advance by one", word, mon_last));
    end
    if (mon_state == MON_OFF) begin
      fail($sformatf("mon_data changed to %h while the monitor is disabled", word));
    end
    if (cbs_monitor_stim::freeze && !mon_freeze_edge && now_ps() > mon_freeze_ps + 6 * period_ps) begin
      fail($sformatf("mon_data changed to %h while the strobe is held at 1", word));
    end
    good = 1'b0;
    if (mon_freeze_edge && count == previous) begin
      good            = 1'b1;
      mon_freeze_edge = 1'b0;
    end else if (mon_new_run && count == cbs_monitor_stim::start_count) begin
      good        = 1'b1;
      mon_new_run = 1'b0;
      mon_old_run = 1'b0;
      mon_toggle  = !mon_toggle;
      mon_samples = 1;
    end else if ((!mon_new_run || mon_old_run) && mon_samples != 0) begin
      if (count == previous + step_now) begin
        good = 1'b1;
      end else if (count == previous + step_before && mon_jump_ps > mon_change_ps - 8 * period_ps) begin
        good = 1'b1;
      end
      mon_toggle = !mon_toggle;
      mon_samples++;
    end
    if (!good) begin
      fail($sformatf("mon_data %h after %h: count %0d is no sample of the monitor (jump %0d, start %0d)",
                     word, mon_last, count, cbs_monitor_stim::jump, cbs_monitor_stim::start_count));
    end
    mon_last      = word;
    mon_change_ps = now_ps();
  endtask

  // Checks at the falling edge, where mon_data is stable
  always @(negedge clk) begin
    if (armed && !rst_seen[2] && rst_seen[3]) begin
      monitor_reset();
    end
    if (armed && rst_seen[3] && rst_seen[2]) begin
      if (mon_data !== mon_last) begin
        monitor_change(mon_data);
      end

      // Settling of the enable
      if (mon_state == MON_RISING || mon_state == MON_FALLING) begin
        if (beats_taken >= mon_settle_beat && mon_settle_cycle == 0) begin
          mon_settle_cycle = cycle + SETTLE_CYCLES;
        end
        if (mon_settle_cycle != 0 && cycle >= mon_settle_cycle) begin
          monitor_settle();
          mon_settle_cycle = 0;
        end
      end

      // Anchored grid
      if (grid_valid && now_ps() >= grid_next) begin
        pending.push_back('{grid_next, mon_changes, 0});
        grid_next += grid_period;
      end

      // Five-edge limit; a toggle at a rising edge counts that edge as the first
      foreach (pending[k]) begin
        if (posedge_ps >= pending[k].time_ps) begin
          pending[k].edges = int'((posedge_ps - pending[k].time_ps) / period_ps) + 1;
        end
      end
      while (pending.size() != 0 && mon_changes > pending[0].index) begin
        if (pending[0].edges < 4) begin
          fail($sformatf("mon_data changed %0d rising edges after the strobe toggle at %0d ps",
                         pending[0].edges, pending[0].time_ps));
        end
        mon_deadline_hits++;
        void'(pending.pop_front());
      end
      if (pending.size() != 0 && pending[0].edges >= 5 && mon_changes <= pending[0].index) begin
        fail($sformatf("mon_data did not change within five rising edges of the strobe toggle at %0d ps",
                       pending[0].time_ps));
        void'(pending.pop_front());
      end
    end
  end

  // Strobe held at 1 by the bench, then released; the monitor's sample
  // loop restarts its period at the release, which anchors the grid
  task automatic monitor_hold(input logic expect_edge, input longint held_ps);
    cbs_monitor_stim::freeze = 1'b1;
    mon_freeze_ps = held_ps;
    grid_valid    = 1'b0;
    if (expect_edge) begin
      mon_freeze_edge = 1'b1;
      pending.push_back('{held_ps, mon_changes, 0});
    end
  endtask

  task automatic monitor_release();
    cbs_monitor_stim::freeze = 1'b0;
    mon_toggle  = 1'b1;
    grid_period = sample_period();
    grid_next   = now_ps() + grid_period + 500;
    grid_valid  = 1'b1;
  endtask

  task automatic monitor_command(input logic [127:0] data);
    logic [19:0] period;
    logic        freeze;
    logic        anchor;
    logic        release_hold;
    period       = data[19:0];
    freeze       = data[76];
    anchor       = data[77];
    release_hold = data[78];
    if (data[79]) begin
      wait_until_change(mon_changes);
      @(negedge clk);
    end
    if (data[43:32] != cbs_monitor_stim::jump) begin
      mon_jump_previous = cbs_monitor_stim::jump;
      mon_jump_ps       = now_ps();
    end
    if (period != cbs_monitor_stim::period_ps) begin
      grid_valid = 1'b0;
    end
    cbs_monitor_stim::period_ps   = period;
    cbs_monitor_stim::start_count = data[31:20];
    cbs_monitor_stim::jump        = data[43:32];
    cbs_monitor_stim::late_mask   = data[55:44];
    cbs_monitor_stim::late_ps     = data[75:56];
    if (release_hold) begin
      monitor_release();
    end else if (freeze && !cbs_monitor_stim::freeze) begin
      monitor_hold(!mon_toggle && mon_state == MON_ON, now_ps());
    end else if (!freeze && cbs_monitor_stim::freeze) begin
      cbs_monitor_stim::freeze = 1'b0;
    end
    if (anchor) begin
      int seen;
      longint hold_until;
      longint held_ps;
      logic [15:0] shown;
      longint limit;

      // The strobe is held as soon as mon_data moves, not at the following
      // falling edges: at a 6.1 ns period a hold two cycles later can land
      // after the next sample's code update, and the monitor then drops it.
      seen   = mon_changes;
      shown  = mon_last;
      limit  = cycle + 4000;
      while (mon_data === shown && cycle <= limit) begin
        @(mon_data or negedge clk);
      end
      cbs_monitor_stim::freeze = 1'b1;
      held_ps       = now_ps();
      mon_freeze_ps = held_ps;
      wait_until_change(seen);
      @(negedge clk);
      monitor_hold(!mon_toggle, held_ps);
      hold_until = now_ps() + sample_period() + 4 * period_ps;
      while (now_ps() < hold_until) begin
        @(negedge clk);
      end
      monitor_release();
    end
  endtask

  task automatic wait_until_change(input int seen);
    longint limit;
    limit = cycle + 4000;
    while (mon_changes == seen) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail("no monitor sample within 4000 cycles while the monitor is enabled");
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus driver
  // --------------------------------------------------------------------------
  // Cycles from the last transfer to the next one, or -1 when not checked
  int     expected_spacing = -1;
  longint last_transfer    = 0;

  task automatic take_beat(input logic first, input logic last, input logic [127:0] data,
                           input int gap);
    longint limit;
    if (gap != 0) begin
      in_valid = 1'b0;
      repeat (gap) @(negedge clk);
    end
    in_valid = 1'b1;
    in_first = first;
    in_last  = last;
    in_data  = data;
    limit = cycle + STALL_CYCLES;
    while (in_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("in_ready low for %0d cycles with beat %0d waiting", STALL_CYCLES, beats_taken));
        finish_run("stream stalled");
      end
    end

    // Taken at the coming rising edge
    if (expected_spacing >= 0 && cycle - last_transfer != expected_spacing) begin
      fail($sformatf("beat %0d transferred %0d cycles after the beat before it, expected %0d",
                     beats_taken, cycle - last_transfer, expected_spacing));
    end
    expected_spacing = -1;
    last_transfer    = cycle;
    beats_taken++;
    if (first && last && data[3:0] == 4'd4) begin
      monitor_packet(data);
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic reset_pulse(input int offset, input int length);
    reset_busy = 1'b1;
    repeat (offset) @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    resets_applied++;
    reset_busy = 1'b0;
  endtask

  task automatic wait_words(input int want_results, input int want_errors, input string why);
    longint limit;
    limit = cycle + STALL_CYCLES;
    while (segment_results < want_results || segment_errors < want_errors) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("%s: %0d of %0d results and %0d of %0d errors after %0d cycles",
                       why, segment_results, want_results, segment_errors, want_errors, STALL_CYCLES));
        return;
      end
    end
  endtask

  task automatic run_reset(input logic [127:0] data);
    logic [3:0] trigger;
    int         offset;
    int         length;
    logic       hold;
    int         words;
    trigger = data[3:0];
    offset  = data[15:8];
    length  = data[23:16];
    hold    = data[24];
    words   = data[47:32];
    if (trigger == TRIGGER_WORDS) begin
      wait_words(0, 0, "reset trigger");
      while (segment_results + segment_errors < words) begin
        @(negedge clk);
        if (cycle - last_activity > STALL_CYCLES) begin
          fail("reset trigger: report words stopped");
          return;
        end
      end
    end else if (trigger == TRIGGER_IDLE) begin
      wait_words(data[79:64], data[95:80], "quiet point before reset");
    end
    if (hold) begin
      fork
        reset_pulse(offset, length);
      join_none
      #0;
    end else begin
      reset_pulse(offset, length);
    end
  endtask

  task automatic run_case();
    int          index;
    logic [159:0] record;
    logic [127:0] data;
    index = 0;
    forever begin
      record = stim[index];
      data   = record[127:0];
      // A spacing record leaves in_valid high between two beats
      if (record[159:156] != OP_BEAT && record[159:156] != OP_SPACING) begin
        in_valid = 1'b0;
        while (reset_busy) begin
          @(negedge clk);
        end
      end
      case (record[159:156])
        OP_END: begin
          return;
        end
        OP_BEAT: begin
          take_beat(record[155], record[154], data, int'(record[153:128]));
        end
        OP_RESET: begin
          run_reset(data);
        end
        OP_READY: begin
          if (data[3:0] == READY_HOLD_LOW) begin
            if (ready_mode != READY_HOLD_LOW) begin
              ready_resume = ready_mode;
            end
            ready_hold = data[47:16];
          end else begin
            ready_percent = data[15:8];
            ready_state   = data[95:64];
          end
          ready_mode = data[3:0];
        end
        OP_MONITOR: begin
          monitor_command(data);
        end
        OP_WAIT: begin
          if (data[3:0] == WAIT_WORDS) begin
            wait_words(data[79:64], data[95:80], $sformatf("wait at record %0d", index));
            repeat (SETTLE_CYCLES) @(negedge clk);
            if (mon_state == MON_RISING || mon_state == MON_FALLING) begin
              monitor_settle();
            end
          end else if (data[3:0] == WAIT_SEEN) begin
            // No wait: the result words of earlier commits must already be out
            if (segment_results < data[79:64]) begin
              fail($sformatf("record %0d: %0d of %0d result words out while error words kept the report busy",
                             index, segment_results, data[79:64]));
            end
          end else begin
            repeat (data[47:16]) @(negedge clk);
          end
        end
        OP_SPACING: begin
          expected_spacing = int'(data[15:0]);
        end
        OP_CONFIG: begin
          if (data[7:0] == CONFIG_WINDOW && data[15:8] < 3) begin
            windows[data[15:8]].used    = 1'b1;
            windows[data[15:8]].first   = data[31:16];
            windows[data[15:8]].last    = data[47:32];
            windows[data[15:8]].columns = data[63:48];
            windows[data[15:8]].minimum = data[79:64];
          end else if (data[7:0] == CONFIG_WATCHDOG) begin
            watchdog_cycles = data[63:32];
          end else if (data[7:0] == CONFIG_SPREAD && data[15:8] < 2) begin
            spans[data[15:8]].used  = 1'b1;
            spans[data[15:8]].first = data[31:16];
            spans[data[15:8]].last  = data[47:32];
            spans[data[15:8]].model = data[79:48];
            spread_goal             = data[95:80];
          end
        end
        default: begin
          fail($sformatf("unknown stimulus record %0d: %h", index, record));
          return;
        end
      endcase
      index++;
      if (index >= STIM_DEPTH) begin
        fail("stimulus has no end record");
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      finish_run("watchdog");
    end
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------
  task automatic finish_run(input string why);
    int total;
    total = failures + port_failures;
    $display("note: %s, %0d cycles, %0d beats, %0d results, %0d errors, %0d resets, %0d monitor samples (%0d timed)",
             test_name, cycle, beats_taken, total_results, total_errors, resets_applied,
             mon_changes, mon_deadline_hits);
    if (total == 0 && why == "") begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures%s%s", total, why == "" ? "" : ", ", why);
    end
    $finish;
  endtask

  task automatic load_case();
    string base;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test= given");
      $finish;
    end
    base = test_name;
    if ($value$plusargs("seed=%d", seed)) begin
      base = $sformatf("%s_seed%0d", test_name, seed);
    end
    case_base = {`CBS_TB_CASES, base};
    foreach (stim[k]) begin
      stim[k] = {OP_EMPTY, 156'd0};
    end
    foreach (results[k]) begin
      results[k] = {TAG_END, 64'd0};
      errors[k]  = {TAG_END, 64'd0};
    end
    $readmemh({case_base, "_stim.hex"}, stim);
    $readmemh({case_base, "_results.hex"}, results);
    $readmemh({case_base, "_errors.hex"}, errors);
    if (stim[0][159:156] == OP_EMPTY) begin
      $display("BENCH FAIL: no stimulus in %s_stim.hex", case_base);
      $finish;
    end
    windows[0] = '{1'b0, "column_rate_pct", 0, 0, 0, 0};
    windows[1] = '{1'b0, "short_table_rate_pct", 0, 0, 0, 0};
    windows[2] = '{1'b0, "one_carrier_rate_pct", 0, 0, 0, 0};
    spans[0]   = '{1'b0, 0, 0, 0};
    spans[1]   = '{1'b0, 0, 0, 0};
  endtask

  initial begin : main
    load_case();

    // Reset from power-up, at the minimum length
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ready_enabled = 1'b1;

    run_case();

    // All words of the last segment, then a quiet tail for extra words
    in_valid = 1'b0;
    while (reset_busy) @(negedge clk);
    begin
      longint limit;
      limit = cycle + STALL_CYCLES;
      while (results[result_pointer][67:64] == TAG_WORD || errors[error_pointer][67:64] == TAG_WORD) begin
        @(negedge clk);
        if (cycle > limit) begin
          fail($sformatf("end of run: %0d results and %0d errors of the last segment still missing (last %s)",
                         count_left(results, result_pointer), count_left(errors, error_pointer),
                         "words listed above"));
          break;
        end
      end
    end
    ready_mode = READY_ALWAYS;
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (results[result_pointer][67:64] != TAG_END || errors[error_pointer][67:64] != TAG_END) begin
      fail("end of run: expected lists hold reset boundaries the run never reached");
    end
    // A toggle less than five edges before the end has not yet had its time
    while (pending.size() != 0 && pending[pending.size() - 1].edges < 5) begin
      void'(pending.pop_back());
    end
    if (pending.size() != 0) begin
      fail($sformatf("end of run: %0d strobe toggles without a mon_data change", pending.size()));
    end
    print_figures();
    print_spread();
    finish_run("");
  end

  function automatic int count_left(ref logic [67:0] list [0:WORD_DEPTH-1], input int pointer);
    int left;
    left = 0;
    while (list[pointer + left][67:64] == TAG_WORD) begin
      left++;
    end
    return left;
  endfunction

endmodule
