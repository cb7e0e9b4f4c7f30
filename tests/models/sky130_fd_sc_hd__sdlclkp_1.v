// Behavioural stand-in for the kit's scan clock gate, for our own simulations only.
`timescale 1ns/1ps
module sky130_fd_sc_hd__sdlclkp_1 (
  output wire GCLK,
  input  wire SCE,
  input  wire GATE,
  input  wire CLK
);

  reg enable_latched;

  // transparent while the clock is low
  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK) enable_latched = GATE | SCE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
