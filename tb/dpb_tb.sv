// Sweetflag-DPB top-level testbench: plays a generated case against dpb_top and checks it.
`timescale 1ns/1ps

module dpb_tb;

  localparam int SCRIPT_DEPTH = 2048;
  localparam int SYMBOL_DEPTH = 32768;
  localparam int WORD_DEPTH   = 16384;
  localparam int TABLE_DEPTH  = 1024;

  // script operations, one 128-bit entry each: op, a[23:0], b, c, d
  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_WRITE       = 8'h01;
  localparam logic [7:0] OP_READ        = 8'h02;
  localparam logic [7:0] OP_IDLE        = 8'h03;
  localparam logic [7:0] OP_GHOST       = 8'h04;
  localparam logic [7:0] OP_WAIT_LINK   = 8'h05;
  localparam logic [7:0] OP_WAIT_PIX    = 8'h06;
  localparam logic [7:0] OP_WAIT_FRAMES = 8'h07;
  localparam logic [7:0] OP_RESET       = 8'h08;
  localparam logic [7:0] OP_PINS        = 8'h09;
  localparam logic [7:0] OP_FREQ        = 8'h0A;
  localparam logic [7:0] OP_IRQ         = 8'h0B;
  localparam logic [7:0] OP_FIGURE      = 8'h0C;
  localparam logic [7:0] OP_WATCH       = 8'h0E;
  localparam logic [7:0] OP_NOTE        = 8'h0F;
  localparam logic [7:0] OP_WAIT_LINE   = 8'h10;
  localparam logic [7:0] OP_BLANK       = 8'h11;
  localparam logic [7:0] OP_LOCKN       = 8'h12;
  localparam logic [7:0] OP_TRACE       = 8'h13;
  localparam logic [7:0] OP_RESET_AT    = 8'h14;
  localparam logic [7:0] OP_FRAMES_BY   = 8'h15;
  localparam logic [7:0] OP_HEADER      = 8'hF0;

  localparam logic [39:0] CDR_WORD   = 40'hAAAAAAAAAA;
  localparam logic [39:0] ALN_MINUS  = 40'hAAAAAAA97C;
  localparam logic [39:0] ALN_PLUS   = 40'hAAAAAAAA83;

  // clocks and resets
  real link_period = 9.259;
  real pix_period  = 12.5;
  real hclk_period = 20.0;

  logic link_clk = 1'b0;
  logic pix_clk  = 1'b0;
  logic hclk     = 1'b0;
  logic link_rst_n = 1'b0;
  logic pix_rst_n  = 1'b0;
  logic hresetn    = 1'b0;

  // dut ports
  logic [199:0] dp_symbols;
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
  logic         ahb_ready;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  // the fabric returns HREADYOUT as HREADY, except where a case holds it low for another slave
  logic hold_ready_low = 1'b0;
  assign ahb_ready = ahb_readyout & ~hold_ready_low;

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
    .ahb_ready     (ahb_ready),
    .ahb_rdata     (ahb_rdata),
    .ahb_readyout  (ahb_readyout),
    .ahb_resp      (ahb_resp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // case files
  string test_name;
  string case_dir;
  logic [127:0] script [0:SCRIPT_DEPTH-1];
  logic [199:0] symbols [0:SYMBOL_DEPTH-1];
  logic [319:0] words [0:WORD_DEPTH-1];
  logic [63:0]  frame_table [0:TABLE_DEPTH-1];

  int errors = 0;
  int symbol_count = 0;
  int symbol_start = 0;
  int expected_frames = 0;
  longint watchdog_ns = 0;
  bit loaded = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", link_period)) ;
    if ($value$plusargs("pix_period_ns=%f", pix_period)) ;
    case_dir = {"tests/cases/", test_name};
    for (int index = 0; index < SCRIPT_DEPTH; index++) script[index] = '0;
    for (int index = 0; index < TABLE_DEPTH; index++) frame_table[index] = '0;
    $readmemh({case_dir, "/script.hex"}, script);
    $readmemh({case_dir, "/symbols.hex"}, symbols);
    $readmemh({case_dir, "/words.hex"}, words);
    $readmemh({case_dir, "/frames.hex"}, frame_table);
    if (script[0][127:120] !== OP_HEADER) begin
      $display("BENCH FAIL %s: no case files in %s", test_name, case_dir);
      $finish;
    end
    watchdog_ns     = longint'(script[0][95:64]) * 1000;
    expected_frames = int'(script[0][63:32]);
    symbol_count    = int'(script[0][31:0]);
    symbol_start    = int'(script[0][119:96]);
    loaded = 1'b1;
    $display("case %s: %0d link cycles of symbols, %0d output frames, watchdog %0d us",
             test_name, symbol_count, expected_frames, script[0][95:64]);
  end

  // clocks
  // A domain's clock may stop while its reset is held. A stopped clock stays low and restarts on the
  // same grid, so the edges after it are where they would have been.
  bit link_stopped = 1'b0;
  bit pix_stopped = 1'b0;

  initial begin
    #1;
    forever #(link_period / 2.0) link_clk = link_stopped ? 1'b0 : ~link_clk;
  end

  initial begin
    #3;
    forever #(pix_period / 2.0) pix_clk = pix_stopped ? 1'b0 : ~pix_clk;
  end

  initial begin
    #5;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // link symbols: D0.0 on every lane until the case's first word, then one word per link cycle
  localparam logic [9:0] IDLE_SYMBOL = 10'h0B9;
  localparam logic [9:0] BAD_SYMBOL  = 10'h000;
  int link_count = 0;
  initial dp_symbols = {20{IDLE_SYMBOL}};

  // Spoiled input: code errors on every lane while the link domain is in reset. The domain leaves
  // reset on the second link clock edge after link_rst_n rises, so the symbols sampled on that edge
  // are spoiled too and the first ones it takes are the case's again.
  bit link_spoil = 1'b0;
  int link_edges_released = 0;
  always @(posedge link_clk) begin
    if (!link_rst_n) link_edges_released <= 0;
    else link_edges_released <= link_edges_released + 1;
  end

  // Every input is driven away from the rising edge and every output sampled at the falling edge, so
  // that no simulator's ordering of processes within an edge can change what the design sees.
  always @(negedge link_clk) begin
    if (link_spoil && link_rst_n && link_edges_released >= 2) link_spoil = 1'b0;
    if (loaded && link_count >= symbol_start) begin
      if (link_count - symbol_start < symbol_count) dp_symbols <= symbols[link_count - symbol_start];
      else dp_symbols <= symbols[symbol_count - 1];
    end
    if (link_spoil) dp_symbols <= {20{BAD_SYMBOL}};
    link_count <= link_count + 1;
  end

  // output checker state, shared with the sequencer
  int pix_count = 0;
  int frames_done = 0;
  int watch_requests = 0;
  int watch_done = 0;
  int watch_kind = 0;
  int watch_length = 0;
  int watch_timeout = 0;
  bit watch_exact = 1'b0;
  bit freq_monitor = 1'b0;
  logic [31:0] freq_low = '0;
  logic [31:0] freq_high = '0;

  // expected output frames, compared cycle by cycle from each frame's first word
  typedef enum int {SEEK, RUN, DONE} compare_state_t;
  compare_state_t compare_state = SEEK;
  int table_index = 0;
  int line_entry = 0;
  int lines_left = 0;
  int line_cycle = 0;
  int line_length = 0;
  int line_base = 0;
  bit line_checked = 1'b0;
  int mismatches = 0;
  int frame_number = 0;
  int line_number = 0;

  // A frame is taken as found when at least half of the lanes that carry anything match, so that one
  // wrong lane is reported as a mismatch instead of hiding the whole frame.
  function automatic bit sync_match(input logic [319:0] word, input logic [319:0] expected);
    int carrying;
    int matching;
    carrying = 0;
    matching = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (expected[40 * lane +: 40] != '0) begin
        carrying++;
        if (word[40 * lane +: 40] === expected[40 * lane +: 40]) matching++;
      end
    end
    return matching > 0 && 2 * matching >= carrying;
  endfunction

  function automatic bit is_aln(input logic [39:0] lane_word);
    return lane_word == ALN_MINUS || lane_word == ALN_PLUS;
  endfunction

  function automatic int classify(input logic [319:0] word);
    bit cdr = 1'b1;
    bit aln = 1'b1;
    if (word == '0) return 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (word[40 * lane +: 40] != CDR_WORD) cdr = 1'b0;
      if (!is_aln(word[40 * lane +: 40]) || word[40 * lane +: 40] != word[39:0]) aln = 1'b0;
    end
    if (cdr) return 1;
    if (aln) return 2;
    return 3;
  endfunction

  task automatic open_line();
    logic [63:0] entry;
    entry = frame_table[line_entry];
    line_checked = entry[48];
    line_length  = int'(entry[47:32]);
    line_base    = int'(entry[31:0]);
  endtask

  task automatic next_frame();
    table_index = table_index + 2 + int'(frame_table[table_index][47:32]);
    frames_done++;
    frame_number++;
    compare_state = (frame_table[table_index][63:56] == 8'h01) ? SEEK : DONE;
  endtask

  // lane word trace from a vbo_lockn change driven on pix_clk
  int pulse_anchor = -1;
  bit trace_armed = 1'b0;
  bit trace_tail_data = 1'b0;
  bit trace_hold = 1'b0;
  int trace_offset = 0;
  int trace_count = 0;
  int trace_base = 0;
  int trace_mismatches = 0;

  logic [319:0] previous_word = '0;
  int watch_run = 0;
  int watch_wait = 0;
  bit watch_active = 1'b0;

  // pixel reset after the first: outputs are judged from its assertion on
  bit pix_started = 1'b0;
  bit pix_reset_reported = 1'b0;
  always @(posedge pix_rst_n) begin
    pix_started = 1'b1;
    pix_reset_reported = 1'b0;
  end

  // blanking check: lane words zero apart from the allowed bits of lanes 0 and 1, counted in pixel
  // cycles out of reset
  int blank_left = 0;
  logic [319:0] blank_allowed = '0;

  int show_from = -1;
  int show_count = 0;
  initial begin
    if ($value$plusargs("show_from=%d", show_from)) ;
    if ($value$plusargs("show_count=%d", show_count)) ;
  end

  always @(negedge pix_clk) begin
    logic [319:0] word;
    word = tx_lane_words;
    pix_count <= pix_count + 1;
    if (show_from >= 0 && pix_count >= show_from && pix_count < show_from + show_count)
      $display("W %0d %h", pix_count, word);

    if (loaded) begin
      case (compare_state)
        SEEK: begin
          if (frame_table[table_index][63:56] != 8'h01) begin
            compare_state = DONE;
          end else if (sync_match(word, words[int'(frame_table[table_index][31:0])])) begin
            // the sync word is the first active word of the first checked line
            $display("[%0.3f ns] frame %0d found", $realtime, frame_number);
            if (word !== words[int'(frame_table[table_index][31:0])]) begin
              mismatches++;
              fail($sformatf("frame %0d found with only some lanes matching: expected %h got %h", frame_number,
                             words[int'(frame_table[table_index][31:0])], word));
            end
            compare_state = RUN;
            line_number = int'(frame_table[table_index + 1][47:32]);
            lines_left = int'(frame_table[table_index][47:32]) - line_number;
            line_entry = table_index + 2 + line_number;
            open_line();
            line_cycle = int'(frame_table[table_index + 1][31:0]) + 1;
          end
        end
        RUN: begin
          if (line_checked && word !== words[line_base + line_cycle]) begin
            mismatches++;
            if (mismatches <= 4) begin
              for (int lane = 0; lane < 8; lane++) begin
                if (word[40 * lane +: 40] !== words[line_base + line_cycle][40 * lane +: 40]) begin
                  fail($sformatf("frame %0d line %0d cycle %0d lane %0d: expected %h got %h",
                                 frame_number, line_number, line_cycle, lane,
                                 words[line_base + line_cycle][40 * lane +: 40], word[40 * lane +: 40]));
                  break;
                end
              end
            end
          end
          line_cycle++;
          if (line_cycle == line_length) begin
            line_cycle = 0;
            line_number++;
            lines_left--;
            line_entry++;
            if (lines_left == 0) begin
              $display("[%0.3f ns] frame %0d compared, %0d mismatching words so far", $realtime,
                       frame_number, mismatches);
              next_frame();
            end else begin
              open_line();
            end
          end
        end
        default: ;
      endcase
    end

    // trace against the last anchor
    if (trace_armed && pulse_anchor >= 0) begin
      int step;
      step = pix_count - pulse_anchor - trace_offset;
      if (step >= 0 && step < trace_count && word !== words[trace_base + step]) begin
        trace_mismatches++;
        if (trace_mismatches <= 4)
          fail($sformatf("trace cycle %0d after the lockn edge: expected %h got %h", step + trace_offset,
                         words[trace_base + step], word));
      end
      if (step == trace_count) begin
        if (trace_tail_data && classify(word) != 3)
          fail($sformatf("trace cycle %0d after the lockn edge: data expected, got %h", step + trace_offset, word));
        trace_armed = 1'b0;
      end
    end

    // training pattern watch
    if (watch_done < watch_requests && !watch_active) begin
      watch_active = 1'b1;
      watch_run = 0;
      watch_wait = 0;
    end
    if (watch_active) begin
      int kind;
      bit matched;
      kind = classify(word);
      matched = kind == watch_kind && (kind != 2 || watch_run == 0 || word != previous_word);
      if (matched) begin
        watch_run++;
        if (!watch_exact && watch_run >= watch_length) begin
          watch_active = 1'b0;
          watch_done++;
        end
      end else if (watch_run > 0) begin
        if (!watch_exact)
          fail($sformatf("training pattern %0d broken after %0d words", watch_kind, watch_run));
        else if (watch_run != watch_length)
          fail($sformatf("training pattern %0d lasted %0d words, expected %0d", watch_kind, watch_run,
                         watch_length));
        watch_active = 1'b0;
        watch_done++;
      end
      watch_wait++;
      if (watch_active && watch_wait > watch_timeout) begin
        fail($sformatf("training pattern %0d not seen in %0d pixel cycles", watch_kind, watch_timeout));
        watch_active = 1'b0;
        watch_done++;
      end
    end
    previous_word = word;

    if (pix_started && !pix_rst_n && !pix_reset_reported && (word !== '0 || pll_freq_word !== 32'h05000000)) begin
      fail($sformatf("in pixel reset: lane words %h, pll_freq_word %h", word, pll_freq_word));
      pix_reset_reported = 1'b1;
    end

    if (blank_left > 0 && pix_rst_n) begin
      if ((word & ~blank_allowed) !== '0) begin
        fail($sformatf("blanking expected, %0d cycles before the end of the check: lane words %h", blank_left,
                       word));
        blank_left = 0;
      end else begin
        blank_left--;
      end
    end

    if (freq_monitor && pix_rst_n && (pll_freq_word < freq_low || pll_freq_word > freq_high)) begin
      fail($sformatf("pll_freq_word %h outside %h to %h", pll_freq_word, freq_low, freq_high));
      freq_monitor = 1'b0;
    end
  end

  // sequencer: AHB master, resets, pins and checks, all stepped on hclk
  int pc = 1;
  logic [31:0] perf_pixels = '0;
  logic [31:0] perf_busy = '0;

  function automatic logic [7:0] op_of(input int index);
    return script[index][127:120];
  endfunction

  function automatic bit is_bus(input int index);
    return op_of(index) == OP_WRITE || op_of(index) == OP_READ;
  endfunction

  task automatic present(input int index);
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = op_of(index) == OP_WRITE;
    ahb_addr  = script[index][107:96];
    ahb_size  = script[index][110:108];
  endtask

  task automatic bus_idle();
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
  endtask

  // one hclk cycle on: just after the next rising edge
  task automatic next_cycle();
    @(posedge hclk);
    #1;
  endtask

  bit show_bus = 1'b0;
  initial show_bus = $test$plusargs("show_bus");

  task automatic complete(input int index, input int waits, input logic [31:0] rdata, input logic resp);
    logic [127:0] entry;
    int expected_waits;
    entry = script[index];
    if (show_bus)
      $display("[%0.3f ns] bus op %0d %s %h data %h waits %0d resp %b", $realtime, index,
               entry[127:120] == OP_WRITE ? "write" : "read", entry[107:96],
               entry[127:120] == OP_WRITE ? entry[95:64] : rdata, waits, resp);
    expected_waits = int'(entry[15:8]);
    if (resp !== entry[0])
      fail($sformatf("op %0d at %h: response %b, expected %b", index, entry[107:96], resp, entry[0]));
    if (waits != expected_waits)
      fail($sformatf("op %0d at %h: %0d wait states, expected %0d", index, entry[107:96], waits,
                     expected_waits));
    if (entry[127:120] == OP_READ) begin
      if ((rdata & entry[63:32]) !== (entry[95:64] & entry[63:32]))
        fail($sformatf("op %0d read %h: got %h, expected %h under mask %h", index, entry[107:96], rdata,
                       entry[95:64], entry[63:32]));
      if (entry[16]) perf_pixels = rdata;
      if (entry[17]) perf_busy = rdata;
    end
  endtask

  // Runs every consecutive bus operation from pc as one pipelined sequence. The first address phase is
  // driven in the cycle that the caller stands in.
  task automatic run_bus();
    int address_index;
    int data_index;
    int waits;
    logic ready;
    logic [31:0] rdata;
    logic resp;
    address_index = pc;
    data_index = -1;
    waits = 0;
    present(pc);
    pc++;
    while (address_index >= 0 || data_index >= 0) begin
      @(negedge hclk);
      ready = ahb_ready;
      rdata = ahb_rdata;
      resp  = ahb_resp;
      next_cycle();
      if (data_index >= 0) begin
        if (ready) begin
          complete(data_index, waits, rdata, resp);
          data_index = -1;
        end else begin
          waits++;
          if (resp !== script[data_index][0])
            fail($sformatf("op %0d: response %b during wait", data_index, resp));
        end
      end
      if (address_index >= 0 && ready) begin
        data_index = address_index;
        waits = 0;
        address_index = -1;
        if (op_of(data_index) == OP_WRITE) ahb_wdata = script[data_index][95:64];
        else ahb_wdata = 32'hDEAD_BEEF;
      end
      if (address_index < 0) begin
        if (is_bus(pc)) begin
          address_index = pc;
          present(pc);
          pc++;
        end else begin
          bus_idle();
        end
      end
    end
  endtask

  task automatic ghost(input logic [127:0] entry);
    // an address phase that the slave must not take
    ahb_sel   = entry[65:64] != 2'd0;
    ahb_trans = entry[65:64] == 2'd1 ? 2'b00 : (entry[65:64] == 2'd2 ? 2'b01 : 2'b10);
    ahb_write = 1'b1;
    ahb_addr  = entry[107:96];
    ahb_size  = 3'd2;
    hold_ready_low = entry[65:64] == 2'd3;
    next_cycle();
    ahb_wdata = entry[95:64];
    bus_idle();
    hold_ready_low = 1'b0;
    @(negedge hclk);
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
      fail($sformatf("op %0d: slave answered a transfer that was not taken", pc));
    next_cycle();
  endtask

  task automatic reset_domain(input int domain, input int hold, input bit assert_it, input bit release_it,
                              input bit stop_clock, input bit spoil);
    if (assert_it) begin
      @(posedge hclk);
      #2;
      case (domain)
        0: link_rst_n = 1'b0;
        1: pix_rst_n = 1'b0;
        default: hresetn = 1'b0;
      endcase
      if (domain == 0 && spoil) link_spoil = 1'b1;
      if (domain == 0 && stop_clock) link_stopped = 1'b1;
      if (domain == 1 && stop_clock) pix_stopped = 1'b1;
      // The pixel reset acts at once, before any pixel clock edge: look half a nanosecond later, a time
      // that no clock edge of the bench shares.
      if (domain == 1) begin
        #0.5;
        if (tx_lane_words !== '0 || pll_freq_word !== 32'h05000000)
          fail($sformatf("pixel reset not taken at once: lane words %h, pll_freq_word %h", tx_lane_words,
                         pll_freq_word));
      end
      repeat (hold) begin
        @(negedge hclk);
        if (domain == 2 && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0 || ahb_rdata !== '0 || irq !== 1'b0))
          fail($sformatf("AHB outputs not idle in reset: readyout %b resp %b rdata %h irq %b", ahb_readyout,
                         ahb_resp, ahb_rdata, irq));
      end
    end
    if (release_it) begin
      // a stopped clock runs again for a cycle before the release
      if ((domain == 0 && link_stopped) || (domain == 1 && pix_stopped)) begin
        link_stopped = domain == 0 ? 1'b0 : link_stopped;
        pix_stopped = domain == 1 ? 1'b0 : pix_stopped;
        next_cycle();
      end
      // released just after a rising edge, as by a flop of the fabric
      next_cycle();
      case (domain)
        0: link_rst_n = 1'b1;
        1: pix_rst_n = 1'b1;
        default: hresetn = 1'b1;
      endcase
    end else begin
      next_cycle();
    end
  endtask

  // A reset pulse at an exact time, in picoseconds from the start of the run. The link and pixel resets
  // rise again after exactly the given width. hresetn rises just after the first hclk rising edge at or
  // past the width, as when a flop of the fabric releases it.
  task automatic reset_at(input logic [127:0] entry);
    int domain;
    realtime assert_ns;
    realtime width_ns;
    realtime release_ns;
    domain    = int'(entry[97:96]);
    assert_ns = real'(entry[95:64]) / 1000.0;
    width_ns  = real'(entry[63:32]) / 1000.0;
    if ($realtime > assert_ns) begin
      fail($sformatf("script late: reset due at %0.3f ns", assert_ns));
      return;
    end
    #(assert_ns - $realtime);
    case (domain)
      0: link_rst_n = 1'b0;
      1: pix_rst_n = 1'b0;
      default: hresetn = 1'b0;
    endcase
    release_ns = assert_ns + width_ns;
    if (domain == 2 && entry[0]) begin
      forever begin
        @(hclk);
        if (hclk === 1'b0 && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0 || ahb_rdata !== '0 || irq !== 1'b0))
          fail($sformatf("AHB outputs not idle in reset: readyout %b resp %b rdata %h irq %b", ahb_readyout,
                         ahb_resp, ahb_rdata, irq));
        if (hclk === 1'b1 && $realtime >= release_ns) break;
      end
      #1;
    end else begin
      #(release_ns - $realtime);
    end
    case (domain)
      0: link_rst_n = 1'b1;
      1: pix_rst_n = 1'b1;
      default: hresetn = 1'b1;
    endcase
    $display("[%0.3f ns] %s released after %0.3f ns", $realtime,
             domain == 0 ? "link_rst_n" : (domain == 1 ? "pix_rst_n" : "hresetn"), $realtime - assert_ns);
    next_cycle();
  endtask

  // Drives vbo_lockn just after a pix_clk rising edge and holds it for a number of pixel cycles, so that
  // the synchronizer reads exactly that many cycles. The edge is the next one, a given cycle of a
  // compared line, or a given number of cycles after the last anchor. vbo_htpdn can rise and fall at
  // set cycles of the pulse.
  task automatic drive_lockn(input logic [127:0] entry);
    int mode;
    int length;
    int rise;
    int fall;
    int last;
    logic level;
    level  = entry[96];
    mode   = int'(entry[98:97]);
    length = int'(entry[79:64]);
    rise   = int'(entry[15:0]) - 1;
    fall   = int'(entry[31:16]) - 1;
    case (mode)
      1: begin
        forever begin
          @(posedge pix_clk);
          if (compare_state == RUN && frame_number == int'(entry[119:104]) && line_number == int'(entry[95:80])
              && line_cycle == int'(entry[47:32]))
            break;
          if (frames_done > int'(entry[119:104]) || compare_state == DONE) begin
            fail($sformatf("op %0d: frame %0d line %0d cycle %0d passed before the lockn edge", pc - 1,
                           entry[119:104], entry[95:80], entry[47:32]));
            return;
          end
        end
      end
      2: begin
        do @(posedge pix_clk); while (pix_count < pulse_anchor + int'(entry[47:32]));
        if (pix_count > pulse_anchor + int'(entry[47:32]))
          fail($sformatf("script late: pixel cycle %0d already past %0d", pix_count,
                         pulse_anchor + int'(entry[47:32])));
      end
      default: @(posedge pix_clk);
    endcase
    #1;
    if (mode != 2) pulse_anchor = pix_count;
    // the rest of the compared line is left to the trace
    if (mode == 1 && trace_hold) line_checked = 1'b0;
    trace_hold = 1'b0;
    vbo_lockn = level;
    if (rise == 0) vbo_htpdn = 1'b1;
    last = length;
    if (rise > last) last = rise;
    if (fall > last) last = fall;
    for (int step = 1; step <= last; step++) begin
      @(posedge pix_clk);
      #1;
      if (step == length) vbo_lockn = ~level;
      if (step == rise) vbo_htpdn = 1'b1;
      if (step == fall) vbo_htpdn = 1'b0;
    end
  endtask

  initial begin
    logic [127:0] entry;
    wait (loaded);
    #200;
    link_rst_n = 1'b1;
    #17;
    pix_rst_n = 1'b1;
    next_cycle();
    hresetn = 1'b1;

    forever begin
      entry = script[pc];
      if (is_bus(pc)) begin
        run_bus();
        continue;
      end
      pc++;
      case (entry[127:120])
        OP_END: begin
          while (compare_state != DONE) next_cycle();
          if (mismatches > 0) fail($sformatf("%0d output words mismatched", mismatches));
          if (frames_done != expected_frames)
            fail($sformatf("%0d output frames checked, expected %0d", frames_done, expected_frames));
          if (errors == 0) $display("BENCH PASS");
          else $display("BENCH FAIL %s: %0d errors", test_name, errors);
          $finish;
        end
        OP_IDLE: begin
          bus_idle();
          repeat (int'(entry[95:64])) next_cycle();
        end
        OP_GHOST: ghost(entry);
        OP_WAIT_LINK: begin
          if (entry[0] && link_count > int'(entry[95:64]))
            fail($sformatf("script late: link cycle %0d already past %0d", link_count, entry[95:64]));
          while (link_count < int'(entry[95:64])) next_cycle();
        end
        OP_WAIT_PIX: while (pix_count < int'(entry[95:64])) next_cycle();
        OP_WAIT_FRAMES: while (frames_done < int'(entry[95:64])) next_cycle();
        OP_RESET: begin
          reset_domain(int'(entry[97:96]), int'(entry[95:64]), !entry[101], !entry[100], entry[102], entry[103]);
          if (is_bus(pc)) run_bus();
        end
        OP_PINS: begin
          next_cycle();
          vbo_htpdn = entry[64];
          vbo_lockn = entry[65];
        end
        OP_FREQ: begin
          freq_low  = entry[95:64];
          freq_high = entry[63:32];
          if (entry[0]) freq_monitor = 1'b1;
          else if (entry[1]) freq_monitor = 1'b0;
          else if (pll_freq_word < freq_low || pll_freq_word > freq_high)
            fail($sformatf("pll_freq_word %h, expected %h to %h", pll_freq_word, freq_low, freq_high));
        end
        OP_IRQ: if (irq !== entry[64]) fail($sformatf("irq %b, expected %b", irq, entry[64]));
        OP_FIGURE: begin
          real rate;
          if (perf_pixels !== entry[95:64])
            fail($sformatf("PERF_PIXELS %0d, expected %0d", perf_pixels, entry[95:64]));
          if (perf_busy == 0) begin
            fail("PERF_BUSY is zero");
          end else begin
            rate = real'(perf_pixels) * 1000.0 / (real'(perf_busy) * link_period);
            $display("PERF_PIXELS %0d PERF_BUSY %0d", perf_pixels, perf_busy);
            $display("FIGURE pixel_rate_mpps %0.2f", rate);
          end
        end
        OP_WATCH: begin
          int target;
          watch_kind    = int'(entry[95:64]);
          watch_length  = int'(entry[63:32]);
          watch_timeout = int'(entry[31:0]);
          watch_exact   = entry[96];
          watch_requests++;
          target = watch_requests;
          while (watch_done < target) next_cycle();
        end
        OP_BLANK: begin
          blank_left    = int'(entry[95:64]);
          blank_allowed = {240'd0, 8'd0, entry[63:32], 8'd0, entry[63:32]};
        end
        OP_LOCKN: drive_lockn(entry);
        OP_TRACE: begin
          // a count of zero only waits for the armed trace to end
          while (trace_armed) next_cycle();
          if (entry[63:32] == 0) continue;
          trace_offset    = int'(entry[95:64]);
          trace_count     = int'(entry[63:32]);
          trace_base      = int'(entry[31:0]);
          trace_tail_data = entry[96];
          trace_hold      = entry[97];
          trace_mismatches = 0;
          pulse_anchor = -1;
          trace_armed = 1'b1;
        end
        OP_RESET_AT: begin
          reset_at(entry);
          if (is_bus(pc)) run_bus();
        end
        OP_FRAMES_BY: begin
          // a frame that never comes would otherwise hold the run until the watchdog
          while (pix_count < int'(entry[95:64])) next_cycle();
          if (frames_done < int'(entry[63:32])) begin
            fail($sformatf("output frame %0d %s by pixel cycle %0d, %0d frames checked", frame_number,
                           compare_state == SEEK ? "not found" : "not finished", entry[95:64], frames_done));
            if (mismatches > 0) fail($sformatf("%0d output words mismatched", mismatches));
            $display("BENCH FAIL %s: %0d errors", test_name, errors);
            $finish;
          end
        end
        OP_NOTE: $display("[%0.3f ns] step %0d", $realtime, entry[95:64]);
        OP_WAIT_LINE: begin
          // until the compare of output frame b reaches its line c
          while (frames_done < int'(entry[95:64]) ||
                 (frames_done == int'(entry[95:64]) && !(compare_state == RUN && line_number >= int'(entry[63:32]))))
            next_cycle();
          if (frames_done > int'(entry[95:64]))
            fail($sformatf("op %0d: frame %0d was over before line %0d", pc - 1, entry[95:64], entry[63:32]));
        end
        default: begin
          fail($sformatf("unknown script op %h at %0d", entry[127:120], pc - 1));
          $display("BENCH FAIL %s: bad script", test_name);
          $finish;
        end
      endcase
    end
  end

  // watchdog
  initial begin
    wait (loaded);
    #(watchdog_ns * 1.0);
    $display("watchdog: script at op %0d, output frame %0d %s, %0d frames checked", pc, frame_number,
             compare_state == SEEK ? "not found" : "in progress", frames_done);
    $display("BENCH FAIL %s: watchdog at %0.3f ns", test_name, $realtime);
    $finish;
  end

endmodule
