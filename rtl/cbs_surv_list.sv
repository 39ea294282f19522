// ============================================================================
// cbs_surv_list.sv : survivor list, one 256x32 single-port RAM
// ============================================================================
module cbs_surv_list
  import cbs_pkg::*;
#(
  parameter bit CLOCK_GATE = 1'b0
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              clock_en,
  input  logic              ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [SURV_W-1:0] wdata,
  output logic [SURV_W-1:0] rdata
);

  // Macro clock
  // clock_en must come from a register that is high in every cycle with ce
  // high. A same-cycle ce would reach the gate too late.
  logic ram_clk;

  if (CLOCK_GATE) begin : gen_clock_gate
    cbs_clock_gate u_clock_gate (
      .clk     (clk),
      .en      (clock_en),
      .test_en (scan_en),
      .gclk    (ram_clk)
    );
  end else begin : gen_clock_free
    assign ram_clk = clk;
  end

  fakeram7_256x32 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
