// Shift simulation of the placed netlist: a pattern through every scan chain
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 32;
  localparam int EXTRA = 64;
  localparam real PERIOD = 40.0;

  // per chain: inversion in bit 16, length below
  logic [19:0] chain_table [CHAINS];
  int lengths [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  logic clock = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  dpb_top dut (
    .link_clk      (clock),
    .link_rst_n    (1'b1),
    .dp_symbols    (200'd0),
    .pix_clk       (clock),
    .pix_rst_n     (1'b1),
    .tx_lane_words (),
    .pll_freq_word (),
    .vbo_htpdn     (1'b1),
    .vbo_lockn     (1'b1),
    .hclk          (clock),
    .hresetn       (1'b1),
    .ahb_sel       (1'b0),
    .ahb_addr      (12'd0),
    .ahb_trans     (2'd0),
    .ahb_write     (1'b0),
    .ahb_size      (3'd2),
    .ahb_wdata     (32'd0),
    .ahb_ready     (1'b1),
    .ahb_rdata     (),
    .ahb_readyout  (),
    .ahb_resp      (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2.0) clock = ~clock;

  // pushed bits, one word per cycle, every chain a bit of it
  logic [31:0] pushed [$];
  int compared [CHAINS];
  int wrong [CHAINS];

  initial begin
    string table_file;
    int failures;
    if (!$value$plusargs("chains=%s", table_file)) table_file = "build/scan/chains.hex";
    $readmemh(table_file, chain_table);
    foreach (chain_table[chain]) begin
      if ($isunknown(chain_table[chain])) begin
        $display("SCAN FAIL: no length for chain %0d in %s", chain, table_file);
        $fatal(1);
      end
      lengths[chain] = int'(chain_table[chain][15:0]);
      inverted[chain] = chain_table[chain][16];
      if (lengths[chain] > longest) longest = lengths[chain];
      compared[chain] = 0;
      wrong[chain] = 0;
    end

    // Bits go in at the falling edge and come out at a later falling edge, clear of the rising one.
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clock);
      foreach (lengths[chain]) begin
        if (cycle >= lengths[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pushed[cycle - lengths[chain]][chain] ^ inverted[chain])) begin
            wrong[chain]++;
            if (wrong[chain] == 1)
              $display("chain %0d: cycle %0d out %b, expected %b", chain, cycle, scan_out[chain],
                       pushed[cycle - lengths[chain]][chain] ^ inverted[chain]);
          end
        end
      end
      scan_in = $urandom;
      pushed.push_back(scan_in);
    end

    failures = 0;
    foreach (lengths[chain]) begin
      $display("chain %2d: %4d flops, %3d bits compared, %3d wrong", chain, lengths[chain], compared[chain],
               wrong[chain]);
      if (wrong[chain] > 0 || compared[chain] < EXTRA) failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, longest + EXTRA);
      $finish;
    end
    $display("SCAN FAIL: %0d of %0d chains broken", failures, CHAINS);
    $fatal(1);
  end

endmodule
