// Pixel packer: turns each cycle's data bytes into pixels, each with its line buffer bank and row.
// All four lanes share one byte phase, so a cycle completes the same number of pixels on every lane,
// and the one-cycle loop holds only the phase, the position in groups of four pixels, the left groups
// still to come and the slot counter of each half. The byte shift and the pixel assembly follow in two
// pipeline stages, where each pixel takes its half, slot and bank from the lane of the split pixel
// (WL mod 4), so pixels leave two cycles after their bytes arrive.
module pixel_packer (
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                bus_read,
  input  logic [11:2]         bus_addr,
  input  logic                bus_write,
  input  logic [11:2]         bus_waddr,
  // Only the low field bits of each register exist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                config_write,
  output logic [31:0]         rdata,
  output logic [12:0]         held_hactive,
  output logic [3:0]          held_out_ctrl,

  input  logic                link_clk,
  // The checks sample the link reset as data
  /* verilator lint_off SYNCASYNCNET */
  input  logic                link_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [159:0]        data,
  input  logic [2:0]          count,
  input  logic                line_start,
  input  logic                line_end,
  input  logic                frame_start,

  output logic                split_mode,
  output logic [11:0]         pixel_valid,
  output logic [11:0][29:0]   pixel_data,
  output logic [11:0][3:0]    pixel_bank,
  output logic [11:0][8:0]    pixel_row,
  output logic [11:0]         pixel_first,
  output logic [11:0]         pixel_last,
  output logic [1:0]          pixel_y,
  output logic                frame_toggle,
  output logic [1:0][12:0]    frame_base_left,
  output logic [1:0][12:0]    frame_base_right,
  output logic                frame_new,
  output logic [8:0]          frame_row_left,
  output logic [8:0]          frame_row_right
);

  localparam logic [11:2] PACKER_CTRL_ADDR = 10'h002;
  localparam logic [11:2] HACTIVE_ADDR     = 10'h003;
  localparam logic [11:2] OUT_CTRL_ADDR    = 10'h005;

  localparam logic [1:0] RGB_24     = 2'd0;
  localparam logic [1:0] RGB_30     = 2'd1;
  localparam logic [1:0] YCC_422_8  = 2'd2;
  localparam logic [1:0] YCC_422_10 = 2'd3;
  localparam logic [1:0] MODE_SPLIT = 2'd2;

  // Link cycles between flips of the frame toggle (1.19 us). Two flips (2.37 us) then outlast the
  // five pixel cycles in which the pixel side takes a copy of the bases, even at 400 ns a cycle.
  localparam int FRAME_SPACING = 128;

  // Slot counters count groups of four slots as 12 * dozen + 4 * quad (quad 0 to 2), which gives
  // the bank and row of every pixel without a division by three.
  typedef struct packed {
    logic [8:0] dozen;
    logic [1:0] quad;
  } slot_t;

  function automatic slot_t slot_add(input slot_t slot, input logic [1:0] quads);
    logic [2:0] quad_sum;
    slot_t      sum;
    quad_sum = {1'b0, slot.quad} + {1'b0, quads};
    sum.quad = quad_sum[1:0];
    sum.dozen = slot.dozen;
    if (quad_sum >= 3'd3) begin
      sum.quad = 2'(quad_sum - 3'd3);
      sum.dozen = slot.dozen + 9'd1;
    end
    return sum;
  endfunction

  typedef struct packed {
    logic [1:0]  packing;
    logic [12:0] hactive;
    logic [1:0]  mode;
  } config_t;

  localparam config_t CONFIG_RESET = '{packing: RGB_24, hactive: 13'd3840, mode: 2'd1};

  // Registers, hclk
  logic [1:0]           held_packing;
  logic                 packer_ctrl_hit;
  logic                 hactive_hit;
  logic                 out_ctrl_hit;
  logic [31:0]          read_word;
  config_t              held_config;
  config_t              stable_config;
  logic                 load;

  // Configuration, link_clk
  logic [1:0]           packing;
  logic [12:0]          hactive;
  logic [13:0]          line_groups;
  logic [13:0]          left_groups;
  logic [13:0]          right_groups;
  logic [12:0]          split_groups;
  logic [1:0]           split_lane;
  logic                 split_partial;
  logic [1:0]           left_last_lane;
  logic [8:0]           advance_left;
  logic [8:0]           advance_right;
  logic [12:0]          split_start;
  logic [12:0]          last_position;
  logic [11:0]          left_last_group;
  // Only the parity of the row count is needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]           line_dozens;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 left_gap;

  // Loop state
  logic [3:0]           phase;
  logic [10:0]          position;
  logic [12:0]          left_remaining;
  slot_t                slot_left;
  slot_t                slot_right;

  // Loop terms
  logic [4:0]           phase_sum;
  logic [3:0]           phase_next;
  logic [1:0]           groups;
  logic [2:0]           groups_seen;
  logic [2:0]           left_room;
  logic [2:0]           left_seen;
  logic [2:0]           right_seen;
  logic [1:0]           groups_left;
  logic [1:0]           groups_right;
  logic [3:0][10:0]     position_step;
  logic [3:0][12:0]     remaining_step;
  slot_t [3:0]          left_step;
  slot_t [3:0]          right_step;

  // Line bookkeeping
  logic                 in_line;
  logic                 line_close;
  logic                 between_lines;
  logic                 reload;
  logic                 overrun;
  logic [1:0]           line_y;
  logic [1:0]           line_y_now;
  logic [8:0]           line_base_left;
  logic [8:0]           line_base_right;
  logic [8:0]           next_base_left;
  logic [8:0]           next_base_right;
  logic [8:0]           start_left;
  logic [8:0]           start_right;
  logic                 base_split;
  logic                 base_gap;
  logic                 relayout;
  logic [8:0]           relayout_base;

  // Frame event
  logic                 frame_begin;
  logic [12:0]          start_base_left;
  logic [12:0]          start_base_right;
  logic [12:0]          newest_base_left;
  logic [12:0]          newest_base_right;
  logic                 frame_flip;
  logic                 frame_waiting;
  logic [6:0]           frame_wait;
  logic                 next_copy;

  // Shift stage
  logic [3:0][3:0]      lane_phase;
  logic [3:0][31:0]     lane_carry;
  logic [3:0][39:0]     lane_bytes;
  logic [3:0][3:0]      lane_shift;
  logic [3:0][91:0]     lane_window;
  logic [3:0][59:0]     aligned;
  logic [1:0]           unpack_groups;
  logic [1:0]           unpack_groups_left;
  logic [10:0]          unpack_position;
  logic                 unpack_overrun;
  slot_t                unpack_left;
  slot_t                unpack_right;
  logic [1:0]           unpack_y;

  // Assembly stage
  logic [2:0][3:0][19:0] pixel_bits;
  logic [2:0][3:0][9:0] chroma;
  logic [2:0][3:0][9:0] luma;
  logic [11:0][29:0]    assembled;
  logic                 straddle_now;
  logic [1:0]           first_right;
  logic [2:0]           group_right;
  logic [2:0][1:0]      group_offset;
  slot_t [2:0]          group_base;
  slot_t [2:0]          group_slot;
  slot_t [2:0]          group_low_slot;
  slot_t                right_before;
  logic [2:0]           group_straddle;
  logic [11:0]          pixel_right;
  slot_t [11:0]         pixel_slot;
  logic [11:0][1:0]     pixel_lane;
  logic [2:0][10:0]     group_x;
  logic [2:0]           group_full;
  logic [2:0]           group_tail;
  logic [2:0]           group_line_end;
  logic [2:0]           group_left_end;
  logic [11:0]          keep;
  logic [11:0]          line_last;
  logic [11:0][3:0]     dozen_slot;
  logic [11:0][3:0]     bank;
  logic [11:0][8:0]     row;
  logic                 first_pixel;

  // Register write
  assign packer_ctrl_hit = bus_waddr == PACKER_CTRL_ADDR;
  assign hactive_hit = bus_waddr == HACTIVE_ADDR;
  assign out_ctrl_hit = bus_waddr == OUT_CTRL_ADDR;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      held_packing <= RGB_24;
      held_hactive <= 13'd3840;
      held_out_ctrl <= 4'h5;
    end else if (bus_write) begin
      if (packer_ctrl_hit) begin
        held_packing <= bus_wdata[1:0];
      end
      if (hactive_hit) begin
        held_hactive <= bus_wdata[12:0];
      end
      if (out_ctrl_hit) begin
        held_out_ctrl <= bus_wdata[3:0];
      end
    end
  end

  // Register read
  always_comb begin
    read_word = '0;
    if (bus_addr == PACKER_CTRL_ADDR) begin
      read_word[1:0] = held_packing;
    end
    if (bus_addr == HACTIVE_ADDR) begin
      read_word[12:0] = held_hactive;
    end
    if (bus_addr == OUT_CTRL_ADDR) begin
      read_word[3:0] = held_out_ctrl;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rdata <= '0;
    end else begin
      rdata <= bus_read ? read_word : '0;
    end
  end

  // Link copies
  assign held_config = '{packing: held_packing, hactive: held_hactive, mode: held_out_ctrl[1:0]};

  config_load #(
    .WIDTH      ($bits(config_t)),
    .RESET_VALUE(CONFIG_RESET)
  ) u_config_load (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .write    (config_write),
    .held     (held_config),
    .stable   (stable_config),
    .dst_clk  (link_clk),
    .dst_rst_n(link_reset_n),
    .load     (load)
  );

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      packing <= RGB_24;
      hactive <= 13'd3840;
      split_mode <= 1'b0;
    end else if (load) begin
      packing <= stable_config.packing;
      hactive <= stable_config.hactive;
      split_mode <= stable_config.mode == MODE_SPLIT;
    end
  end

  // Line advance and half boundary, in groups of four pixels
  assign line_groups = ({1'b0, hactive} + 14'd3) >> 2;
  assign left_groups = ({1'b0, hactive} + 14'd7) >> 3;
  assign right_groups = ({2'b0, hactive[12:1]} + 14'd3) >> 2;
  assign split_groups = 13'(({1'b0, hactive} + 14'd1) >> 3);

  // Lane of the split pixel
  // split_lane is WL mod 4 in split mode and 0 in normal mode. It is taken from the width alone,
  // with no enable, so that the per-pixel offsets of the assembly stage stay in the netlist. The
  // loop counts floor(WL / 4) left groups, so split mode is only correct where split_lane is 0.
  assign split_lane = split_mode ? 2'((hactive[2:0] + 3'd1) >> 1) : 2'd0;
  assign split_partial = split_lane != 2'd0;
  assign left_last_lane = split_lane - 2'd1;

  // Line advance in dozens of slots, rounded up so that the next line starts on a row. A long
  // division by three, for configuration values only.
  function automatic logic [8:0] to_dozens(input logic [13:0] groups_in);
    logic [14:0] dividend;
    logic [2:0]  partial;
    logic [14:0] quotient;
    logic [1:0]  remainder;
    dividend = {1'b0, groups_in} + 15'd2;
    remainder = 2'd0;
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      partial = {remainder, dividend[bit_index]};
      quotient[bit_index] = partial >= 3'd3;
      remainder = quotient[bit_index] ? 2'(partial - 3'd3) : partial[1:0];
    end
    return quotient[8:0];
  endfunction

  // Registered so that the loop sees flops only. In normal mode the left half never ends and the
  // right counters stand still.
  always_ff @(posedge link_clk) begin
    advance_left <= to_dozens(split_mode ? left_groups : line_groups);
    advance_right <= split_mode ? to_dozens(right_groups) : '0;
    split_start <= split_mode ? split_groups : 13'h0fff;
  end

  // Last pixels of the line and of the left half
  always_ff @(posedge link_clk) begin
    last_position <= hactive - 13'd1;
    left_last_group <= split_mode ? 12'(split_groups - 13'd1) : 12'hfff;
  end

  // A left half-line fills ceil(HACTIVE / 12) rows, line_groups in dozens. When that count is odd,
  // the second row of its last dozen stays empty.
  assign line_dozens = to_dozens(line_groups);

  always_ff @(posedge link_clk) begin
    left_gap <= split_mode && line_dozens[0];
  end

  // Line bookkeeping
  assign line_close = line_end & (in_line | line_start);
  assign between_lines = !in_line && !line_start;
  assign reload = line_close || between_lines;
  assign line_y_now = !line_start ? line_y : frame_start ? 2'd0 : line_y + 2'd1;

  assign next_base_left = line_base_left + advance_left;
  assign next_base_right = line_base_right + advance_right;

  // Change of layout
  // The line bases count rows in normal mode and dozens of half slots, two rows, in split mode.
  // base_split tells which, and base_gap that the row below the left base is still empty. On a
  // change both halves move to the first row past every row written so far, rounded up to a dozen
  // in split mode. The left base is the one to take, because a left half-line never takes fewer
  // dozens than the right one.
  assign relayout = split_mode != base_split;
  assign relayout_base = split_mode ? 9'(line_base_left[8:1]) + 9'(line_base_left[0])
                                    : {line_base_left[7:0], 1'b0} - 9'(base_gap);

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      in_line <= 1'b0;
      overrun <= 1'b0;
      line_y <= 2'd0;
      line_base_left <= '0;
      line_base_right <= '0;
      base_split <= 1'b0;
      base_gap <= 1'b0;
    end else begin
      in_line <= (in_line | line_start) & !line_end;
      overrun <= !line_close & (overrun | position[10]);
      line_y <= line_y_now;
      if (line_close) begin
        line_base_left <= next_base_left;
        line_base_right <= next_base_right;
        base_gap <= left_gap;
      end else if (relayout) begin
        line_base_left <= relayout_base;
        line_base_right <= relayout_base;
        base_split <= split_mode;
        base_gap <= split_mode && line_base_left[0];
      end
    end
  end

  // Frame event
  // {row, bank} of the frame's first slot in each half. A dozen is one row in normal mode and two
  // in split mode.
  assign frame_begin = line_start & frame_start;
  assign start_base_left = split_mode ? {line_base_left[7:0], 5'd0} : {line_base_left, 4'd0};
  assign start_base_right = split_mode ? {line_base_right[7:0], 5'd6} : {line_base_left, 4'd0};

  // Newest frame start, for the flip and for the steering's first-row flags
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      newest_base_left <= '0;
      newest_base_right <= '0;
      frame_new <= 1'b0;
    end else begin
      if (frame_begin) begin
        newest_base_left <= start_base_left;
        newest_base_right <= start_base_right;
      end
      frame_new <= frame_begin;
    end
  end

  assign frame_row_left = newest_base_left[12:4];
  assign frame_row_right = newest_base_right[12:4];

  // Frame toggle
  // Flips are kept FRAME_SPACING link cycles apart, so that two frame starts within one slow pixel
  // cycle cannot cancel in the pixel side's synchronizer. A start that comes sooner waits for the
  // spacing to end, and several such starts flip once, with the newest bases. Each flip writes the
  // bases into the copy that the toggle's new value names, so a copy is rewritten two flips later
  // at the earliest, long after the pixel side has taken it.
  assign frame_flip = (frame_begin || frame_waiting) && frame_wait == 7'd0;
  assign next_copy = !frame_toggle;

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      frame_toggle <= 1'b0;
      frame_waiting <= 1'b0;
      frame_wait <= '0;
      frame_base_left <= '0;
      frame_base_right <= '0;
    end else begin
      if (frame_flip) begin
        frame_toggle <= next_copy;
        frame_base_left[next_copy] <= frame_begin ? start_base_left : newest_base_left;
        frame_base_right[next_copy] <= frame_begin ? start_base_right : newest_base_right;
      end
      frame_waiting <= (frame_begin || frame_waiting) && !frame_flip;
      frame_wait <= frame_flip ? 7'(FRAME_SPACING - 1) : frame_wait - 7'(frame_wait != 7'd0);
    end
  end

  // Phase step and groups completed
  // A pixel ends at each listed byte count within the phase period; the 30 bpp and 10 bpc 4:2:2
  // lists also hold the ends reached after the period wraps.
  assign phase_sum = {1'b0, phase} + {2'b0, count};

  always_comb begin
    case (packing)
      RGB_24: begin
        groups = 2'(phase_sum >= 5'd3) + 2'(phase_sum >= 5'd6);
        if (phase_sum >= 5'd6) begin
          phase_next = 4'(phase_sum - 5'd6);
        end else if (phase_sum >= 5'd3) begin
          phase_next = 4'(phase_sum - 5'd3);
        end else begin
          phase_next = 4'(phase_sum);
        end
      end
      RGB_30: begin
        groups = 2'(phase < 4'd4 && phase_sum >= 5'd4) + 2'(phase < 4'd8 && phase_sum >= 5'd8)
               + 2'(phase < 4'd12 && phase_sum >= 5'd12) + 2'(phase_sum >= 5'd15) + 2'(phase_sum >= 5'd19);
        phase_next = phase_sum >= 5'd15 ? 4'(phase_sum - 5'd15) : 4'(phase_sum);
      end
      YCC_422_8: begin
        groups = 2'(phase_sum >= 5'd2) + 2'(phase_sum >= 5'd4) + 2'(phase_sum >= 5'd6);
        phase_next = {3'd0, phase_sum[0]};
      end
      default: begin
        groups = 2'(phase < 4'd3 && phase_sum >= 5'd3) + 2'(phase_sum >= 5'd5) + 2'(phase_sum >= 5'd8);
        phase_next = phase_sum >= 5'd5 ? 4'(phase_sum - 5'd5) : 4'(phase_sum);
      end
    endcase
  end

  // Half boundary
  // left_remaining counts the left groups still to come and goes negative past the boundary, so
  // group j of this cycle is a left group while more than j remain. The compare and the right
  // half's steps are all that depend on where the halves meet.
  assign left_room[0] = !left_remaining[12] && left_remaining[11:0] != 12'd0;
  assign left_room[1] = !left_remaining[12] && left_remaining[11:1] != 11'd0;
  assign left_room[2] = !left_remaining[12] && (left_remaining[11:2] != 10'd0 || left_remaining[1:0] == 2'd3);

  assign groups_seen = {groups == 2'd3, groups >= 2'd2, groups != 2'd0};
  assign left_seen = groups_seen & left_room;
  assign right_seen = groups_seen & ~left_room;
  assign groups_left = {left_seen[1], left_seen[0] & !left_seen[1] | left_seen[2]};
  assign groups_right = 2'(right_seen[0]) + 2'(right_seen[1]) + 2'(right_seen[2]);

  // Step candidates
  // Every state is formed for 0 to 3 groups from the flops alone, and the group counts pick one.
  always_comb begin
    for (int step = 0; step < 4; step++) begin
      position_step[step] = position + 11'(step);
      remaining_step[step] = left_remaining - 13'(step);
      left_step[step] = slot_add(slot_left, 2'(step));
      right_step[step] = slot_add(slot_right, 2'(step));
    end
  end

  // Loop registers
  // Between lines the slot counters follow the line bases, so that they take up a change of layout.
  // The reload shares one select with the line end to keep the loop at a single multiplexer.
  assign start_left = line_close ? next_base_left : line_base_left;
  assign start_right = line_close ? next_base_right : line_base_right;

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      phase <= '0;
      position <= '0;
      slot_left <= '0;
      slot_right <= '0;
    end else if (reload) begin
      phase <= '0;
      position <= '0;
      slot_left <= '{dozen: start_left, quad: 2'd0};
      slot_right <= '{dozen: start_right, quad: 2'd0};
    end else begin
      phase <= phase_next;
      position <= position_step[groups];
      slot_left <= left_step[groups_left];
      slot_right <= right_step[groups_right];
    end
  end

  // Reloaded between lines, which also follows a mode change
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      left_remaining <= 13'h0fff;
    end else if (reload) begin
      left_remaining <= split_start;
    end else begin
      left_remaining <= remaining_step[groups];
    end
  end

  // Phase copies, one per lane, for the shift stage
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      lane_phase <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_phase[lane] <= line_close ? 4'd0 : phase_next;
      end
    end
  end

  // Byte shift
  // The window holds the last four bytes of the lane, then this cycle's bytes, first byte on top.
  // The partial pixel carried in the window starts lane_shift * 2 bits above the first new byte.
  function automatic logic [3:0] shift_of(input logic [3:0] byte_phase, input logic [1:0] format);
    case (format)
      RGB_24:    return {byte_phase[1:0], 2'd0};
      YCC_422_8: return {1'b0, byte_phase[0], 2'd0};
      YCC_422_10: begin
        case (byte_phase)
          4'd1:    return 4'd4;
          4'd2:    return 4'd8;
          4'd3:    return 4'd2;
          4'd4:    return 4'd6;
          default: return 4'd0;
        endcase
      end
      default: begin
        case (byte_phase)
          4'd1:    return 4'd4;
          4'd2:    return 4'd8;
          4'd3:    return 4'd12;
          4'd4:    return 4'd1;
          4'd5:    return 4'd5;
          4'd6:    return 4'd9;
          4'd7:    return 4'd13;
          4'd8:    return 4'd2;
          4'd9:    return 4'd6;
          4'd10:   return 4'd10;
          4'd11:   return 4'd14;
          4'd12:   return 4'd3;
          4'd13:   return 4'd7;
          4'd14:   return 4'd11;
          default: return 4'd0;
        endcase
      end
    endcase
  endfunction

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int byte_index = 0; byte_index < 5; byte_index++) begin
        lane_bytes[lane][39 - 8 * byte_index -: 8] = data[8 * (5 * lane + byte_index) +: 8];
      end
      lane_shift[lane] = shift_of(lane_phase[lane], packing);
      lane_window[lane] = {lane_carry[lane], lane_bytes[lane], 20'd0};
    end
  end

  always_ff @(posedge link_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_carry[lane] <= 32'({lane_carry[lane], lane_bytes[lane]} >> {3'd5 - count, 3'd0});
      aligned[lane] <= 60'(lane_window[lane] >> {lane_shift[lane], 1'b0});
    end
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      unpack_groups <= '0;
      unpack_groups_left <= '0;
      unpack_position <= '0;
      unpack_overrun <= 1'b0;
      unpack_left <= '0;
      unpack_right <= '0;
      unpack_y <= '0;
    end else begin
      unpack_groups <= groups;
      unpack_groups_left <= groups_left;
      unpack_position <= position;
      unpack_overrun <= overrun;
      unpack_left <= slot_left;
      unpack_right <= slot_right;
      unpack_y <= line_y_now;
    end
  end

  // Pixel assembly
  // Pixel j of a lane starts j pixel widths below the top of its aligned word. At 4:2:2 the even
  // pixel of a pair carries Cb and the odd one Cr, on neighbouring lanes of the same group.
  always_comb begin
    for (int group = 0; group < 3; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (packing == YCC_422_8) begin
          pixel_bits[group][lane] = {4'd0, aligned[lane][59 - 16 * group -: 16]};
          chroma[group][lane] = {pixel_bits[group][lane][15:8], 2'd0};
          luma[group][lane] = {pixel_bits[group][lane][7:0], 2'd0};
        end else begin
          pixel_bits[group][lane] = aligned[lane][59 - 20 * group -: 20];
          chroma[group][lane] = pixel_bits[group][lane][19:10];
          luma[group][lane] = pixel_bits[group][lane][9:0];
        end
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 3; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        case (packing)
          RGB_24: begin
            if (group < 2) begin
              assembled[4 * group + lane] = {aligned[lane][59 - 24 * group -: 8], 2'd0,
                                             aligned[lane][51 - 24 * group -: 8], 2'd0,
                                             aligned[lane][43 - 24 * group -: 8], 2'd0};
            end else begin
              assembled[4 * group + lane] = '0;
            end
          end
          RGB_30: begin
            if (group < 2) begin
              assembled[4 * group + lane] = aligned[lane][59 - 30 * group -: 30];
            end else begin
              assembled[4 * group + lane] = '0;
            end
          end
          default: begin
            assembled[4 * group + lane] = {chroma[group][lane | 1], luma[group][lane], chroma[group][lane & 2]};
          end
        endcase
      end
    end
  end

  // Slots and width cut
  // Group j goes right once the left groups of the cycle are used up, which never happens for a
  // completed group in normal mode. A group that holds the left half's last pixel on a lane below 3
  // straddles the split: it is taken as the first right group, and its low lanes stay left.
  always_comb begin
    straddle_now = 1'b0;
    for (int group = 0; group < 3; group++) begin
      group_x[group] = unpack_position + 11'(group);
      group_full[group] = group_x[group] < hactive[12:2];
      group_tail[group] = group_x[group] == hactive[12:2];
      group_line_end[group] = group_x[group] == last_position[12:2];
      group_left_end[group] = {1'b0, group_x[group]} == left_last_group;
      group_straddle[group] = split_partial && group_left_end[group];
      if (group_straddle[group] && 2'(group) < unpack_groups_left) begin
        straddle_now = 1'b1;
      end
    end

    first_right = unpack_groups_left - 2'(straddle_now);
    for (int group = 0; group < 3; group++) begin
      group_right[group] = 2'(group) >= first_right;
      group_offset[group] = group_right[group] ? 2'(2'(group) - first_right) : 2'(group);
      group_base[group] = group_right[group] ? unpack_right : unpack_left;
      group_slot[group] = slot_add(group_base[group], group_offset[group]);
    end
  end

  // Per-pixel slot
  // A right pixel sits split_lane slots below its lane, so the lanes below split_lane of a right
  // group fall in the quad before the group's own. In the straddling group those lanes are left
  // pixels instead.
  always_comb begin
    if (unpack_right.quad == 2'd0) begin
      right_before = '{dozen: unpack_right.dozen - 9'd1, quad: 2'd2};
    end else begin
      right_before = '{dozen: unpack_right.dozen, quad: unpack_right.quad - 2'd1};
    end
    group_low_slot[0] = group_straddle[0] ? unpack_left : right_before;
    group_low_slot[1] = group_straddle[1] ? slot_add(unpack_left, 2'd1) : group_slot[0];
    group_low_slot[2] = group_straddle[2] ? slot_add(unpack_left, 2'd2) : group_slot[1];

    for (int group = 0; group < 3; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (group_right[group] && 2'(lane) < split_lane) begin
          pixel_right[4 * group + lane] = !group_straddle[group];
          pixel_slot[4 * group + lane] = group_low_slot[group];
        end else begin
          pixel_right[4 * group + lane] = group_right[group];
          pixel_slot[4 * group + lane] = group_slot[group];
        end
        pixel_lane[4 * group + lane] = pixel_right[4 * group + lane] ? 2'(lane) - split_lane : 2'(lane);
      end
    end
  end

  // Bank, row and last flags
  always_comb begin
    for (int group = 0; group < 3; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        keep[4 * group + lane] = 2'(group) < unpack_groups && !unpack_overrun
                                 && (group_full[group] || group_tail[group] && 2'(lane) < hactive[1:0]);
        line_last[4 * group + lane] = group_line_end[group] && 2'(lane) == last_position[1:0]
                                      || group_left_end[group] && 2'(lane) == left_last_lane;
      end
    end

    for (int pixel = 0; pixel < 12; pixel++) begin
      dozen_slot[pixel] = {pixel_slot[pixel].quad, pixel_lane[pixel]};
      if (!split_mode) begin
        bank[pixel] = dozen_slot[pixel];
        row[pixel] = pixel_slot[pixel].dozen;
      end else if (dozen_slot[pixel] >= 4'd6) begin
        bank[pixel] = dozen_slot[pixel] - 4'd6 + (pixel_right[pixel] ? 4'd6 : 4'd0);
        row[pixel] = {pixel_slot[pixel].dozen[7:0], 1'b1};
      end else begin
        bank[pixel] = dozen_slot[pixel] + (pixel_right[pixel] ? 4'd6 : 4'd0);
        row[pixel] = {pixel_slot[pixel].dozen[7:0], 1'b0};
      end
    end
  end

  // Outputs
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      pixel_valid <= '0;
      first_pixel <= 1'b0;
      pixel_y <= '0;
    end else begin
      pixel_valid <= keep;
      first_pixel <= keep[0] && unpack_position == 11'd0;
      pixel_y <= unpack_y;
    end
  end

  // The whole bank is registered, parity included, because a right pixel's parity differs from its
  // lane's when split_lane is odd.
  always_ff @(posedge link_clk) begin
    pixel_data <= assembled;
    pixel_bank <= bank;
    pixel_row <= row;
    pixel_last <= keep & line_last;
  end

  // Only the first pixel of a cycle can start a line
  assign pixel_first = {11'd0, first_pixel};

  // Checks
  assert property (@(posedge link_clk) disable iff (!link_reset_n) count <= 3'd5)
    else $error("pixel_packer: more than five bytes per lane");
  assert property (@(posedge link_clk) disable iff (!link_reset_n) count == 3'd0 || in_line || line_start)
    else $error("pixel_packer: data outside a line");
  assert property (@(posedge link_clk) disable iff (!link_reset_n) !(line_start && in_line))
    else $error("pixel_packer: line start inside a line");
  assert property (@(posedge link_clk) disable iff (!link_reset_n) (pixel_valid & (pixel_valid + 12'd1)) == 12'd0)
    else $error("pixel_packer: pixel_valid is not a thermometer");
  assert property (@(posedge link_clk) disable iff (!link_reset_n)
    !(pixel_valid[0] && pixel_first[0]) || pixel_bank[0] == 4'd0 && !(split_mode && pixel_row[0][0]))
    else $error("pixel_packer: line starts inside a row");

  // In split mode eight left pixels of one cycle can share banks; the queue splits them.
  always_ff @(posedge link_clk) begin
    if (link_reset_n && !split_mode) begin
      for (int first = 0; first < 12; first++) begin
        for (int second = first + 1; second < 12; second++) begin
          assert (!(pixel_valid[second] && pixel_bank[first] == pixel_bank[second]))
            else $error("pixel_packer: pixels %0d and %0d share bank %0d", first, second, pixel_bank[first]);
        end
      end
    end
  end

endmodule
