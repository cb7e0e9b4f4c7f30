// The sign-off bench around a design with another engine count, which that bench may not set itself.
`timescale 1ns/1ps

module engines_tb #(
  parameter int ENGINES = 5
);

  dpb_tb bench ();

  defparam bench.dut.NUM_ENGINES = ENGINES;

endmodule
