// Four-state reset check: no control output of dpb_top is unknown once its domain has been reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam real LINK_PERIOD = 9.259;
  localparam real PIX_PERIOD  = 12.5;
  localparam real HCLK_PERIOD = 20.0;

  localparam logic [9:0] IDLE_SYMBOL = 10'h0B9;

  localparam logic [11:0] ADDR_ALN_CYCLES = 12'h07C;
  localparam logic [11:0] ADDR_IRQ_EN     = 12'h104;

  // every mapped register, then one unmapped address for the error response
  localparam int REGISTER_COUNT = 40;
  localparam logic [11:0] REGISTERS [REGISTER_COUNT] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014,
    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040,
    12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058,
    12'h060, 12'h064, 12'h068, 12'h06C, 12'h070, 12'h074, 12'h078, 12'h07C, 12'h080,
    12'h100, 12'h104, 12'h108, 12'h110, 12'h114, 12'h118, 12'h11C, 12'h120, 12'h124,
    12'h128
  };

  // clocks, each of which can stop
  logic link_clk = 1'b0;
  logic pix_clk  = 1'b0;
  logic hclk     = 1'b0;
  bit link_running = 1'b0;
  bit pix_running  = 1'b0;
  bit hclk_running = 1'b0;

  always #(LINK_PERIOD / 2.0) link_clk = link_running ? ~link_clk : 1'b0;
  always #(PIX_PERIOD / 2.0)  pix_clk  = pix_running  ? ~pix_clk  : 1'b0;
  always #(HCLK_PERIOD / 2.0) hclk     = hclk_running ? ~hclk     : 1'b0;

  // dut ports
  logic         link_rst_n;
  logic         pix_rst_n;
  logic         hresetn;
  logic [199:0] dp_symbols = {20{IDLE_SYMBOL}};
  logic [319:0] tx_lane_words;
  logic [31:0]  pll_freq_word;
  logic         vbo_htpdn = 1'b1;
  logic         vbo_lockn = 1'b1;
  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = 2'b00;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'd2;
  logic [31:0]  ahb_wdata = '0;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic         irq;
  logic [31:0]  scan_out;

  dpb_top dut (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .dp_symbols    (dp_symbols),
    .pix_clk       (pix_clk),
    .pix_rst_n     (pix_rst_n),
    .tx_lane_words (tx_lane_words),
    .pll_freq_word (pll_freq_word),
    .vbo_htpdn     (vbo_htpdn),
    .vbo_lockn     (vbo_lockn),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_readyout),
    .ahb_rdata     (ahb_rdata),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  // unknown outputs
  int failures = 0;
  int samples = 0;
  string phase = "power-up";

  task automatic report(input string signal, input logic [319:0] value);
    failures++;
    if (failures <= 20) $display("[%0.3f ns] %s: %s unknown (%h)", $realtime, phase, signal, value);
  endtask

  task automatic check_pixel_outputs();
    samples++;
    if ($isunknown(tx_lane_words)) report("tx_lane_words", tx_lane_words);
    if ($isunknown(pll_freq_word)) report("pll_freq_word", 320'(pll_freq_word));
  endtask

  task automatic check_bus_outputs();
    samples++;
    if ($isunknown(ahb_readyout)) report("ahb_readyout", 320'(ahb_readyout));
    if ($isunknown(ahb_resp)) report("ahb_resp", 320'(ahb_resp));
    if ($isunknown(irq)) report("irq", 320'(irq));
    if ($isunknown(ahb_rdata)) report("ahb_rdata", 320'(ahb_rdata));
  endtask

  task automatic check_all();
    check_pixel_outputs();
    check_bus_outputs();
  endtask

  // Sampled at every falling edge, so a value that is unknown for one cycle is seen.
  always @(negedge pix_clk) check_pixel_outputs();
  always @(negedge hclk) check_bus_outputs();

  // bus master
  task automatic next_cycle();
    @(posedge hclk);
    #1;
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    next_cycle();
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_addr  = address;
    next_cycle();
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_wdata = write ? data : 32'h0;
    waits = 0;
    @(negedge hclk);
    while (ahb_readyout !== 1'b1 && waits < 8) begin
      waits++;
      @(negedge hclk);
    end
    if (ahb_readyout !== 1'b1) begin
      failures++;
      $display("[%0.3f ns] %s: transfer at %h never completed", $realtime, phase, address);
    end
  endtask

  task automatic read_map();
    foreach (REGISTERS[index]) transfer(1'b0, REGISTERS[index], '0);
    transfer(1'b0, 12'h200, '0);
    repeat (4) next_cycle();
  endtask

  task automatic run_clocks(input bit link, input bit pix, input bit register);
    link_running = link;
    pix_running  = pix;
    hclk_running = register;
  endtask

  // A domain's clock stops while its reset is held, as it may, and the outputs are judged before it
  // starts again: only the asynchronous reset can have set them.
  task automatic reset_domains(input bit link, input bit pix, input bit register);
    #3.1;
    if (link) link_rst_n = 1'b0;
    if (pix) pix_rst_n = 1'b0;
    if (register) hresetn = 1'b0;
    #40;
    run_clocks(!link, !pix, !register);
    #100;
    check_all();
    run_clocks(1'b1, 1'b1, 1'b1);
    #200;
    if (link) link_rst_n = 1'b1;
    #7.3;
    if (pix) pix_rst_n = 1'b1;
    if (register) begin
      next_cycle();
      hresetn = 1'b1;
    end
  endtask

  // the panel's handshake
  task automatic attach_panel();
    transfer(1'b1, ADDR_ALN_CYCLES, 32'd16);
    transfer(1'b1, ADDR_IRQ_EN, 32'h3FF);
    next_cycle();
    vbo_htpdn = 1'b0;
    repeat (10) next_cycle();
    vbo_lockn = 1'b0;
    repeat (60) next_cycle();
  endtask

  // The resets start unknown and fall at 1 ns: a flop with an asynchronous reset acts on its falling
  // edge, and a level that was low from time zero would leave it unknown.
  initial begin
    #1;
    link_rst_n = 1'b0;
    pix_rst_n  = 1'b0;
    hresetn    = 1'b0;
    #19;
    phase = "all domains in reset, clocks stopped";
    check_all();
    phase = "first reset";
    run_clocks(1'b1, 1'b1, 1'b1);
    #200;
    link_rst_n = 1'b1;
    #7.3;
    pix_rst_n = 1'b1;
    next_cycle();
    hresetn = 1'b1;
    phase = "after the first reset";
    repeat (20) next_cycle();
    read_map();
    attach_panel();

    phase = "link reset";
    reset_domains(1'b1, 1'b0, 1'b0);
    repeat (40) next_cycle();
    read_map();

    phase = "pixel reset";
    reset_domains(1'b0, 1'b1, 1'b0);
    repeat (40) next_cycle();
    read_map();

    phase = "register reset";
    reset_domains(1'b0, 1'b0, 1'b1);
    repeat (40) next_cycle();
    read_map();
    attach_panel();

    phase = "all three resets";
    reset_domains(1'b1, 1'b1, 1'b1);
    repeat (40) next_cycle();
    read_map();

    if (failures == 0) begin
      $display("XCHECK PASS: %0d samples, no unknown output", samples);
      $finish;
    end
    $display("XCHECK FAIL: %0d unknown outputs in %0d samples", failures, samples);
    $fatal(1);
  end

  initial begin
    #200_000;
    $display("XCHECK FAIL: watchdog");
    $fatal(1);
  end

endmodule
