// ============================================================================
// margin_monitor_stub.v : port list of the monitor macro
// ============================================================================

// The body is empty, so its ports are neither read nor driven.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
(* blackbox *)
module margin_monitor (
  input  wire        enable,
  input  wire [7:0]  trim,
  output wire [11:0] code,
  output wire        strobe
);
endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */
