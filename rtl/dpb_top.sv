// Sweetflag-DPB: DisplayPort 1.4 receiver to V-by-One HS and dual-link LVDS bridge
module dpb_top #(
  parameter int NUM_ENGINES = 7
) (
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic [199:0] dp_symbols,

  input  logic         pix_clk,
  input  logic         pix_rst_n,
  output logic [319:0] tx_lane_words,
  output logic [31:0]  pll_freq_word,
  input  logic         vbo_htpdn,
  input  logic         vbo_lockn,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  // The chains are stitched in after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  localparam int UNIT_COUNT = 7;

  // Resets
  logic link_reset_n;
  logic pix_reset_n;

  // Register bus
  logic                            bus_read;
  logic [11:2]                     bus_addr;
  logic                            bus_write;
  logic [11:2]                     bus_waddr;
  logic [31:0]                     bus_wdata;
  logic                            config_write;
  logic [UNIT_COUNT-1:0][31:0]     unit_rdata;

  // Link receiver
  logic [3:0][39:0]                lane_data_raw;
  logic [3:0][4:0]                 lane_control_raw;
  // STATUS takes the per-lane pulse, so the per-symbol errors stay unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][4:0]                 code_error;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]                      symbol_error;
  logic                            descramble;
  logic [159:0]                    lane_data;
  logic [19:0]                     lane_control;
  logic                            aligned;
  logic                            deskew_fail;
  logic [159:0]                    parser_data;
  logic [2:0]                      parser_count;
  logic                            parser_line_start;
  logic                            parser_line_end;
  logic                            parser_frame_start;
  logic                            frame_event;
  logic [23:0]                     msa_mvid;
  logic [23:0]                     msa_nvid;
  logic                            msa_toggle;
  logic                            msa_new;

  // Packer and queue
  logic [12:0]                     held_hactive;
  logic [3:0]                      held_out_ctrl;
  logic                            split_mode;
  logic [11:0]                     pixel_valid;
  logic [11:0][29:0]               pixel_data;
  logic [11:0][3:0]                pixel_bank;
  logic [11:0][8:0]                pixel_row;
  logic [11:0]                     pixel_first;
  logic [11:0]                     pixel_last;
  logic [1:0]                      pixel_y;
  logic                            frame_toggle;
  logic [1:0][12:0]                frame_base_left;
  logic [1:0][12:0]                frame_base_right;
  logic                            frame_new;
  logic [8:0]                      frame_row_left;
  logic [8:0]                      frame_row_right;
  logic [NUM_ENGINES-1:0]          engine_valid;
  logic [NUM_ENGINES-1:0][29:0]    engine_data;
  logic [NUM_ENGINES-1:0][3:0]     engine_bank;
  logic [NUM_ENGINES-1:0][8:0]     engine_row;
  logic [NUM_ENGINES-1:0][1:0]     engine_x;
  logic [NUM_ENGINES-1:0][1:0]     engine_y;
  logic [NUM_ENGINES-1:0]          engine_last;
  logic                            overflow;

  // Engines and line buffer
  logic [8:0][13:0]                matrix;
  logic [2:0][11:0]                in_offset;
  logic [2:0][11:0]                out_offset;
  logic [1:0]                      engine_depth;
  logic [NUM_ENGINES-1:0]          result_valid;
  logic [NUM_ENGINES-1:0][29:0]    result_rgb;
  logic [NUM_ENGINES-1:0][3:0]     result_bank;
  logic [NUM_ENGINES-1:0][8:0]     result_row;
  logic [NUM_ENGINES-1:0]          result_last;
  logic [11:0]                     bank_write;
  logic [11:0][8:0]                bank_waddr;
  logic [11:0][31:0]               bank_wdata;
  logic [8:0]                      fill_row_left;
  logic [8:0]                      fill_row_right;
  logic                            start_reached_left;
  logic                            start_reached_right;
  logic [11:0]                     bank_read;
  logic [11:0][8:0]                bank_raddr;
  logic [11:0][31:0]               bank_rdata;

  // Transmitter
  logic [7:0][3:0]                 lane_bank;
  logic [7:0]                      lane_blank;
  logic                            lane_de;
  logic                            lane_hs;
  logic                            lane_vs;
  logic                            lane_line_start;
  logic [1:0]                      mode;
  logic [1:0]                      depth;
  logic                            lvds;
  logic                            link_up;
  logic                            line_start;
  logic [8:0]                      fill_rows;
  logic                            underflow;
  logic [7:0][29:0]                lane_pixel;
  logic                            tx_de;
  logic                            tx_hs;
  logic                            tx_vs;
  logic                            tx_line_start;
  logic [1:0]                      training_state;
  logic                            htpdn;
  logic                            lockn;
  logic                            lock_lost;
  logic                            vbo_clk;
  logic                            lvds_clk;
  logic [7:0][39:0]                vbo_word;
  logic [1:0][39:0]                lvds_word;

  // Resets
  reset_sync u_link_reset (
    .clk      (link_clk),
    .rst_n_in (link_rst_n),
    .test_mode(test_mode),
    .rst_n_out(link_reset_n)
  );

  reset_sync u_pix_reset (
    .clk      (pix_clk),
    .rst_n_in (pix_rst_n),
    .test_mode(test_mode),
    .rst_n_out(pix_reset_n)
  );

  // Link receiver
  for (genvar l = 0; l < 4; l++) begin : gen_lane
    link_lane u_link_lane (
      .link_clk    (link_clk),
      .link_reset_n(link_reset_n),
      .symbols     (dp_symbols[50 * l +: 50]),
      .descramble  (descramble),
      .data        (lane_data_raw[l]),
      .is_control  (lane_control_raw[l]),
      .code_error  (code_error[l]),
      .symbol_error(symbol_error[l])
    );
  end

  link_deskew u_deskew (
    .link_clk      (link_clk),
    .link_reset_n  (link_reset_n),
    .skewed_data   (lane_data_raw),
    .skewed_control(lane_control_raw),
    .lane_data     (lane_data),
    .lane_control  (lane_control),
    .aligned       (aligned),
    .deskew_fail   (deskew_fail)
  );

  link_parser u_parser (
    .link_clk    (link_clk),
    .link_reset_n(link_reset_n),
    .lane_data   (lane_data),
    .lane_control(lane_control),
    .aligned     (aligned),
    .descramble  (descramble),
    .data        (parser_data),
    .count       (parser_count),
    .line_start  (parser_line_start),
    .line_end    (parser_line_end),
    .frame_start (parser_frame_start),
    .frame_event (frame_event),
    .msa_mvid    (msa_mvid),
    .msa_nvid    (msa_nvid),
    .msa_toggle  (msa_toggle),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .bus_read    (bus_read),
    .bus_addr    (bus_addr),
    .bus_write   (bus_write),
    .bus_waddr   (bus_waddr),
    .bus_wdata   (bus_wdata),
    .config_write(config_write),
    .rdata       (unit_rdata[0]),
    .msa_new     (msa_new)
  );

  // Packer and queue
  pixel_packer u_packer (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .bus_read        (bus_read),
    .bus_addr        (bus_addr),
    .bus_write       (bus_write),
    .bus_waddr       (bus_waddr),
    .bus_wdata       (bus_wdata),
    .config_write    (config_write),
    .rdata           (unit_rdata[1]),
    .held_hactive    (held_hactive),
    .held_out_ctrl   (held_out_ctrl),
    .link_clk        (link_clk),
    .link_reset_n    (link_reset_n),
    .data            (parser_data),
    .count           (parser_count),
    .line_start      (parser_line_start),
    .line_end        (parser_line_end),
    .frame_start     (parser_frame_start),
    .split_mode      (split_mode),
    .pixel_valid     (pixel_valid),
    .pixel_data      (pixel_data),
    .pixel_bank      (pixel_bank),
    .pixel_row       (pixel_row),
    .pixel_first     (pixel_first),
    .pixel_last      (pixel_last),
    .pixel_y         (pixel_y),
    .frame_toggle    (frame_toggle),
    .frame_base_left (frame_base_left),
    .frame_base_right(frame_base_right),
    .frame_new       (frame_new),
    .frame_row_left  (frame_row_left),
    .frame_row_right (frame_row_right)
  );

  pixel_queue #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_queue (
    .link_clk    (link_clk),
    .link_reset_n(link_reset_n),
    .split_mode  (split_mode),
    .pixel_valid (pixel_valid),
    .pixel_data  (pixel_data),
    .pixel_bank  (pixel_bank),
    .pixel_row   (pixel_row),
    .pixel_first (pixel_first),
    .pixel_last  (pixel_last),
    .pixel_y     (pixel_y),
    .engine_valid(engine_valid),
    .engine_data (engine_data),
    .engine_bank (engine_bank),
    .engine_row  (engine_row),
    .engine_x    (engine_x),
    .engine_y    (engine_y),
    .engine_last (engine_last),
    .overflow    (overflow)
  );

  // Pixel engines
  engine_regs u_engine_regs (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .bus_read     (bus_read),
    .bus_addr     (bus_addr),
    .bus_write    (bus_write),
    .bus_waddr    (bus_waddr),
    .bus_wdata    (bus_wdata),
    .held_out_ctrl(held_out_ctrl),
    .config_write (config_write),
    .rdata        (unit_rdata[2]),
    .link_clk     (link_clk),
    .link_reset_n (link_reset_n),
    .matrix       (matrix),
    .in_offset    (in_offset),
    .out_offset   (out_offset),
    .depth        (engine_depth)
  );

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_engine
    pixel_engine u_engine (
      .link_clk    (link_clk),
      .link_reset_n(link_reset_n),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .valid       (engine_valid[e]),
      .data        (engine_data[e]),
      .bank        (engine_bank[e]),
      .row         (engine_row[e]),
      .x           (engine_x[e]),
      .y           (engine_y[e]),
      .last        (engine_last[e]),
      .matrix      (matrix),
      .in_offset   (in_offset),
      .out_offset  (out_offset),
      .depth       (engine_depth),
      .out_valid   (result_valid[e]),
      .out_rgb     (result_rgb[e]),
      .out_bank    (result_bank[e]),
      .out_row     (result_row[e]),
      .out_last    (result_last[e])
    );
  end

  perf_monitor #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_perf_monitor (
    .link_clk    (link_clk),
    .link_reset_n(link_reset_n),
    .engine_valid(engine_valid),
    .frame_event (frame_event),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .bus_read    (bus_read),
    .bus_addr    (bus_addr),
    .rdata       (unit_rdata[3])
  );

  // Line buffer
  bank_write_steer #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_steer (
    .link_clk           (link_clk),
    .link_reset_n       (link_reset_n),
    .split_mode         (split_mode),
    .engine_valid       (result_valid),
    .engine_rgb         (result_rgb),
    .engine_bank        (result_bank),
    .engine_row         (result_row),
    .engine_last        (result_last),
    .frame_new          (frame_new),
    .frame_row_left     (frame_row_left),
    .frame_row_right    (frame_row_right),
    .bank_write         (bank_write),
    .bank_waddr         (bank_waddr),
    .bank_wdata         (bank_wdata),
    .pix_clk            (pix_clk),
    .pix_reset_n        (pix_reset_n),
    .fill_row_left      (fill_row_left),
    .fill_row_right     (fill_row_right),
    .start_reached_left (start_reached_left),
    .start_reached_right(start_reached_right)
  );

  line_buffer u_line_buffer (
    .link_clk  (link_clk),
    .bank_write(bank_write),
    .bank_waddr(bank_waddr),
    .bank_wdata(bank_wdata),
    .pix_clk   (pix_clk),
    .bank_read (bank_read),
    .bank_raddr(bank_raddr),
    .bank_rdata(bank_rdata)
  );

  // Transmitter
  tx_read_sched u_read_sched (
    .pix_clk            (pix_clk),
    .pix_reset_n        (pix_reset_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .bus_read           (bus_read),
    .bus_addr           (bus_addr),
    .bus_write          (bus_write),
    .bus_waddr          (bus_waddr),
    .bus_wdata          (bus_wdata),
    .config_write       (config_write),
    .held_hactive       (held_hactive),
    .held_out_ctrl      (held_out_ctrl),
    .rdata              (unit_rdata[4]),
    .link_reset_n       (link_reset_n),
    .frame_toggle       (frame_toggle),
    .frame_base_left    (frame_base_left),
    .frame_base_right   (frame_base_right),
    .fill_row_left      (fill_row_left),
    .fill_row_right     (fill_row_right),
    .start_reached_left (start_reached_left),
    .start_reached_right(start_reached_right),
    .bank_read          (bank_read),
    .bank_raddr         (bank_raddr),
    .lane_bank          (lane_bank),
    .lane_blank         (lane_blank),
    .lane_de            (lane_de),
    .lane_hs            (lane_hs),
    .lane_vs            (lane_vs),
    .lane_line_start    (lane_line_start),
    .mode               (mode),
    .depth              (depth),
    .link_up            (link_up),
    .line_start         (line_start),
    .fill_rows          (fill_rows),
    .underflow          (underflow)
  );

  assign lvds = mode == 2'd0;

  tx_lane_map u_lane_map (
    .pix_clk        (pix_clk),
    .pix_reset_n    (pix_reset_n),
    .bank_rdata     (bank_rdata),
    .lane_bank      (lane_bank),
    .lane_blank     (lane_blank),
    .lane_de        (lane_de),
    .lane_hs        (lane_hs),
    .lane_vs        (lane_vs),
    .lane_line_start(lane_line_start),
    .pixel          (lane_pixel),
    .de             (tx_de),
    .hs             (tx_hs),
    .vs             (tx_vs),
    .line_start     (tx_line_start)
  );

  vbo_training u_training (
    .pix_clk     (pix_clk),
    .pix_reset_n (pix_reset_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .bus_read    (bus_read),
    .bus_addr    (bus_addr),
    .bus_write   (bus_write),
    .bus_waddr   (bus_waddr),
    .bus_wdata   (bus_wdata),
    .config_write(config_write),
    .rdata       (unit_rdata[5]),
    .lvds        (lvds),
    .vbo_htpdn   (vbo_htpdn),
    .vbo_lockn   (vbo_lockn),
    .state       (training_state),
    .htpdn       (htpdn),
    .lockn       (lockn),
    .lock_lost   (lock_lost)
  );

  // Only one of the two lane encoders runs in each mode
  clock_gate u_vbo_clock_gate (
    .clk      (pix_clk),
    .enable   (!lvds),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gclk     (vbo_clk)
  );

  clock_gate u_lvds_clock_gate (
    .clk      (pix_clk),
    .enable   (lvds),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gclk     (lvds_clk)
  );

  for (genvar l = 0; l < 8; l++) begin : gen_vbo
    vbo_lane u_vbo_lane (
      .pix_clk       (vbo_clk),
      .pix_reset_n   (pix_reset_n),
      .training_state(training_state),
      .line_start    (tx_line_start),
      .de            (tx_de),
      .hs            (tx_hs),
      .vs            (tx_vs),
      .pixel         (lane_pixel[l]),
      .word          (vbo_word[l])
    );
  end

  lvds_map u_lvds_map (
    .pix_clk    (lvds_clk),
    .pix_reset_n(pix_reset_n),
    .depth      (depth),
    .de         (tx_de),
    .hs         (tx_hs),
    .vs         (tx_vs),
    .pixel      (lane_pixel[1:0]),
    .word       (lvds_word)
  );

  // Lane words, with the stopped encoder masked
  for (genvar l = 0; l < 8; l++) begin : gen_lane_word
    if (l < 2) begin : gen_lvds
      assign tx_lane_words[40 * l +: 40] = lvds ? lvds_word[l] : vbo_word[l];
    end else begin : gen_vbo_only
      assign tx_lane_words[40 * l +: 40] = lvds ? 40'd0 : vbo_word[l];
    end
  end

  clock_steer u_clock_steer (
    .pix_clk      (pix_clk),
    .pix_reset_n  (pix_reset_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .bus_read     (bus_read),
    .bus_addr     (bus_addr),
    .bus_write    (bus_write),
    .bus_waddr    (bus_waddr),
    .bus_wdata    (bus_wdata),
    .config_write (config_write),
    .rdata        (unit_rdata[6]),
    .link_up      (link_up),
    .msa_toggle   (msa_toggle),
    .msa_mvid     (msa_mvid),
    .msa_nvid     (msa_nvid),
    .lvds         (lvds),
    .line_start   (line_start),
    .fill_rows    (fill_rows),
    .pll_freq_word(pll_freq_word)
  );

  // Registers
  ahb_regs #(
    .UNIT_COUNT(UNIT_COUNT)
  ) u_ahb_regs (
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
    .bus_read      (bus_read),
    .bus_addr      (bus_addr),
    .bus_write     (bus_write),
    .bus_waddr     (bus_waddr),
    .bus_wdata     (bus_wdata),
    .config_write  (config_write),
    .unit_rdata    (unit_rdata),
    .msa_new       (msa_new),
    .link_clk      (link_clk),
    .link_reset_n  (link_reset_n),
    .symbol_error  (symbol_error),
    .deskew_fail   (deskew_fail),
    .overflow      (overflow),
    .frame_event   (frame_event),
    .aligned       (aligned),
    .pix_clk       (pix_clk),
    .pix_reset_n   (pix_reset_n),
    .underflow     (underflow),
    .lock_lost     (lock_lost),
    .training_state(training_state),
    .htpdn         (htpdn),
    .lockn         (lockn)
  );

  assign scan_out = '0;

endmodule
