// The sign-off bench around the second revision with another engine count, and the queue's peak.
`timescale 1ns/1ps

module eco_tb #(
  parameter int ENGINES = 7
);

  dpb_tb bench ();

  defparam bench.dut.NUM_ENGINES = ENGINES;

  int peak = 0;

  always @(negedge bench.link_clk) begin
    if (int'(bench.dut.u_queue.occupancy) > peak) peak = int'(bench.dut.u_queue.occupancy);
  end

  final $display("QUEUE PEAK %0d", peak);

endmodule
