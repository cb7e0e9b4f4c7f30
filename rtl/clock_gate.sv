// Integrated clock gate with test enable
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic test_mode,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .CLK (clk),
    .GATE(enable | test_mode),
    .SCE (scan_en),
    .GCLK(gclk)
  );

endmodule
