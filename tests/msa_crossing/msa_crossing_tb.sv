// MSA values from the link parser to the clock steering's mailbox over wires of unequal delay
`timescale 1ns/1ps

module msa_crossing_tb;

  localparam real LINK_PERIOD = 9.259;
  localparam real HCLK_PERIOD = 20.0;

  localparam int PERIOD_COUNT = 4;
  localparam real PIX_PERIODS [PERIOD_COUNT] = '{12.5, 25.0, 50.0, 52.6};
  localparam int SPREAD_COUNT = 2;
  localparam int SPREADS_PS [SPREAD_COUNT] = '{500, 1000};

  localparam logic [7:0] BS = 8'hBC;
  localparam logic [7:0] BE = 8'hFB;
  localparam logic [7:0] SS = 8'h5C;
  localparam logic [7:0] SE = 8'hFD;

  // MSA body bytes other than Mvid and Nvid, per lane, from the fourth byte on (3840 x 2160 CTA)
  localparam logic [7:0] TIMING [4][6] = '{
    '{8'h11, 8'h30, 8'h08, 8'hCA, 8'h00, 8'h58},
    '{8'h01, 8'h80, 8'h00, 8'h52, 8'h00, 8'h0A},
    '{8'h0F, 8'h00, 8'h08, 8'h70, 8'h00, 8'h00},
    '{8'h00, 8'h00, 8'h00, 8'h20, 8'h00, 8'h00}
  };

  // clocks and resets
  logic link_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic hclk = 1'b0;
  logic link_reset_n = 1'b0;
  logic pix_reset_n = 1'b0;
  logic hresetn = 1'b0;
  real pix_period = PIX_PERIODS[0];
  real pix_pause = 0.0;

  always #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // A pause before an edge sets the pixel clock's phase at the start of each block
  always begin
    if (pix_pause > 0.0) begin
      #(pix_pause);
      pix_pause = 0.0;
    end
    #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  // parser
  logic [159:0] lane_data = '0;
  logic [19:0]  lane_control = '0;
  logic [23:0]  parser_mvid;
  logic [23:0]  parser_nvid;
  logic         parser_toggle;

  link_parser u_parser (
    .link_clk    (link_clk),
    .link_reset_n(link_reset_n),
    .lane_data   (lane_data),
    .lane_control(lane_control),
    .aligned     (1'b1),
    .descramble  (),
    .data        (),
    .count       (),
    .line_start  (),
    .line_end    (),
    .frame_start (),
    .frame_event (),
    .msa_mvid    (parser_mvid),
    .msa_nvid    (parser_nvid),
    .msa_toggle  (parser_toggle),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .bus_read    (1'b0),
    .bus_addr    (10'd0),
    .bus_write   (1'b0),
    .bus_waddr   (10'd0),
    .bus_wdata   (32'd0),
    .config_write(1'b0),
    .rdata       (),
    .msa_new     ()
  );

  // Wires between the two, each with its own transport delay. The toggle gets one too, since its
  // wire is routed as freely as the values'.
  real mvid_delay [24];
  real nvid_delay [24];
  real toggle_delay = 0.0;
  logic [23:0] steer_mvid;
  logic [23:0] steer_nvid;
  logic        steer_toggle;

  for (genvar index = 0; index < 24; index++) begin : gen_wire
    always @(parser_mvid[index]) steer_mvid[index] <= #(mvid_delay[index]) parser_mvid[index];
    always @(parser_nvid[index]) steer_nvid[index] <= #(nvid_delay[index]) parser_nvid[index];
  end

  always @(parser_toggle) steer_toggle <= #(toggle_delay) parser_toggle;

  // clock steering
  // The configuration input is config_load on 875b247 and config_write on the current RTL, so it
  // meets the bench signal of its own name through .* and stays low.
  logic [31:0] pll_freq_word;
  logic        config_load = 1'b0;
  logic        config_write = 1'b0;

  clock_steer u_steer (
    .pix_clk      (pix_clk),
    .pix_reset_n  (pix_reset_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .bus_read     (1'b0),
    .bus_addr     (10'd0),
    .bus_write    (1'b0),
    .bus_waddr    (10'd0),
    .bus_wdata    (32'd0),
    .rdata        (),
    .link_up      (1'b1),
    .msa_toggle   (steer_toggle),
    .msa_mvid     (steer_mvid),
    .msa_nvid     (steer_nvid),
    .lvds         (1'b0),
    .line_start   (1'b0),
    .fill_rows    (9'd0),
    .pll_freq_word(pll_freq_word),
    .*
  );

  // random draws
  logic [31:0] random_state = 32'h2545F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned draw(int unsigned low, int unsigned high);
    return low + next_random() % (high - low + 1);
  endfunction

  // V-by-One nominal word, eight pixels a cycle
  function automatic logic [31:0] nominal_word(logic [23:0] mvid, logic [23:0] nvid);
    logic [63:0] word;
    if (nvid == 0) return '1;
    word = (64'd540 << 20) * mvid / (64'(nvid) * 8);
    return word > 64'hFFFF_FFFF ? '1 : word[31:0];
  endfunction

  // symbol stream, one entry a symbol time with its byte on each lane
  typedef struct packed {
    logic            control;
    logic [3:0][7:0] lanes;
  } symbol_t;

  symbol_t line [$];

  function automatic void put_all(logic control, logic [7:0] value);
    line.push_back(symbol_t'{control, {4{value}}});
  endfunction

  function automatic void put_packet(logic [23:0] mvid, logic [23:0] nvid);
    logic [3:0][8:0][7:0] body;
    for (int lane = 0; lane < 4; lane++) begin
      body[lane][0] = mvid[23:16];
      body[lane][1] = mvid[15:8];
      body[lane][2] = mvid[7:0];
      for (int position = 3; position < 9; position++) body[lane][position] = TIMING[lane][position - 3];
    end
    body[3][3] = nvid[23:16];
    body[3][4] = nvid[15:8];
    body[3][5] = nvid[7:0];

    put_all(1'b1, SS);
    put_all(1'b1, SS);
    for (int position = 0; position < 9; position++) begin
      line.push_back(symbol_t'{1'b0, {body[3][position], body[2][position], body[1][position], body[0][position]}});
    end
    put_all(1'b1, SE);
  endfunction

  task automatic send_line();
    while (line.size() % 5 != 0) put_all(1'b0, 8'h00);
    while (line.size() > 0) begin
      logic [159:0] cycle_data;
      logic [19:0] cycle_control;
      for (int slot = 0; slot < 5; slot++) begin
        symbol_t symbol = line.pop_front();
        for (int lane = 0; lane < 4; lane++) begin
          cycle_data[8 * (5 * lane + slot) +: 8] = symbol.lanes[lane];
          cycle_control[5 * lane + slot] = symbol.control;
        end
      end
      @(posedge link_clk);
      lane_data <= cycle_data;
      lane_control <= cycle_control;
    end
  endtask

  // current trial, shared with the checks
  logic [23:0] first_mvid;
  logic [23:0] first_nvid;
  logic [23:0] second_mvid;
  logic [23:0] second_nvid;
  int spacing;
  int trial = 0;

  int captures = 0;
  int mixed = 0;
  int wrong_words = 0;
  int block_captures;
  int block_mixed;
  int first_taken_second = 0;
  int uneven_trials = 0;
  int capture_in_trial;

  // One trial is one line: the two packets in its blanking, SEs spacing link cycles apart, then an
  // active line long enough for both divisions to end.
  task automatic run_trial(int unsigned spread_ps, int unsigned tail_cycles);
    int first_end;
    int second_end;
    int skew_bit;
    int skew_ps;

    first_mvid = draw(1, 24'hFFFFFF);
    first_nvid = draw(1, 24'hFFFFFF);
    do begin
      second_mvid = draw(1, 24'hFFFFFF);
      second_nvid = draw(1, 24'hFFFFFF);
    end while (second_mvid == first_mvid || second_nvid == first_nvid);
    spacing = draw(2, 47);

    for (int index = 0; index < 24; index++) begin
      mvid_delay[index] = draw(0, spread_ps) / 1000.0;
      nvid_delay[index] = draw(0, spread_ps) / 1000.0;
    end
    toggle_delay = draw(0, spread_ps) / 1000.0;
    if ($value$plusargs("skew_bit=%d", skew_bit) && $value$plusargs("skew_ps=%d", skew_ps)) begin
      if (skew_bit < 24) mvid_delay[skew_bit] = skew_ps / 1000.0;
      else nvid_delay[skew_bit - 24] = skew_ps / 1000.0;
    end
    capture_in_trial = 0;

    // Blanking header, then filler that puts the first SE in a random slot. Two packets need 12
    // symbols, so a spacing of two link cycles needs that SE in slot 0 to 2.
    put_all(1'b1, BS);
    put_all(1'b0, 8'h01);
    put_all(1'b0, first_mvid[7:0]);
    put_all(1'b0, 8'h00);
    repeat (draw(0, 8)) put_all(1'b0, 8'h00);
    while (spacing == 2 && (line.size() + 11) % 5 > 2) put_all(1'b0, 8'h00);
    put_packet(first_mvid, first_nvid);
    first_end = line.size() - 1;

    do begin
      second_end = 5 * (first_end / 5 + spacing) + draw(0, 4);
    end while (second_end - first_end < 12);
    repeat (second_end - first_end - 12) put_all(1'b0, 8'h00);
    put_packet(second_mvid, second_nvid);

    repeat (draw(1, 9)) put_all(1'b0, 8'h00);
    put_all(1'b1, BE);
    repeat (5 * (tail_cycles + draw(0, 15))) put_all(1'b0, 8'hA5);
    send_line();

    if (pll_freq_word !== nominal_word(second_mvid, second_nvid)) begin
      wrong_words++;
      if (wrong_words <= 10) begin
        $display("wrong word: trial %0d ends on %h, not the newest packet's %h", trial, pll_freq_word,
                 nominal_word(second_mvid, second_nvid));
      end
    end
    if (capture_in_trial != 2) begin
      uneven_trials++;
      if (uneven_trials <= 10) $display("trial %0d: %0d captures, not 2", trial, capture_in_trial);
    end
    trial++;
  endtask

  // Every new word must be one packet's
  always @(pll_freq_word) begin
    if (pix_reset_n && pll_freq_word !== nominal_word(first_mvid, first_nvid)
        && pll_freq_word !== nominal_word(second_mvid, second_nvid)) begin
      wrong_words++;
      if (wrong_words <= 10) $display("wrong word: trial %0d, %h of no packet", trial, pll_freq_word);
    end
  end

  // Mailbox check, one pixel cycle after each MSA event
  always @(posedge pix_clk) begin
    if (pix_reset_n && u_steer.msa_event) begin
      @(negedge pix_clk);
      captures++;
      block_captures++;
      capture_in_trial++;
      if ({u_steer.mailbox_mvid, u_steer.mailbox_nvid} === {second_mvid, second_nvid}) begin
        if (capture_in_trial == 1) first_taken_second++;
      end else if ({u_steer.mailbox_mvid, u_steer.mailbox_nvid} !== {first_mvid, first_nvid}) begin
        mixed++;
        block_mixed++;
        if (mixed <= 10) begin
          $display("mixed capture: trial %0d, pix_clk %.1f ns, spacing %0d, Mvid %h Nvid %h from %h %h and %h %h",
                   trial, pix_period, spacing, u_steer.mailbox_mvid, u_steer.mailbox_nvid,
                   first_mvid, first_nvid, second_mvid, second_nvid);
        end
      end
    end
  end

  int trials = 10000;
  int max_delay_ps = -1;

  initial begin
    int seed;
    int planned;

    if ($value$plusargs("seed=%d", seed)) random_state ^= seed;
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("max_delay_ps=%d", max_delay_ps));
    planned = 2 * trials * PERIOD_COUNT * SPREAD_COUNT;

    repeat (3) @(posedge link_clk);
    link_reset_n = 1'b1;
    pix_reset_n = 1'b1;
    hresetn = 1'b1;
    repeat (20) @(posedge link_clk);

    for (int period = 0; period < PERIOD_COUNT; period++) begin
      for (int spread = 0; spread < SPREAD_COUNT; spread++) begin
        automatic int spread_ps = max_delay_ps >= 0 ? max_delay_ps : SPREADS_PS[spread];
        pix_period = PIX_PERIODS[period];
        pix_pause = draw(0, 1000 * int'(pix_period)) / 1000.0;
        block_captures = 0;
        block_mixed = 0;
        repeat (trials) run_trial(spread_ps, 60 + int'(100.0 * pix_period / LINK_PERIOD));
        $display("pix_clk %4.1f ns, delays up to %4d ps: %5d captures, %3d mixed", pix_period, spread_ps,
                 block_captures, block_mixed);
      end
    end

    $display("captures %0d of %0d planned, mixed %0d, first flips that took the second packet %0d, wrong words %0d",
             captures, planned, mixed, first_taken_second, wrong_words);
    if (captures > 0 && captures == planned && uneven_trials == 0 && mixed == 0 && wrong_words == 0) begin
      $display("MSA CROSSING PASS");
      $finish;
    end
    $display("MSA CROSSING FAIL");
    $fatal(1);
  end

  // Watchdog
  initial begin
    #2s;
    $display("MSA CROSSING FAIL: watchdog");
    $fatal(1);
  end

endmodule
