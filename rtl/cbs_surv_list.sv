// ============================================================================
// cbs_surv_list.sv : survivor list, one 256x32 single-port RAM
// ============================================================================
module cbs_surv_list
  import cbs_pkg::*;
(
  input  logic              clk,
  input  logic              ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [SURV_W-1:0] wdata,
  output logic [SURV_W-1:0] rdata
);

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
