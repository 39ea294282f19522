// ============================================================================
// cbs_hyp_table.sv : hypothesis table, one 256x64 single-port RAM
// ============================================================================
module cbs_hyp_table
  import cbs_pkg::*;
(
  input  logic               clk,
  input  logic               ce,
  input  logic               we,
  input  logic [7:0]         addr,
  input  logic [ENTRY_W-1:0] wdata,
  output logic [ENTRY_W-1:0] rdata
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
