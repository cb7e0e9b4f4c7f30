// Port traces of a bench run: every output port, sampled on every falling edge of its own clock.
`timescale 1ns/1ps

module trace_tb;

  dpb_tb bench ();

  always @(negedge bench.pix_clk) begin
    $display("P %0t %h %h", $time, bench.tx_lane_words, bench.pll_freq_word);
  end

  always @(negedge bench.hclk) begin
    $display("H %0t %h %b %b %b", $time, bench.ahb_rdata, bench.ahb_readyout, bench.ahb_resp, bench.irq);
  end

  // scan_out belongs to the shift clocks; in functional runs it is traced on link_clk
  always @(negedge bench.link_clk) begin
    $display("L %0t %h", $time, bench.scan_out);
  end

  // reset pins (link, pixel, register), from which a comparison may start
  initial begin
    $display("R %0t %b%b%b", $time, bench.link_rst_n, bench.pix_rst_n, bench.hresetn);
  end

  always @(bench.link_rst_n or bench.pix_rst_n or bench.hresetn) begin
    $display("R %0t %b%b%b", $time, bench.link_rst_n, bench.pix_rst_n, bench.hresetn);
  end

endmodule
