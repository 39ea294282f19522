// ============================================================================
// fakeram_256x64.v : simulation model of the 256x64 SRAM macro
// ============================================================================
`timescale 1ns/1ps

module fakeram_256x64 (
  output reg  [63:0]  rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [63:0]  wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [63:0] memory [0:255];

  // Read before write. The output is unknown after a cycle without ce_in, as
  // in the kit's fakeram models, to avoid a design relying on a held value.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
