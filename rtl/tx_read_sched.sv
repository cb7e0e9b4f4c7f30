// Output line and frame timing and the read side of the line buffer.
// An input frame start arrives from the packer as a toggle, with the frame's first slot in each
// half in the copy that the toggle's new value names. The output frame begins at a line boundary
// once each half's writer has reached that slot's row and is START_ROWS past it, or between
// boundaries once the left writer is within a line of coming round to it. In active cycles
// a read pointer per half (row and bank) steps through the line, and each line starts a whole
// number of line strides past the frame's first row. Every bank gets its read enable and row, and
// a short record of the step follows the macros' read latency to give each lane its bank and blank
// flag.
module tx_read_sched (
  input  logic             pix_clk,
  // The assertions sample this reset as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic             pix_reset_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic             hclk,
  input  logic             hresetn,
  input  logic             bus_read,
  input  logic [11:2]      bus_addr,
  input  logic             bus_write,
  input  logic [11:2]      bus_waddr,
  // Every field here is at most 12 bits wide
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             config_write,
  input  logic [12:0]      held_hactive,
  input  logic [3:0]       held_out_ctrl,
  output logic [31:0]      rdata,

  input  logic             link_reset_n,
  input  logic             frame_toggle,
  input  logic [1:0][12:0] frame_base_left,
  input  logic [1:0][12:0] frame_base_right,
  input  logic [8:0]       fill_row_left,
  input  logic [8:0]       fill_row_right,
  input  logic             start_reached_left,
  input  logic             start_reached_right,

  output logic [11:0]      bank_read,
  output logic [11:0][8:0] bank_raddr,

  output logic [7:0][3:0]  lane_bank,
  output logic [7:0]       lane_blank,
  output logic             lane_de,
  output logic             lane_hs,
  output logic             lane_vs,
  output logic             lane_line_start,

  output logic [1:0]       mode,
  output logic [1:0]       depth,
  output logic             link_up,
  output logic             line_start,
  output logic [8:0]       fill_rows,
  output logic             underflow
);

  // Rising edges from read to rdata in sram_512x32
  localparam int READ_LATENCY = 3;

  localparam logic [11:2] ADDR_VACTIVE        = 10'h004;
  localparam logic [11:2] ADDR_TX_HTOTAL      = 10'h018;
  localparam logic [11:2] ADDR_TX_HSYNC       = 10'h019;
  localparam logic [11:2] ADDR_TX_HSTART      = 10'h01A;
  localparam logic [11:2] ADDR_TX_VTOTAL      = 10'h01B;
  localparam logic [11:2] ADDR_TX_VSYNC       = 10'h01C;
  localparam logic [11:2] ADDR_TX_VSYNC_START = 10'h01D;
  localparam logic [11:2] ADDR_START_ROWS     = 10'h01E;

  typedef struct packed {
    logic [3:0] bank_left;
    logic [3:0] count_left;
    logic [2:0] bank_right;
    logic [2:0] count_right;
    logic       de;
    logic       hs;
    logic       vs;
    logic       line_start;
  } read_step_t;

  typedef struct packed {
    logic [11:0] vactive;
    logic [11:0] htotal;
    logic [11:0] hsync;
    logic [11:0] hstart;
    logic [11:0] vtotal;
    logic [11:0] vsync;
    logic [11:0] vsync_start;
    logic [8:0]  start_rows;
    logic [12:0] hactive;
    logic [3:0]  out_ctrl;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    vactive:     12'd2160,
    htotal:      12'd550,
    hsync:       12'd11,
    hstart:      12'd70,
    vtotal:      12'd2250,
    vsync:       12'd10,
    vsync_start: 12'd2168,
    start_rows:  9'd16,
    hactive:     13'd3840,
    out_ctrl:    4'h5
  };

  // Registers, hclk
  logic [11:0] held_vactive;
  logic [11:0] held_htotal;
  logic [11:0] held_hsync;
  logic [11:0] held_hstart;
  logic [11:0] held_vtotal;
  logic [11:0] held_vsync;
  logic [11:0] held_vsync_start;
  logic [8:0]  held_start_rows;
  logic [31:0] read_value;
  config_t     held_config;
  config_t     stable_config;

  // Pixel-domain copies
  logic        load;
  logic [11:0] vactive;
  logic [11:0] htotal;
  logic [11:0] hsync;
  logic [11:0] hstart;
  logic [11:0] vtotal;
  logic [11:0] vsync;
  logic [11:0] vsync_start;
  logic [8:0]  start_rows;
  logic [12:0] hactive;

  // Derived settings
  logic        lvds;
  logic        split;
  logic [11:0] htotal_last;
  logic [11:0] vtotal_last;
  logic [12:0] active_cycles;
  logic [12:0] active_end;
  logic [12:0] vsync_end;
  logic [12:0] width_left;
  logic [12:0] width_right;
  logic [8:0]  stride_left;
  logic [7:0]  dozens_right;
  logic        cut_enable;
  logic [8:0]  lap_distance;

  // Link side
  logic        link_synced;
  logic [1:0]  link_history;
  logic        link_caught_n;
  logic        caught_synced;
  logic        caught_seen;
  logic        link_alive;
  logic        toggle_synced;
  logic        toggle_seen;
  logic        toggle_edge;
  logic        frame_event;
  logic [12:0] base_left;
  logic [12:0] base_right;
  logic        pending;
  logic [8:0]  fill_sampled_left;
  logic [8:0]  fill_sampled_right;
  logic [8:0]  write_row_left;
  logic [8:0]  write_row_right;
  logic [8:0]  start_distance_left;
  logic [8:0]  start_distance_right;
  logic [1:0]  reached_age_left;
  logic [1:0]  reached_age_right;
  logic        reached_left;
  logic        reached_right;
  logic        fill_ready;
  logic        left_near_next;
  logic        left_near;
  logic        cut_ready;

  // Line and frame timing
  logic [11:0] h;
  logic [11:0] v;
  logic        running;
  logic        line_last;
  logic        frame_last;
  logic        begin_frame;
  logic        line_start_b;
  logic        hs_b;
  logic        vs_b;
  logic        de_b;

  // Read pointers
  logic [8:0]  row_left;
  logic [3:0]  bank_left;
  logic [8:0]  row_right;
  logic [2:0]  bank_right;
  logic [12:0] remaining_left;
  logic [12:0] remaining_right;
  logic [3:0]  step;
  logic [3:0]  count_left;
  logic [2:0]  count_right;
  logic [4:0]  bank_sum_left;
  logic [3:0]  bank_sum_right;
  logic [4:0]  ring_left;
  logic        line_active;
  logic [8:0]  line_row_left;
  logic [8:0]  line_row_right;
  logic [11:0] read_next;
  logic [11:0][8:0] row_next;
  logic [4:0]  last_left;
  logic [3:0]  last_right;
  logic [8:0]  last_row_left;
  logic [8:0]  last_row_right;
  logic [8:0]  read_step_left;
  logic [8:0]  read_step_right;
  logic        met_left;
  logic        met_right;
  logic        passed_left;
  logic        passed_right;
  logic        ahead_left;
  logic        ahead_right;
  logic        early_left;
  logic        early_right;
  logic [8:0]  read_row_left;
  logic [8:0]  read_row_right;
  logic [8:0]  fill_left;
  logic [8:0]  fill_right;

  // Lane records
  read_step_t  step_now;
  read_step_t  step_queue [READ_LATENCY];
  read_step_t  step_out;
  logic [7:0][3:0] lane_bank_next;
  logic [7:0]  lane_blank_next;

  // Register writes
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      held_vactive <= 12'd2160;
      held_htotal <= 12'd550;
      held_hsync <= 12'd11;
      held_hstart <= 12'd70;
      held_vtotal <= 12'd2250;
      held_vsync <= 12'd10;
      held_vsync_start <= 12'd2168;
      held_start_rows <= 9'd16;
    end else if (bus_write) begin
      case (bus_waddr)
        ADDR_VACTIVE:        held_vactive <= bus_wdata[11:0];
        ADDR_TX_HTOTAL:      held_htotal <= bus_wdata[11:0];
        ADDR_TX_HSYNC:       held_hsync <= bus_wdata[11:0];
        ADDR_TX_HSTART:      held_hstart <= bus_wdata[11:0];
        ADDR_TX_VTOTAL:      held_vtotal <= bus_wdata[11:0];
        ADDR_TX_VSYNC:       held_vsync <= bus_wdata[11:0];
        ADDR_TX_VSYNC_START: held_vsync_start <= bus_wdata[11:0];
        ADDR_START_ROWS:     held_start_rows <= bus_wdata[8:0];
        default:             ;
      endcase
    end
  end

  // Register reads
  always_comb begin
    case (bus_addr)
      ADDR_VACTIVE:        read_value = {20'd0, held_vactive};
      ADDR_TX_HTOTAL:      read_value = {20'd0, held_htotal};
      ADDR_TX_HSYNC:       read_value = {20'd0, held_hsync};
      ADDR_TX_HSTART:      read_value = {20'd0, held_hstart};
      ADDR_TX_VTOTAL:      read_value = {20'd0, held_vtotal};
      ADDR_TX_VSYNC:       read_value = {20'd0, held_vsync};
      ADDR_TX_VSYNC_START: read_value = {20'd0, held_vsync_start};
      ADDR_START_ROWS:     read_value = {23'd0, held_start_rows};
      default:             read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rdata <= '0;
    end else begin
      rdata <= bus_read ? read_value : 32'd0;
    end
  end

  // Pixel-domain copies
  assign held_config = '{
    vactive:     held_vactive,
    htotal:      held_htotal,
    hsync:       held_hsync,
    hstart:      held_hstart,
    vtotal:      held_vtotal,
    vsync:       held_vsync,
    vsync_start: held_vsync_start,
    start_rows:  held_start_rows,
    hactive:     held_hactive,
    out_ctrl:    held_out_ctrl
  };

  config_load #(
    .WIDTH      ($bits(config_t)),
    .RESET_VALUE(CONFIG_RESET)
  ) u_config_load (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .write    (config_write),
    .held     (held_config),
    .stable   (stable_config),
    .dst_clk  (pix_clk),
    .dst_rst_n(pix_reset_n),
    .load     (load)
  );

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      vactive <= 12'd2160;
      htotal <= 12'd550;
      hsync <= 12'd11;
      hstart <= 12'd70;
      vtotal <= 12'd2250;
      vsync <= 12'd10;
      vsync_start <= 12'd2168;
      start_rows <= 9'd16;
      hactive <= 13'd3840;
      mode <= 2'd1;
      depth <= 2'd1;
    end else if (load) begin
      vactive <= stable_config.vactive;
      htotal <= stable_config.htotal;
      hsync <= stable_config.hsync;
      hstart <= stable_config.hstart;
      vtotal <= stable_config.vtotal;
      vsync <= stable_config.vsync;
      vsync_start <= stable_config.vsync_start;
      start_rows <= stable_config.start_rows;
      hactive <= stable_config.hactive;
      mode <= stable_config.out_ctrl[1:0];
      depth <= stable_config.out_ctrl[3:2];
    end
  end

  // Dozens of slots that a line or half-line of the given width takes, rounded up. A long division
  // by three, for configuration values only.
  function automatic logic [8:0] to_dozens(input logic [12:0] width);
    logic [10:0] dividend;
    logic [2:0]  partial;
    logic [10:0] quotient;
    logic [1:0]  remainder;
    dividend = 11'(({1'b0, width} + 14'd11) >> 2);
    remainder = 2'd0;
    for (int bit_index = 10; bit_index >= 0; bit_index--) begin
      partial = {remainder, dividend[bit_index]};
      quotient[bit_index] = partial >= 3'd3;
      remainder = quotient[bit_index] ? 2'(partial - 3'd3) : partial[1:0];
    end
    return quotient[8:0];
  endfunction

  // Derived settings, a few cycles behind a copy
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      lvds <= 1'b0;
      split <= 1'b0;
      htotal_last <= 12'd549;
      vtotal_last <= 12'd2249;
      active_cycles <= 13'd480;
      active_end <= 13'd550;
      vsync_end <= 13'd2178;
      width_left <= 13'd3840;
      width_right <= 13'd1920;
      stride_left <= 9'd320;
      dozens_right <= 8'd160;
      cut_enable <= 1'b0;
      lap_distance <= 9'd192;
    end else begin
      lvds <= mode == 2'd0;
      split <= mode == 2'd2;
      htotal_last <= htotal - 12'd1;
      vtotal_last <= vtotal - 12'd1;
      if (lvds) begin
        active_cycles <= (hactive + 13'd1) >> 1;
      end else begin
        active_cycles <= (hactive + 13'd7) >> 3;
      end
      active_end <= {1'b0, hstart} + active_cycles;
      vsync_end <= {1'b0, vsync_start} + {1'b0, vsync};
      width_left <= (mode == 2'd2) ? (hactive + 13'd1) >> 1 : hactive;
      width_right <= hactive >> 1;
      stride_left <= split ? 9'({to_dozens(width_left), 1'b0}) : to_dozens(width_left);
      dozens_right <= 8'(to_dozens(width_right));
      cut_enable <= vactive > 12'd1;
      lap_distance <= (stride_left == 9'd0) ? 9'd511 : 9'(10'd512 - {1'b0, stride_left});
    end
  end

  // Link reset and frame start
  sync_bit u_link_sync (
    .clk  (pix_clk),
    .rst_n(pix_reset_n),
    .d    (link_reset_n),
    .q    (link_synced)
  );

  // A link reset can end before the next pix_clk edge. This chain is cleared at once by the reset
  // and released on pix_clk, so every reset shows here for at least two cycles. Its output is only
  // data, which is why test mode is held off.
  reset_sync u_link_catch (
    .clk      (pix_clk),
    .rst_n_in (link_reset_n),
    .test_mode(1'b0),
    .rst_n_out(link_caught_n)
  );

  sync_bit u_caught_sync (
    .clk  (pix_clk),
    .rst_n(pix_reset_n),
    .d    (link_caught_n),
    .q    (caught_synced)
  );

  sync_bit u_frame_sync (
    .clk  (pix_clk),
    .rst_n(pix_reset_n),
    .d    (frame_toggle),
    .q    (toggle_synced)
  );

  // The toggle and the write rows jump when the link domain resets, and their synchronizers can
  // show it a cycle before the reset's own. Taking the link as up only after three synchronized
  // cycles, and the toggle edge a cycle late, keeps that jump out. It also hides the toggle's
  // first sample after a pixel reset. After a reset too short for u_link_sync, the caught chain
  // rises about when the toggle's jump is seen, so toggle edges need it up for a second cycle.
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      link_history <= 2'b00;
      caught_seen <= 1'b0;
      toggle_seen <= 1'b0;
      toggle_edge <= 1'b0;
    end else begin
      link_history <= {link_history[0], link_synced};
      caught_seen <= caught_synced;
      toggle_seen <= toggle_synced;
      toggle_edge <= toggle_synced ^ toggle_seen;
    end
  end

  assign link_alive = link_synced && link_history[0] && link_history[1] && caught_synced;

  // Left unregistered, so that the clock steering judges its delayed toggle edge by the same cycle
  assign link_up = link_alive && caught_seen;
  assign frame_event = toggle_edge && link_up;

  // A newer frame start replaces one that is still waiting. toggle_seen holds the toggle's new
  // value in the frame event's cycle and names the copy to take.
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      base_left <= '0;
      base_right <= '0;
      pending <= 1'b0;
    end else begin
      if (frame_event) begin
        base_left <= frame_base_left[toggle_seen];
        base_right <= frame_base_right[toggle_seen];
      end
      pending <= link_alive && (frame_event || (pending && !begin_frame));
    end
  end

  // Write rows, frozen while the link domain is in reset
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      fill_sampled_left <= '0;
      fill_sampled_right <= '0;
      write_row_left <= '0;
      write_row_right <= '0;
    end else begin
      fill_sampled_left <= fill_row_left;
      fill_sampled_right <= fill_row_right;
      if (link_alive) begin
        write_row_left <= fill_sampled_left;
        write_row_right <= fill_sampled_right;
      end
    end
  end

  // Start rule
  // The ring distance from the frame's first row cannot tell a writer that trails by more than half
  // the ring from one that is past it, so the link side flags each half once its writer has reached
  // the newest frame's first row. The flag is judged from the cycle after the frame event, by which
  // it has come through for the new frame. It crosses beside the write row and can be seen up to
  // three cycles before the row. A distance in the upper half of the ring then means a row still on
  // its way, and once the flag has been seen for four cycles the row has come, whatever its distance.
  assign start_distance_left = write_row_left - base_left[12:4];
  assign start_distance_right = write_row_right - base_right[12:4];

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      reached_age_left <= '0;
      reached_age_right <= '0;
      reached_left <= 1'b0;
      reached_right <= 1'b0;
    end else if (frame_event) begin
      reached_age_left <= '0;
      reached_age_right <= '0;
      reached_left <= 1'b0;
      reached_right <= 1'b0;
    end else begin
      reached_age_left <= start_reached_left ? reached_age_left + 2'(reached_age_left != 2'd3) : 2'd0;
      reached_age_right <= start_reached_right ? reached_age_right + 2'(reached_age_right != 2'd3) : 2'd0;
      reached_left <= reached_left
                      || (start_reached_left && (!start_distance_left[8] || reached_age_left == 2'd3));
      reached_right <= reached_right
                       || (start_reached_right && (!start_distance_right[8] || reached_age_right == 2'd3));
    end
  end

  assign fill_ready = reached_left && (start_distance_left >= start_rows)
                      && (!split || (reached_right && (start_distance_right >= start_rows)));

  // Early start
  // Once the left writer is within one left line stride of coming round to the frame's first row, a
  // frame that waited for the next line boundary could lose its first rows to the next line before
  // they are read. From then on the blanking line in progress is cut short and the frame begins at
  // once. A split frame at 3840 pixels gets there before its right half has its START_ROWS, so it
  // begins as soon as its conditions hold.
  // A cut of one or two cycles is left out, so that a frame whose start rows come with the line
  // boundary, give or take a cycle of the crossing, keeps beginning at the boundary. This also
  // keeps the cut out of a line's first cycle, whose line start has not been flagged yet.
  assign left_near_next = cut_enable && pending && !frame_event && !begin_frame
                          && (left_near || (reached_left && (start_distance_left >= lap_distance)));

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      left_near <= 1'b0;
      cut_ready <= 1'b0;
    end else begin
      left_near <= left_near_next;
      cut_ready <= left_near_next && !line_active && ({1'b0, h} + 13'd4 < {1'b0, htotal});
    end
  end

  // Line and frame counters
  assign line_last = h >= htotal_last;
  assign frame_last = v >= vtotal_last;
  assign begin_frame = (line_last || cut_ready) && pending && fill_ready && (!running || frame_last);

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      h <= '0;
      v <= '0;
      running <= 1'b0;
    end else begin
      if (line_last || begin_frame) begin
        h <= '0;
      end else begin
        h <= h + 12'd1;
      end

      if (begin_frame) begin
        running <= 1'b1;
        v <= '0;
      end else if (line_last && running) begin
        if (frame_last) begin
          running <= 1'b0;
        end else begin
          v <= v + 12'd1;
        end
      end
    end
  end

  // Sync and enable flags
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      line_start_b <= 1'b0;
      hs_b <= 1'b0;
      vs_b <= 1'b0;
      de_b <= 1'b0;
    end else begin
      line_start_b <= h == 12'd0;
      hs_b <= h < hsync;
      vs_b <= running && (v >= vsync_start) && ({1'b0, v} < vsync_end);
      de_b <= running && (v < vactive) && (h >= hstart) && ({1'b0, h} < active_end);
    end
  end

  // Pixels of each half in this cycle
  always_comb begin
    if (lvds) begin
      step = 4'd2;
    end else if (split) begin
      step = 4'd4;
    end else begin
      step = 4'd8;
    end

    count_left = 4'd0;
    if (de_b) begin
      count_left = (remaining_left >= {9'd0, step}) ? step : remaining_left[3:0];
    end

    count_right = 3'd0;
    if (de_b && split) begin
      count_right = (remaining_right >= 13'd4) ? 3'd4 : remaining_right[2:0];
    end
  end

  // Pointer steps
  assign ring_left = split ? 5'd6 : 5'd12;
  assign bank_sum_left = {1'b0, bank_left} + {1'b0, count_left};
  assign bank_sum_right = {1'b0, bank_right} + {1'b0, count_right};

  // Line starts. Every line of a frame starts a whole number of strides past the frame's first
  // row, however much of the line before it was read.
  assign line_active = running && (v < vactive);

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      line_row_left <= '0;
      line_row_right <= '0;
    end else if (begin_frame) begin
      line_row_left <= base_left[12:4];
      line_row_right <= base_right[12:4];
    end else if (line_start_b && line_active) begin
      line_row_left <= line_row_left + stride_left;
      line_row_right <= line_row_right + {dozens_right, 1'b0};
    end
  end

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      row_left <= '0;
      bank_left <= '0;
      row_right <= '0;
      bank_right <= '0;
      remaining_left <= '0;
      remaining_right <= '0;
    end else begin
      if (begin_frame) begin
        row_left <= base_left[12:4];
        bank_left <= base_left[3:0];
        row_right <= base_right[12:4];
        bank_right <= 3'(base_right[3:0] - 4'd6);
      end else if (line_start_b) begin
        row_left <= line_row_left;
        bank_left <= '0;
        row_right <= line_row_right;
        bank_right <= '0;
      end else begin
        if (bank_sum_left >= ring_left) begin
          row_left <= row_left + 9'd1;
          bank_left <= 4'(bank_sum_left - ring_left);
        end else begin
          bank_left <= bank_sum_left[3:0];
        end
        if (bank_sum_right >= 4'd6) begin
          row_right <= row_right + 9'd1;
          bank_right <= 3'(bank_sum_right - 4'd6);
        end else begin
          bank_right <= bank_sum_right[2:0];
        end
      end

      if (line_start_b) begin
        remaining_left <= width_left;
        remaining_right <= width_right;
      end else begin
        remaining_left <= remaining_left - {9'd0, count_left};
        remaining_right <= remaining_right - {10'd0, count_right};
      end
    end
  end

  // Bank reads. In split mode banks 0 to 5 follow the left pointer and 6 to 11 the right one.
  for (genvar b = 0; b < 12; b++) begin : gen_bank
    localparam logic [3:0] BANK = 4'(b);
    localparam logic [2:0] LOCAL = 3'(b % 6);

    logic [2:0] half_bank;
    logic [2:0] half_count;
    logic [8:0] half_row;
    logic [2:0] split_offset;
    logic [3:0] full_offset;
    logic [8:0] split_row;
    logic [8:0] full_row;

    assign half_bank = (b < 6) ? bank_left[2:0] : bank_right;
    assign half_count = (b < 6) ? count_left[2:0] : count_right;
    assign half_row = (b < 6) ? row_left : row_right;

    // Slots past the ring's end are on the next row
    assign split_offset = (LOCAL >= half_bank) ? LOCAL - half_bank : LOCAL + 3'd6 - half_bank;
    assign full_offset = (BANK >= bank_left) ? BANK - bank_left : BANK + 4'd12 - bank_left;
    assign split_row = (LOCAL < half_bank) ? half_row + 9'd1 : half_row;
    assign full_row = (BANK < bank_left) ? row_left + 9'd1 : row_left;

    assign read_next[b] = split ? (split_offset < half_count) : (full_offset < count_left);
    assign row_next[b] = split ? split_row : full_row;
  end

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      bank_read <= '0;
    end else begin
      bank_read <= read_next;
    end
  end

  always_ff @(posedge pix_clk) begin
    bank_raddr <= row_next;
  end

  // Underflow. The ring arithmetic cannot tell a reader ahead of the writer from one a ring behind,
  // so the reader is marked ahead from the read that meets the write row until the writer is a row
  // past the pointer, and every read in between is early. A read meets the write row when that row
  // is the last row of the step, or lies past the row of the last slot read before it and not past
  // the row read. This also catches a pointer that jumps over the write row, as it does at a line
  // start over the unused row of a split half-line. The jump is taken from the pointer alone, so
  // that it stays off the path through the step's pixel count.
  assign last_left = {1'b0, bank_left} + {1'b0, count_left} - 5'd1;
  assign last_right = {1'b0, bank_right} + {1'b0, count_right} - 4'd1;
  assign last_row_left = (last_left >= ring_left) ? row_left + 9'd1 : row_left;
  assign last_row_right = (last_right >= 4'd6) ? row_right + 9'd1 : row_right;
  assign read_step_left = row_left - read_row_left;
  assign read_step_right = row_right - read_row_right;

  assign met_left = (count_left != 4'd0) && ((row_left == write_row_left) || (last_row_left == write_row_left)
                    || ((fill_left != 9'd0) && (fill_left <= read_step_left)));
  assign met_right = (count_right != 3'd0) && ((row_right == write_row_right) || (last_row_right == write_row_right)
                     || ((fill_right != 9'd0) && (fill_right <= read_step_right)));
  assign passed_left = write_row_left == row_left + 9'd1;
  assign passed_right = write_row_right == row_right + 9'd1;
  assign early_left = met_left || ((count_left != 4'd0) && ahead_left && !passed_left);
  assign early_right = met_right || ((count_right != 3'd0) && ahead_right && !passed_right);

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      ahead_left <= 1'b0;
      ahead_right <= 1'b0;
    end else if (begin_frame || !link_alive) begin
      ahead_left <= 1'b0;
      ahead_right <= 1'b0;
    end else begin
      ahead_left <= met_left || (ahead_left && !passed_left);
      ahead_right <= met_right || (ahead_right && !passed_right);
    end
  end

  // Fill for the clock steering and the underflow check, in rows past the row of the last slot
  // read. The pointer itself would not do: after a line that ends on a row boundary it is a row
  // ahead of an idle writer, and the ring arithmetic would read that as a full buffer.
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      read_row_left <= '0;
      read_row_right <= '0;
    end else if (begin_frame) begin
      read_row_left <= (base_left[3:0] == 4'd0) ? base_left[12:4] - 9'd1 : base_left[12:4];
      read_row_right <= (base_right[3:0] == 4'd6) ? base_right[12:4] - 9'd1 : base_right[12:4];
    end else begin
      if (count_left != 4'd0) begin
        read_row_left <= last_row_left;
      end
      if (count_right != 3'd0) begin
        read_row_right <= last_row_right;
      end
    end
  end

  assign fill_left = write_row_left - read_row_left;
  assign fill_right = write_row_right - read_row_right;

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      underflow <= 1'b0;
      line_start <= 1'b0;
      fill_rows <= '0;
    end else begin
      underflow <= link_alive && (early_left || early_right);
      line_start <= line_start_b;
      fill_rows <= (split && (fill_right < fill_left)) ? fill_right : fill_left;
    end
  end

  // Lane records through the read latency
  assign step_now = '{
    bank_left:   bank_left,
    count_left:  count_left,
    bank_right:  bank_right,
    count_right: count_right,
    de:          de_b,
    hs:          hs_b,
    vs:          vs_b,
    line_start:  line_start_b
  };

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      for (int stage = 0; stage < READ_LATENCY; stage++) begin
        step_queue[stage] <= '0;
      end
    end else begin
      step_queue[0] <= step_now;
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        step_queue[stage] <= step_queue[stage - 1];
      end
    end
  end

  assign step_out = step_queue[READ_LATENCY - 1];

  // Each lane's bank and blank flag
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [4:0] sum;
      logic [2:0] index;
      if (split) begin
        index = 3'(lane % 4);
        if (lane < 4) begin
          sum = {2'b00, step_out.bank_left[2:0]} + 5'(index);
          lane_blank_next[lane] = {1'b0, index} >= step_out.count_left;
        end else begin
          sum = {2'b00, step_out.bank_right} + 5'(index);
          lane_blank_next[lane] = index >= step_out.count_right;
        end
        if (sum >= 5'd6) begin
          sum = sum - 5'd6;
        end
        lane_bank_next[lane] = (lane < 4) ? sum[3:0] : sum[3:0] + 4'd6;
      end else begin
        index = 3'(lane);
        sum = {1'b0, step_out.bank_left} + 5'(index);
        if (sum >= 5'd12) begin
          sum = sum - 5'd12;
        end
        lane_bank_next[lane] = sum[3:0];
        lane_blank_next[lane] = {1'b0, index} >= step_out.count_left;
      end
    end
  end

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      lane_bank <= '0;
      lane_blank <= '1;
      lane_de <= 1'b0;
      lane_hs <= 1'b0;
      lane_vs <= 1'b0;
      lane_line_start <= 1'b0;
    end else begin
      lane_bank <= lane_bank_next;
      lane_blank <= lane_blank_next;
      lane_de <= step_out.de;
      lane_hs <= step_out.hs;
      lane_vs <= step_out.vs;
      lane_line_start <= step_out.line_start;
    end
  end

  // Lanes that carry a pixel in one cycle name distinct banks
  for (genvar first = 0; first < 8; first++) begin : gen_bank_check
    for (genvar second = first + 1; second < 8; second++) begin : gen_pair
      assert property (@(posedge pix_clk) disable iff (!pix_reset_n)
        !(!lane_blank[first] && !lane_blank[second] && (lane_bank[first] == lane_bank[second])))
        else $error("tx_read_sched: lanes %0d and %0d read one bank", first, second);
    end
  end

  assert property (@(posedge pix_clk) disable iff (!pix_reset_n) {1'b0, bank_left} < ring_left)
    else $error("tx_read_sched: left pointer bank out of range");

endmodule
