// ============================================================================
// fakeram7_256x32.v : simulation model of the 256x32 SRAM macro
// ============================================================================
`timescale 1ns/1ps

module fakeram7_256x32 (
  output reg  [31:0]  rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [31:0]  wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [31:0] memory [0:255];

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
