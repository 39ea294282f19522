// ============================================================================
// cbs_gram_bank.sv : one 64x256 Gram bank macro
// ============================================================================
module cbs_gram_bank #(
  parameter bit CLOCK_GATE = 1'b0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         clock_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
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

  fakeram7_64x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
