// ============================================================================
// cbs_lockstep_tb.sv : lock-step comparison of cbs4_top and cbs4_lp_top
// ============================================================================
`timescale 1ns/1ps

module cbs_lockstep_tb;

  // --------------------------------------------------------------------------
  // Case file records
  // --------------------------------------------------------------------------
  localparam int STIM_DEPTH = 32768;
  localparam int WORD_DEPTH = 8192;

  localparam logic [3:0] OP_END     = 4'd0;
  localparam logic [3:0] OP_BEAT    = 4'd1;
  localparam logic [3:0] OP_RESET   = 4'd2;
  localparam logic [3:0] OP_READY   = 4'd3;
  localparam logic [3:0] OP_MONITOR = 4'd4;
  localparam logic [3:0] OP_WAIT    = 4'd5;
  localparam logic [3:0] OP_CONFIG  = 4'd6;
  localparam logic [3:0] OP_SPACING = 4'd7;
  localparam logic [3:0] OP_EMPTY   = 4'hF;

  localparam logic [3:0] TRIGGER_WORDS = 4'd1;
  localparam logic [3:0] TRIGGER_IDLE  = 4'd2;

  localparam logic [3:0] READY_ALWAYS   = 4'd0;
  localparam logic [3:0] READY_RANDOM   = 4'd1;
  localparam logic [3:0] READY_HOLD_LOW = 4'd2;

  localparam logic [3:0] WAIT_WORDS = 4'd1;
  localparam logic [3:0] WAIT_SEEN  = 4'd2;

  localparam logic [3:0] TAG_WORD = 4'd0;
  localparam logic [3:0] TAG_END  = 4'hF;

  localparam string CASE_FOLDER = "tests/cases/cbs4/";
  localparam int    CASE_COUNT  = 12;

  localparam int RESET_CYCLES  = 8;
  localparam int SETTLE_CYCLES = 16;
  localparam int DRAIN_CYCLES  = 600;
  localparam int STALL_CYCLES  = 30000;
  localparam int PERIOD_PS     = 889;
  localparam int HIGH_PS       = 444;

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------
  // +test=workload replays the sustained workload as the locked bench does.
  // +test=random +seed=N replays every case file in an order drawn from the
  // seed, with random valid gaps, beat withdrawal, idle data and rpt_ready
  // back-pressure, and a reset between files at a random point.
  string  test_name   = "";
  int     seed        = 0;
  logic   randomized  = 1'b0;
  longint max_cycles  = 4000000;

  logic [159:0] stim  [0:STIM_DEPTH-1];
  logic [67:0]  words [0:WORD_DEPTH-1];

  string case_names [0:CASE_COUNT-1] = '{
    "back_to_back", "commits", "drop_header", "framing", "monitor", "random_seed1",
    "random_seed2", "reset", "spread", "survivors", "tables", "workload"
  };

  // --------------------------------------------------------------------------
  // Shared inputs
  // --------------------------------------------------------------------------
  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         in_valid  = 1'b0;
  logic         in_first  = 1'b0;
  logic         in_last   = 1'b0;
  logic [127:0] in_data   = '0;
  logic         rpt_ready = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;

  // --------------------------------------------------------------------------
  // Reference and low-power grade
  // --------------------------------------------------------------------------
  logic         reference_in_ready;
  logic         reference_rpt_valid;
  logic [63:0]  reference_rpt_data;
  logic [15:0]  reference_mon_data;
  logic [15:0]  reference_scan_out;

  logic         grade_in_ready;
  logic         grade_rpt_valid;
  logic [63:0]  grade_rpt_data;
  logic [15:0]  grade_mon_data;
  logic [15:0]  grade_scan_out;

  cbs4_top u_reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_data   (in_data),
    .in_ready  (reference_in_ready),
    .rpt_valid (reference_rpt_valid),
    .rpt_data  (reference_rpt_data),
    .rpt_ready (rpt_ready),
    .mon_data  (reference_mon_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (reference_scan_out)
  );

  cbs4_lp_top u_grade (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_data   (in_data),
    .in_ready  (grade_in_ready),
    .rpt_valid (grade_rpt_valid),
    .rpt_data  (grade_rpt_data),
    .rpt_ready (rpt_ready),
    .mon_data  (grade_mon_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (grade_scan_out)
  );

  // --------------------------------------------------------------------------
  // Clock and cycle count
  // --------------------------------------------------------------------------
  longint cycle = 0;

  initial begin : clock
    forever begin
      #((PERIOD_PS - HIGH_PS) * 1ps) clk = 1'b1;
      #(HIGH_PS * 1ps) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Random sources
  // --------------------------------------------------------------------------
  // Own generator, one state for each consumer, so that the run does not
  // depend on the order in which the simulator wakes the processes
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 0) ? 32'h1 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [31:0] order_state    = 32'h1;
  logic [31:0] gap_state      = 32'h1;
  logic [31:0] pressure_state = 32'h1;
  logic [31:0] idle_state     = 32'h1;
  logic [31:0] scan_state     = 32'h1;

  function automatic logic [31:0] draw(inout logic [31:0] state, input int unsigned range);
    state = next_random(state);
    return state % range;
  endfunction

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------
  task automatic fail(input string message);
    $error("LOCKSTEP FAIL %s seed %0d cycle %0d: %s", test_name, seed, cycle, message);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Output comparison
  // --------------------------------------------------------------------------
  // Every output is a register output, so one look per cycle at the falling
  // edge sees every value it takes. The comparison starts when the power-up
  // reset is released and covers the later resets too.
  logic   armed    = 1'b0;
  longint compared = 0;

  function automatic string value_text(input logic [63:0] value, input int width);
    case (width)
      1:       return $sformatf("1'b%b", value[0]);
      16:      return $sformatf("16'h%h", value[15:0]);
      default: return $sformatf("64'h%h", value);
    endcase
  endfunction

  function automatic string differs(input string port, input logic [63:0] reference,
                                    input logic [63:0] grade, input int width);
    if (reference === grade) begin
      return "";
    end
    return $sformatf(" port %s: cbs4_top %s, cbs4_lp_top %s;", port, value_text(reference, width),
                     value_text(grade, width));
  endfunction

  always @(negedge clk) begin
    string text;
    if (armed) begin
      text = {differs("in_ready", 64'(reference_in_ready), 64'(grade_in_ready), 1),
              differs("rpt_valid", 64'(reference_rpt_valid), 64'(grade_rpt_valid), 1),
              differs("rpt_data", reference_rpt_data, grade_rpt_data, 64),
              differs("mon_data", 64'(reference_mon_data), 64'(grade_mon_data), 16),
              differs("scan_out", 64'(reference_scan_out), 64'(grade_scan_out), 16)};
      if (text != "") begin
        $error("LOCKSTEP MISMATCH %s seed %0d cycle %0d:%s", test_name, seed, cycle, text);
        $finish;
      end
      compared++;
    end
  end

  // --------------------------------------------------------------------------
  // Macro clock edges of the grade
  // --------------------------------------------------------------------------
  // Counted at the macros' clock pins over the compared cycles. A grade whose
  // macro clocks of one kind run in every cycle has no gate in effect there,
  // and its lock-step pass would prove nothing, so the run fails.
  longint bank_edges  = 0;
  longint table_edges = 0;
  longint list_edges  = 0;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank_edges
    always @(posedge u_grade.u_cbs.u_gram_store.gen_bank[bank].u_bank.u_ram.clk) begin
      if (armed) begin
        bank_edges++;
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_edges
    always @(posedge u_grade.u_cbs.gen_lane[lane].u_lane.u_table.u_ram.clk) begin
      if (armed) begin
        table_edges++;
      end
    end
    always @(posedge u_grade.u_cbs.gen_lane[lane].u_lane.u_list.u_ram.clk) begin
      if (armed) begin
        list_edges++;
      end
    end
  end

  task automatic check_macro_clocks();
    real cycles;
    cycles = real'(compared);
    $display("note: macro clock duty of cbs4_lp_top: Gram banks %0.2f%%, tables %0.2f%%, lists %0.2f%% of %0d cycles",
             100.0 * bank_edges / (8.0 * cycles), 100.0 * table_edges / (4.0 * cycles),
             100.0 * list_edges / (4.0 * cycles), compared);
    if (bank_edges >= 8 * compared || table_edges >= 4 * compared || list_edges >= 4 * compared) begin
      fail("a kind of macro clock of cbs4_lp_top runs in every cycle, so no clock gate is in effect");
    end
  endtask

  // --------------------------------------------------------------------------
  // Scan inputs
  // --------------------------------------------------------------------------
  // scan_en stays low, so the random values on scan_in must not show
  always @(negedge clk) begin
    scan_state = next_random(scan_state);
    scan_in <= randomized ? scan_state[15:0] : 16'd0;
  end

  // --------------------------------------------------------------------------
  // Report ready pattern
  // --------------------------------------------------------------------------
  // The case file's pattern, and in a random run the seed's back-pressure on
  // top: a share of low cycles and, now and then, a long low stretch.
  logic [3:0]  ready_mode       = READY_ALWAYS;
  logic [3:0]  ready_resume     = READY_ALWAYS;
  int          ready_percent    = 100;
  int          ready_hold       = 0;
  logic [31:0] ready_state      = 32'h1;
  logic        ready_enabled    = 1'b0;
  int          pressure_percent = 100;
  int          pressure_hold    = 0;
  logic        pressure_ready;

  always @(negedge clk) begin
    ready_state    = next_random(ready_state);
    pressure_state = next_random(pressure_state);
    pressure_ready = 1'b1;
    if (randomized) begin
      if (pressure_hold > 0) begin
        pressure_ready = 1'b0;
        pressure_hold--;
      end else if (pressure_state[31:24] == 8'd0) begin
        pressure_hold = 16 + int'(pressure_state[8:0]);
      end else begin
        pressure_ready = (pressure_state[23:0] % 100) < pressure_percent;
      end
    end
    if (!ready_enabled) begin
      rpt_ready <= 1'b0;
    end else if (ready_mode == READY_HOLD_LOW) begin
      rpt_ready <= 1'b0;
      ready_hold--;
      if (ready_hold <= 0) begin
        ready_mode = ready_resume;
      end
    end else if (ready_mode == READY_RANDOM) begin
      rpt_ready <= ((ready_state % 100) < ready_percent) && pressure_ready;
    end else begin
      rpt_ready <= pressure_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Report and beat counts
  // --------------------------------------------------------------------------
  // A segment runs from one reset to the next; it changes at the third edge
  // after rst_n falls, when the ports have left their last transfer.
  logic [4:0] rst_seen        = 5'b00000;
  logic       reset_busy      = 1'b0;
  int         resets_applied  = 0;
  int         segment_results = 0;
  int         segment_errors  = 0;
  int         total_results   = 0;
  int         total_errors    = 0;
  longint     beats_taken     = 0;
  longint     last_activity   = 0;

  always @(posedge clk) begin
    rst_seen = {rst_seen[3:0], rst_n};
    if (rst_seen[3] == 1'b0 && rst_seen[4] == 1'b1) begin
      segment_results = 0;
      segment_errors  = 0;
    end
    if (armed && reference_rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      last_activity = cycle;
      if (reference_rpt_data[63]) begin
        segment_errors++;
        total_errors++;
      end else begin
        segment_results++;
        total_results++;
      end
    end
    if (armed && in_valid === 1'b1 && reference_in_ready === 1'b1) begin
      last_activity = cycle;
      beats_taken++;
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
    end
  end

  // --------------------------------------------------------------------------
  // Monitor stimulus
  // --------------------------------------------------------------------------
  // Both instances hold their own monitor model, and both models read the
  // one stimulus package, so their strobes and codes are identical.
  logic [7:0] monitor_trim = 8'd0;

  function automatic longint sample_period();
    if (cbs_monitor_stim::period_ps != 0) begin
      return longint'(cbs_monitor_stim::period_ps);
    end
    return 4000 + 50 * longint'(monitor_trim);
  endfunction

  task automatic monitor_defaults();
    cbs_monitor_stim::period_ps   = 0;
    cbs_monitor_stim::start_count = 12'd0;
    cbs_monitor_stim::jump        = 12'd0;
    cbs_monitor_stim::late_mask   = 12'd0;
    cbs_monitor_stim::late_ps     = 0;
    cbs_monitor_stim::freeze      = 1'b0;
    monitor_trim                  = 8'd0;
  endtask

  task automatic wait_monitor_change();
    logic [15:0] shown;
    longint      limit;
    shown = reference_mon_data;
    limit = cycle + 4000;
    while (reference_mon_data === shown) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail("no monitor sample within 4000 cycles while the case expects one");
      end
    end
  endtask

  task automatic monitor_command(input logic [127:0] data);
    longint hold_until;
    if (data[79]) begin
      wait_monitor_change();
      @(negedge clk);
    end
    cbs_monitor_stim::period_ps   = data[19:0];
    cbs_monitor_stim::start_count = data[31:20];
    cbs_monitor_stim::jump        = data[43:32];
    cbs_monitor_stim::late_mask   = data[55:44];
    cbs_monitor_stim::late_ps     = data[75:56];
    if (data[78]) begin
      cbs_monitor_stim::freeze = 1'b0;
    end else begin
      cbs_monitor_stim::freeze = data[76];
    end

    // Anchor: hold the strobe from the next code change for one sample
    // period, then release it
    if (data[77]) begin
      wait_monitor_change();
      cbs_monitor_stim::freeze = 1'b1;
      hold_until = cycle + sample_period() / PERIOD_PS + 5;
      while (cycle < hold_until) begin
        @(negedge clk);
      end
      cbs_monitor_stim::freeze = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus driver
  // --------------------------------------------------------------------------
  int gap_percent  = 0;
  int gap_longest  = 1;
  int idle_percent = 0;

  // Beat fields while in_valid is low: held in a replay, random otherwise
  task automatic idle_inputs();
    in_valid = 1'b0;
    if (randomized) begin
      in_first = idle_state[0];
      idle_state = next_random(idle_state);
      in_last  = idle_state[0];
      for (int k = 0; k < 4; k++) begin
        idle_state = next_random(idle_state);
        in_data[32*k +: 32] = idle_state;
      end
    end
  endtask

  function automatic int extra_gap();
    if (!randomized) begin
      return 0;
    end
    gap_state = next_random(gap_state);
    if (gap_state[31:25] == 7'd0) begin
      return 30 + int'(gap_state[8:0]);
    end
    if ((gap_state[19:0] % 100) < gap_percent) begin
      return 1 + int'(gap_state[24:20]) % gap_longest;
    end
    return 0;
  endfunction

  task automatic take_beat(input logic first, input logic last, input logic [127:0] data,
                           input int gap);
    longint limit;
    int     idle;
    idle = gap + extra_gap();
    if (idle != 0) begin
      repeat (idle) begin
        idle_inputs();
        @(negedge clk);
      end
    end

    // A beat that waits for in_ready may be withdrawn for a cycle
    limit = cycle + STALL_CYCLES;
    forever begin
      in_valid = 1'b1;
      in_first = first;
      in_last  = last;
      in_data  = data;
      if (reference_in_ready === 1'b1) begin
        break;
      end
      if (randomized && draw(gap_state, 100) < idle_percent) begin
        idle_inputs();
      end
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("in_ready low for %0d cycles with beat %0d waiting", STALL_CYCLES, beats_taken));
      end
    end

    if (first && last && data[3:0] == 4'd4) begin
      monitor_trim = data[23:16];
    end
    @(negedge clk);
    idle_inputs();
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
      end
    end
  endtask

  task automatic run_reset(input logic [127:0] data);
    int   offset;
    int   length;
    logic hold;
    offset = data[15:8];
    length = data[23:16];
    hold   = data[24];
    if (data[3:0] == TRIGGER_WORDS) begin
      wait_words(0, 0, "reset trigger");
      while (segment_results + segment_errors < data[47:32]) begin
        @(negedge clk);
        if (cycle - last_activity > STALL_CYCLES) begin
          fail("reset trigger: report words stopped");
        end
      end
    end else if (data[3:0] == TRIGGER_IDLE) begin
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

  // Words of a case's last segment, from its expected lists: the run waits
  // for them, since a search job can keep the ports quiet for long spells
  int case_results = 0;
  int case_errors  = 0;

  function automatic int last_segment(input string file);
    int count;
    foreach (words[k]) begin
      words[k] = {TAG_END, 64'd0};
    end
    $readmemh(file, words);
    count = 0;
    for (int k = 0; k < WORD_DEPTH && words[k][67:64] != TAG_END; k++) begin
      count = (words[k][67:64] == TAG_WORD) ? count + 1 : 0;
    end
    return count;
  endfunction

  task automatic wait_case_words(input string name);
    wait_words(case_results, case_errors, $sformatf("end of %s", name));
  endtask

  task automatic run_case(input string name);
    int           index;
    logic [159:0] record;
    logic [127:0] data;
    foreach (stim[k]) begin
      stim[k] = {OP_EMPTY, 156'd0};
    end
    $readmemh({CASE_FOLDER, name, "_stim.hex"}, stim);
    if (stim[0][159:156] == OP_EMPTY) begin
      fail($sformatf("no stimulus in %s%s_stim.hex", CASE_FOLDER, name));
    end
    case_results = last_segment({CASE_FOLDER, name, "_results.hex"});
    case_errors  = last_segment({CASE_FOLDER, name, "_errors.hex"});
    index = 0;
    forever begin
      record = stim[index];
      data   = record[127:0];
      if (record[159:156] != OP_BEAT && record[159:156] != OP_SPACING) begin
        idle_inputs();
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
            wait_words(data[79:64], data[95:80], $sformatf("%s record %0d", name, index));
            repeat (SETTLE_CYCLES) @(negedge clk);
          end else if (data[3:0] != WAIT_SEEN) begin
            repeat (data[47:16]) @(negedge clk);
          end
        end
        OP_SPACING, OP_CONFIG: begin
        end
        default: begin
          fail($sformatf("unknown record %0d of %s: %h", index, name, record));
        end
      endcase
      index++;
      if (index >= STIM_DEPTH) begin
        fail($sformatf("%s has no end record", name));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Random run settings
  // --------------------------------------------------------------------------
  task automatic shuffle_cases();
    string swap;
    int    other;
    for (int k = CASE_COUNT - 1; k > 0; k--) begin
      other = int'(draw(order_state, k + 1));
      swap = case_names[k];
      case_names[k] = case_names[other];
      case_names[other] = swap;
    end
  endtask

  // Drawn again for every case file, so that one seed covers several mixes
  task automatic draw_traffic();
    gap_percent      = int'(draw(order_state, 60));
    gap_longest      = 1 + int'(draw(order_state, 12));
    idle_percent     = int'(draw(order_state, 40));
    pressure_percent = 25 + int'(draw(order_state, 76));
  endtask

  // Between case files the stream stops, the block runs on for a random
  // time, in mid-job or after the case's last word, and is reset at the
  // minimum length
  task automatic case_boundary(input string name);
    idle_inputs();
    if (draw(order_state, 2) == 0) begin
      wait_case_words(name);
    end
    repeat (draw(order_state, 1500)) @(negedge clk);
    while (reset_busy) @(negedge clk);
    reset_pulse(0, RESET_CYCLES);
    monitor_defaults();
    ready_mode = READY_ALWAYS;
    repeat (4) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------
  int cases_run = 0;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
    end
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if (test_name == "random") begin
      if (!$value$plusargs("seed=%d", seed)) begin
        fail("+test=random needs +seed=N");
      end
      randomized = 1'b1;
      order_state    = next_random(32'h9E3779B9 ^ seed);
      gap_state      = next_random(32'h85EBCA6B ^ seed);
      pressure_state = next_random(32'hC2B2AE35 ^ seed);
      idle_state     = next_random(32'h27D4EB2F ^ seed);
      scan_state     = next_random(32'h165667B1 ^ seed);
      shuffle_cases();
    end else if (test_name != "workload") begin
      fail($sformatf("unknown test %s", test_name));
    end
    monitor_defaults();

    // Power-up reset at the minimum length
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    armed = 1'b1;
    ready_enabled = 1'b1;

    if (randomized) begin
      for (int k = 0; k < CASE_COUNT; k++) begin
        draw_traffic();
        if (k != 0) begin
          case_boundary(case_names[k - 1]);
        end
        $display("note: case %0d %s, gaps %0d%% up to %0d, withdrawn %0d%%, rpt_ready %0d%%",
                 k, case_names[k], gap_percent, gap_longest, idle_percent, pressure_percent);
        run_case(case_names[k]);
        cases_run++;
      end
    end else begin
      run_case("workload");
      cases_run++;
    end

    // Every word of the last segment, then a quiet tail with rpt_ready high
    idle_inputs();
    while (reset_busy) @(negedge clk);
    wait_case_words(cases_run == CASE_COUNT ? case_names[CASE_COUNT - 1] : "workload");
    randomized = 1'b0;
    ready_mode = READY_ALWAYS;
    while (cycle - last_activity < DRAIN_CYCLES) begin
      @(negedge clk);
    end

    if (total_results + total_errors == 0) begin
      fail("no report word seen");
    end
    check_macro_clocks();
    $display("LOCKSTEP PASS %s seed %0d: %0d cycles compared, %0d reports seen (%0d results, %0d errors), %0d beats, %0d case files, %0d resets",
             test_name, seed, compared, total_results + total_errors, total_results, total_errors,
             beats_taken, cases_run, resets_applied);
    $finish;
  end

endmodule
