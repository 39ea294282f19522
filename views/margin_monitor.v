// ============================================================================
// margin_monitor.v : behavioral model of the timing-margin monitor
// ============================================================================
`timescale 1ns/1ps

module margin_monitor (
  input  wire        enable,
  input  wire [7:0]  trim,
  output wire [11:0] code,
  output wire        strobe
);

  // --------------------------------------------------------------------------
  // Oscillator settings
  // --------------------------------------------------------------------------
  localparam int BASE_PERIOD_PS    = 4000;
  localparam int TRIM_STEP_PS      = 50;
  localparam int CODE_TO_STROBE_PS = 500;

  reg  [11:0] code_value;
  reg         toggle;
  reg  [11:0] count;
  reg  [11:0] gray;
  reg  [11:0] late_mask;
  int         period_ps;
  int         late_ps;
  int         elapsed_ps;

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign code   = code_value;
  assign strobe = (enable === 1'b1) && (cbs_monitor_stim::freeze || toggle);

  // --------------------------------------------------------------------------
  // Sample period
  // --------------------------------------------------------------------------
  function automatic int sample_period_ps();
    if (cbs_monitor_stim::period_ps != 0) begin
      return cbs_monitor_stim::period_ps;
    end
    if (^trim === 1'bx) begin
      return BASE_PERIOD_PS;
    end
    return BASE_PERIOD_PS + TRIM_STEP_PS * int'(trim);
  endfunction

  // --------------------------------------------------------------------------
  // Sample sequence
  // --------------------------------------------------------------------------
  // The sequence runs in a child process that is killed when enable falls,
  // so code and strobe drop in the same time step wherever it was. Its delays
  // are set at run time, so the lint rule on delays of unknown value is off.
  /* verilator lint_off ZERODLY */
  task automatic run_samples();
    count = cbs_monitor_stim::start_count;
    #(sample_period_ps() * 1ps);
    forever begin
      period_ps  = sample_period_ps();
      elapsed_ps = 0;

      if (cbs_monitor_stim::freeze) begin
        toggle = 1'b1;
        wait (!cbs_monitor_stim::freeze);
      end else begin
        gray       = count ^ (count >> 1);
        late_mask  = cbs_monitor_stim::late_mask;
        late_ps    = cbs_monitor_stim::late_ps;
        code_value = (code_value & late_mask) | (gray & ~late_mask);
        #(CODE_TO_STROBE_PS * 1ps);
        toggle     = !toggle;
        elapsed_ps = CODE_TO_STROBE_PS;
        if (late_mask != 12'd0) begin
          #(late_ps * 1ps);
          code_value = gray;
          elapsed_ps = elapsed_ps + late_ps;
        end
        count = count + 12'd1 + cbs_monitor_stim::jump;
      end

      if (period_ps > elapsed_ps) begin
        #((period_ps - elapsed_ps) * 1ps);
      end
    end
  endtask
  /* verilator lint_on ZERODLY */

  initial begin
    code_value = 12'd0;
    toggle     = 1'b0;
    forever begin
      wait (enable === 1'b1);
      fork
        run_samples();
        wait (enable !== 1'b1);
      join_any
      disable fork;
      code_value = 12'd0;
      toggle     = 1'b0;
    end
  end

endmodule
