// Packer alone: bank, row and last flag of every pixel against the line buffer's slot rules
`timescale 1ns/1ps

module packer_split_tb;

  localparam real LINK_PERIOD = 9.259;
  localparam real HCLK_PERIOD = 20.0;

  localparam logic [11:2] PACKER_CTRL = 10'h002;
  localparam logic [11:2] HACTIVE     = 10'h003;
  localparam logic [11:2] OUT_CTRL    = 10'h005;

  localparam int LINES = 3;
  localparam int WIDE_WIDTHS = 14;
  localparam int WIDE [WIDE_WIDTHS] = '{
    471, 641, 958, 1366, 1917, 1918, 1919, 1920, 2559, 3837, 3838, 3840, 4095, 4096
  };

  // clocks and resets
  logic link_clk = 1'b0;
  logic hclk = 1'b0;
  logic link_reset_n = 1'b0;
  logic hresetn = 1'b0;

  always #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // packer ports
  logic                bus_write = 1'b0;
  logic [11:2]         bus_waddr = '0;
  logic [31:0]         bus_wdata = '0;
  logic [31:0]         rdata;
  logic [12:0]         held_hactive;
  logic [3:0]          held_out_ctrl;
  logic [159:0]        data = '0;
  logic [2:0]          count = '0;
  logic                line_start = 1'b0;
  logic                line_end = 1'b0;
  logic                frame_start = 1'b0;
  logic                split_mode;
  logic [11:0]         pixel_valid;
  logic [11:0][29:0]   pixel_data;
  logic [11:0][3:0]    pixel_bank;
  logic [11:0][8:0]    pixel_row;
  logic [11:0]         pixel_first;
  logic [11:0]         pixel_last;
  logic [1:0]          pixel_y;
  logic                frame_toggle;
  logic [1:0][12:0]    frame_base_left;
  logic [1:0][12:0]    frame_base_right;
  logic                frame_new;
  logic [8:0]          frame_row_left;
  logic [8:0]          frame_row_right;

  pixel_packer dut (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .bus_read        (1'b0),
    .bus_addr        (10'd0),
    .bus_write       (bus_write),
    .bus_waddr       (bus_waddr),
    .bus_wdata       (bus_wdata),
    .config_write    (bus_write),
    .rdata           (rdata),
    .held_hactive    (held_hactive),
    .held_out_ctrl   (held_out_ctrl),
    .link_clk        (link_clk),
    .link_reset_n    (link_reset_n),
    .data            (data),
    .count           (count),
    .line_start      (line_start),
    .line_end        (line_end),
    .frame_start     (frame_start),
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

  // Random numbers, the same in every simulator
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Line under test
  bit split_any;
  int width;
  int left_width;
  int right_width;
  int left_dozen;
  int right_dozen;
  bit split;
  int packing_now;
  int received;
  int pixels;
  int lines;
  int errors;

  // Expected slot of pixel x
  task automatic expect_pixel(input int x, output int bank, output int row, output bit last);
    int slot;
    if (!split) begin
      slot = 12 * left_dozen + x;
      bank = slot % 12;
      row = (slot / 12) % 512;
      last = x == width - 1;
    end else if (x < left_width) begin
      slot = 12 * left_dozen + x;
      bank = slot % 6;
      row = (slot / 6) % 512;
      last = x == left_width - 1 || x == width - 1;
    end else begin
      slot = 12 * right_dozen + x - left_width;
      bank = 6 + slot % 6;
      row = (slot / 6) % 512;
      last = x == width - 1;
    end
  endtask

  // Check every pixel that leaves
  always @(posedge link_clk) begin
    int bank;
    int row;
    bit last;
    if (link_reset_n) begin
      for (int pixel = 0; pixel < 12; pixel++) begin
        if (pixel_valid[pixel]) begin
          expect_pixel(received, bank, row, last);
          if (received >= width || pixel_bank[pixel] != 4'(bank) || pixel_row[pixel] != 9'(row)
              || pixel_last[pixel] != last) begin
            errors++;
            if (errors <= 10) begin
              $display("mismatch: width %0d split %0d packing %0d x %0d: bank %0d row %0d last %0d, expected %0d %0d %0d",
                       width, split, packing_now, received, pixel_bank[pixel], pixel_row[pixel],
                       pixel_last[pixel], bank, row, last);
            end
          end
          received++;
          pixels++;
        end
      end
    end
  end

  task automatic write_register(input logic [11:2] address, input logic [31:0] value);
    @(negedge hclk);
    bus_write = 1'b1;
    bus_waddr = address;
    bus_wdata = value;
    @(negedge hclk);
    bus_write = 1'b0;
  endtask

  // Each configuration starts from a link reset, so the first line is at slot 0 of each half. Every
  // register here is copied, so each write is also a configuration write. The writes made in the
  // reset reach the link copies within five link and four hclk cycles of its release (126 ns).
  task automatic configure(input int packing, input bit split_on);
    link_reset_n = 1'b0;
    write_register(PACKER_CTRL, {27'd0, split_any, 2'd0, 2'(packing)});
    write_register(HACTIVE, 32'(width));
    write_register(OUT_CTRL, split_on ? 32'h6 : 32'h5);
    repeat (2) @(negedge link_clk);
    link_reset_n = 1'b1;
    repeat (16) @(negedge link_clk);
    split = split_on;
    packing_now = packing;
    left_width = (width + 1) / 2;
    right_width = width - left_width;
    left_dozen = 0;
    right_dozen = 0;
  endtask

  // One line of random byte counts, with the line end on the last data or after it
  task automatic send_line(input int bits_per_pixel, input bit first);
    int remaining;
    int step;
    bit end_sent;
    remaining = ((width + 3) / 4 * bits_per_pixel + 7) / 8;
    received = 0;
    line_start = 1'b1;
    frame_start = first;
    while (remaining > 0) begin
      step = next_random() % 7;
      if (step > 5) begin
        step = 5;
      end
      if (step > remaining) begin
        step = remaining;
      end
      for (int word = 0; word < 5; word++) begin
        data[32 * word +: 32] = next_random();
      end
      count = 3'(step);
      remaining -= step;
      line_end = remaining == 0 && next_random() % 2 == 0;
      end_sent = line_end;
      @(negedge link_clk);
      line_start = 1'b0;
      frame_start = 1'b0;
      line_end = 1'b0;
      count = 3'd0;
    end
    if (!end_sent) begin
      repeat (next_random() % 3) @(negedge link_clk);
      line_end = 1'b1;
      @(negedge link_clk);
      line_end = 1'b0;
    end
    repeat (4) @(negedge link_clk);
    if (received != width) begin
      errors++;
      $display("mismatch: width %0d split %0d: %0d pixels, expected %0d", width, split, received, width);
    end
    lines++;
    if (split) begin
      left_dozen = (left_dozen + (left_width + 11) / 12) % 512;
      right_dozen = (right_dozen + (right_width + 11) / 12) % 512;
    end else begin
      left_dozen = (left_dozen + (width + 11) / 12) % 512;
    end
  endtask

  // Every packing and both modes at one width. Without SPLIT_ANY split mode is run only where WL
  // is a multiple of four.
  task automatic run_width(input int new_width);
    int bits_per_pixel [4] = '{24, 30, 16, 20};
    width = new_width;
    for (int packing = 0; packing < 4; packing++) begin
      for (int mode = 0; mode < 2; mode++) begin
        if (mode == 0 || split_any || (width + 1) / 2 % 4 == 0) begin
          configure(packing, mode == 1);
          for (int line = 0; line < LINES; line++) begin
            send_line(bits_per_pixel[packing], line == 0);
          end
        end
      end
    end
  endtask

  initial begin
    int seed;
    split_any = $test$plusargs("split_any");
    if ($value$plusargs("seed=%d", seed)) begin
      random_state ^= seed;
    end
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;

    for (int narrow = 1; narrow <= 40; narrow++) begin
      run_width(narrow);
    end
    for (int index = 0; index < WIDE_WIDTHS; index++) begin
      run_width(WIDE[index]);
    end
    for (int draw = 0; draw < 6; draw++) begin
      run_width(1 + next_random() % 4096);
    end

    if (errors == 0 && lines > 0) begin
      $display("PACKER PASS: %0d pixels in %0d lines", pixels, lines);
      $finish;
    end
    $display("PACKER FAIL: %0d mismatches over %0d pixels in %0d lines", errors, pixels, lines);
    $fatal(1);
  end

  // Watchdog
  initial begin
    #50ms;
    $display("PACKER FAIL: watchdog");
    $fatal(1);
  end

endmodule
