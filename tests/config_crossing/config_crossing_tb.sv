// Held configuration into the pixel domain's copy over wires of unequal delay
`timescale 1ns/1ps

module config_crossing_tb;

  localparam real HCLK_PERIOD = 20.0;

  localparam int PERIOD_COUNT = 6;
  localparam real PIX_PERIODS [PERIOD_COUNT] = '{12.5, 15.3, 19.7, 24.3, 29.1, 52.6};
  localparam int SPREAD_COUNT = 2;
  localparam int SPREADS_PS [SPREAD_COUNT] = '{500, 1000};

  localparam logic [11:0] VTOTAL_RESET = 12'd2250;
  localparam logic [11:0] HTOTAL_RESET = 12'd550;

  // Copies in a trial: the first write's, the second's and the third's
  localparam int COPIES_PER_TRIAL = 3;

  // clocks and resets
  logic hclk = 1'b0;
  logic pix_clk = 1'b0;
  logic hresetn = 1'b0;
  logic pix_reset_n = 1'b0;
  real pix_period = PIX_PERIODS[0];
  real pix_pause = 0.0;

  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // A pause before an edge sets the pixel clock's phase at the start of each block
  always begin
    if (pix_pause > 0.0) begin
      #(pix_pause);
      pix_pause = 0.0;
    end
    #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  // Register block: TX_VTOTAL and TX_HTOTAL, written as ahb_regs writes a copied register
  logic        config_write = 1'b0;
  logic        write_vtotal = 1'b0;
  logic [11:0] write_value = '0;
  logic [11:0] held_vtotal;
  logic [11:0] held_htotal;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      held_vtotal <= VTOTAL_RESET;
      held_htotal <= HTOTAL_RESET;
    end else if (config_write && write_vtotal) begin
      held_vtotal <= write_value;
    end else if (config_write) begin
      held_htotal <= write_value;
    end
  end

  // Crossing source: the held registers themselves, or config_load's stable word
  logic [23:0] source;
  logic        load;

`ifdef COPY_HELD
  config_load u_load (
    .hclk     (hclk),
    .write    (config_write),
    .dst_clk  (pix_clk),
    .dst_rst_n(pix_reset_n),
    .load     (load)
  );

  assign source = {held_htotal, held_vtotal};
`else
  config_load #(
    .WIDTH      (24),
    .RESET_VALUE({HTOTAL_RESET, VTOTAL_RESET})
  ) u_load (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .write    (config_write),
    .held     ({held_htotal, held_vtotal}),
    .stable   (source),
    .dst_clk  (pix_clk),
    .dst_rst_n(pix_reset_n),
    .load     (load)
  );
`endif

  // Wires to the copy, each with its own transport delay
  real wire_delay [24];
  logic [23:0] arriving;

  for (genvar index = 0; index < 24; index++) begin : gen_wire
    always @(source[index]) arriving[index] <= #(wire_delay[index]) source[index];
  end

  // Pixel-domain copy
  logic [11:0] copy_vtotal;
  logic [11:0] copy_htotal;

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      copy_vtotal <= VTOTAL_RESET;
      copy_htotal <= HTOTAL_RESET;
    end else if (load) begin
      {copy_htotal, copy_vtotal} <= arriving;
    end
  end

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

  // Values of the current trial in the order written, shared with the checks. Index 0 is the value
  // from before the trial.
  logic [11:0] vtotal_values [3];
  logic [11:0] htotal_values [2];
  int vtotal_reached;
  int htotal_reached;
  int trial = 0;
  bit checking = 1'b0;

  int copies = 0;
  int mixed = 0;
  int out_of_order = 0;
  int wrong_ends = 0;
  int uneven_trials = 0;
  int block_copies;
  int block_mixed;
  int copy_in_trial;

  // Index of a copied value among the trial's values, or -1
  function automatic int vtotal_index(logic [11:0] value);
    for (int index = 2; index >= 0; index--) begin
      if (vtotal_values[index] === value) return index;
    end
    return -1;
  endfunction

  function automatic int htotal_index(logic [11:0] value);
    for (int index = 1; index >= 0; index--) begin
      if (htotal_values[index] === value) return index;
    end
    return -1;
  endfunction

  // Copy check. load is steady from just after one rising edge to the next, so a copy is taken on
  // the rising edge after a falling edge that sees it high, and it is read at the falling edge after.
  bit load_seen = 1'b0;

  always @(negedge pix_clk) begin
    if (load_seen && checking) begin
      automatic int vtotal_found = vtotal_index(copy_vtotal);
      automatic int htotal_found = htotal_index(copy_htotal);
      copies++;
      block_copies++;
      copy_in_trial++;
      if (vtotal_found < 0 || htotal_found < 0) begin
        mixed++;
        block_mixed++;
        if (mixed <= 10) begin
          $display("mixed copy: trial %0d, pix_clk %.1f ns, TX_VTOTAL %h from %h %h %h, TX_HTOTAL %h from %h %h",
                   trial, pix_period, copy_vtotal, vtotal_values[0], vtotal_values[1], vtotal_values[2],
                   copy_htotal, htotal_values[0], htotal_values[1]);
        end
      end else if (vtotal_found < vtotal_reached || htotal_found < htotal_reached) begin
        out_of_order++;
        if (out_of_order <= 10) begin
          $display("copy out of order: trial %0d, pix_clk %.1f ns, TX_VTOTAL %h, TX_HTOTAL %h", trial, pix_period,
                   copy_vtotal, copy_htotal);
        end
      end else begin
        vtotal_reached = vtotal_found;
        htotal_reached = htotal_found;
      end
    end
    load_seen = load && pix_reset_n;
  end

  // One configuration write as ahb_regs makes it: config_write for one cycle, the register taken at
  // its end
  task automatic write_register(input bit vtotal, input logic [11:0] value);
    @(posedge hclk);
    config_write <= 1'b1;
    write_vtotal <= vtotal;
    write_value <= value;
    @(posedge hclk);
    config_write <= 1'b0;
  endtask

  // One trial: TX_VTOTAL set to its old value and copied, then TX_HTOTAL, and three hclk cycles
  // later, as the two wait states allow, TX_VTOTAL set to its new value
  task automatic run_trial(int unsigned spread_ps);
    vtotal_values[0] = held_vtotal;
    htotal_values[0] = held_htotal;
    do begin
      vtotal_values[1] = 12'(draw(0, 4095));
      vtotal_values[2] = 12'(draw(0, 4095));
    end while (vtotal_values[1] == vtotal_values[0] || vtotal_values[2] == vtotal_values[1]
               || vtotal_values[2] == vtotal_values[0]);
    do begin
      htotal_values[1] = 12'(draw(0, 4095));
    end while (htotal_values[1] == htotal_values[0]);
    vtotal_reached = 0;
    htotal_reached = 0;
    copy_in_trial = 0;

    for (int index = 0; index < 24; index++) begin
      wire_delay[index] = draw(0, spread_ps) / 1000.0;
    end

    write_register(1'b1, vtotal_values[1]);
    repeat (30) @(posedge hclk);
    write_register(1'b0, htotal_values[1]);
    @(posedge hclk);
    write_register(1'b1, vtotal_values[2]);
    repeat (40 + draw(0, 7)) @(posedge hclk);

    if (copy_vtotal !== vtotal_values[2] || copy_htotal !== htotal_values[1]) begin
      wrong_ends++;
      if (wrong_ends <= 10) begin
        $display("wrong copy: trial %0d ends on TX_VTOTAL %h, TX_HTOTAL %h, not the last written %h %h", trial,
                 copy_vtotal, copy_htotal, vtotal_values[2], htotal_values[1]);
      end
    end
    if (copy_in_trial != COPIES_PER_TRIAL) begin
      uneven_trials++;
      if (uneven_trials <= 10) begin
        $display("trial %0d: %0d copies, not %0d", trial, copy_in_trial, COPIES_PER_TRIAL);
      end
    end
    trial++;
  endtask

  int trials = 4000;
  int max_delay_ps = -1;

  initial begin
    int seed;
    int planned;

    if ($value$plusargs("seed=%d", seed)) random_state ^= seed;
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("max_delay_ps=%d", max_delay_ps));
    planned = COPIES_PER_TRIAL * trials * PERIOD_COUNT * SPREAD_COUNT;
    for (int index = 0; index < 24; index++) wire_delay[index] = 0.0;

    repeat (3) @(posedge hclk);
    hresetn = 1'b1;
    pix_reset_n = 1'b1;
    repeat (20) @(posedge hclk);
    checking = 1'b1;

    for (int period = 0; period < PERIOD_COUNT; period++) begin
      for (int spread = 0; spread < SPREAD_COUNT; spread++) begin
        automatic int spread_ps = max_delay_ps >= 0 ? max_delay_ps : SPREADS_PS[spread];
        pix_period = PIX_PERIODS[period];
        pix_pause = draw(0, 1000 * int'(pix_period)) / 1000.0;
        block_copies = 0;
        block_mixed = 0;
        repeat (trials) run_trial(spread_ps);
        $display("pix_clk %4.1f ns, delays up to %4d ps: %5d copies, %3d mixed", pix_period, spread_ps,
                 block_copies, block_mixed);
      end
    end

    $display("copies %0d of %0d planned, mixed %0d, out of order %0d, wrong at a trial's end %0d", copies, planned,
             mixed, out_of_order, wrong_ends);
    if (copies > 0 && copies == planned && uneven_trials == 0 && mixed == 0 && out_of_order == 0
        && wrong_ends == 0) begin
      $display("CONFIG CROSSING PASS");
      $finish;
    end
    $display("CONFIG CROSSING FAIL");
    $fatal(1);
  end

  // Watchdog
  initial begin
    #2s;
    $display("CONFIG CROSSING FAIL: watchdog");
    $fatal(1);
  end

endmodule
