// Main stream framing, data compaction and the link registers.
// One state machine walks lane 0's five symbols a cycle through blanking, active lines and fill
// and marks the slots that carry line data, and the next stage left-justifies every lane's bytes
// under that mask. A second machine finds the MSA packet (SS SS, nine bytes a lane, SE on all
// lanes), and its values go to the clock steering by toggle and to the registers by handshake,
// each from its own copy that stays put until the other side has taken it.
// K codes outside the framing set are passed over in blanking, header and MSA packet included.
module link_parser (
  input  logic         link_clk,
  // The assertions sample this reset as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic         link_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [159:0] lane_data,
  input  logic [19:0]  lane_control,
  input  logic         aligned,
  output logic         descramble,

  output logic [159:0] data,
  output logic [2:0]   count,
  output logic         line_start,
  output logic         line_end,
  output logic         frame_start,
  output logic         frame_event,

  output logic [23:0]  msa_mvid,
  output logic [23:0]  msa_nvid,
  output logic         msa_toggle,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         bus_read,
  input  logic [11:2]  bus_addr,
  input  logic         bus_write,
  input  logic [11:2]  bus_waddr,
  // Only the two LINK_CTRL bits are ours
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         config_write,
  output logic [31:0]  rdata,
  output logic         msa_new
);

  localparam logic [7:0] BS = 8'hBC;
  localparam logic [7:0] SR = 8'h1C;
  localparam logic [7:0] BE = 8'hFB;
  localparam logic [7:0] FS = 8'hFE;
  localparam logic [7:0] FE = 8'hF7;
  localparam logic [7:0] SS = 8'h5C;
  localparam logic [7:0] SE = 8'hFD;

  localparam logic [11:2] LINK_CTRL_ADDR = 10'h001;
  localparam logic [11:2] MSA_MVID_ADDR  = 10'h044;
  localparam logic [11:2] MSA_NVID_ADDR  = 10'h045;
  localparam logic [11:2] MSA_TOTAL_ADDR = 10'h046;
  localparam logic [11:2] MSA_START_ADDR = 10'h047;
  localparam logic [11:2] MSA_SYNC_ADDR  = 10'h048;
  localparam logic [11:2] MSA_SIZE_ADDR  = 10'h049;
  localparam logic [11:2] MSA_MISC_ADDR  = 10'h04A;

  localparam int MSA_BYTES = 9;
  localparam int STEER_SPACING = 48;

  // MSA bytes kept, least significant first: MVID, NVID, TOTAL, START, SYNC, SIZE, MISC.
  // Each is taken from one lane at one position of the packet body.
  localparam int KEPT = 24;
  localparam int KEPT_LANE [KEPT] = '{0, 0, 0,  3, 3, 3,  0, 0, 0, 0,  1, 1, 1, 1,
                                      1, 1, 0, 0,  2, 2, 2, 2,  3, 3};
  localparam int KEPT_POSITION [KEPT] = '{2, 1, 0,  5, 4, 3,  6, 5, 4, 3,  6, 5, 4, 3,
                                          8, 7, 8, 7,  6, 5, 4, 3,  6, 7};

  typedef enum logic [1:0] {
    LINE_HUNT,
    LINE_BLANK,
    LINE_ACTIVE,
    LINE_FILL
  } line_state_t;

  typedef enum logic [2:0] {
    PACKET_HUNT,
    PACKET_BLANK,
    PACKET_LINE,
    PACKET_FIRST_SS,
    PACKET_BODY,
    PACKET_SKIP
  } packet_state_t;

  logic [4:0][7:0]     symbol;
  logic [4:0]          is_k;
  logic [4:0]          is_other;
  logic [4:0]          blank_start;
  logic [4:0]          end_on_all;
  logic [1:0]          header_left;
  logic [1:0]          header_walk;
  logic [4:0]          in_header;
  logic [4:0]          vertical_id;

  line_state_t         line_state;
  line_state_t         line_walk;
  logic                vblank_last;
  logic                vblank_prev;
  logic                vblank_last_walk;
  logic                vblank_prev_walk;
  logic                start_pending;
  logic                pending_frame;
  logic [4:0]          keep;
  logic                begins;
  logic                begins_late;
  logic                begin_frame;
  logic                ends;
  logic                restart_early;

  packet_state_t       packet_state;
  packet_state_t       packet_walk;
  logic [4:0]          msa_byte;
  logic [4:0]          msa_close;
  logic [4:0][3:0]     msa_position;
  logic [3:0]          position_walk;
  logic [3:0]          msa_count;

  logic                config_link_rx_enable;
  logic                config_link_descramble;

  logic [159:0]        framed_data;
  logic [4:0]          framed_keep;
  logic                framed_start;
  logic                framed_end;
  logic                framed_frame;
  logic [4:0]          framed_msa_byte;
  logic [4:0]          framed_msa_close;
  logic [4:0][3:0]     framed_msa_position;

  logic [4:0][4:0]     take;
  logic [159:0]        packed_data;
  logic [2:0]          kept_count;

  logic                msa_complete;
  logic [KEPT-1:0][7:0] msa_staging;
  logic [KEPT-1:0][7:0] msa_held;
  logic [KEPT-1:0][7:0] msa_newest;
  logic [23:0]         sent_mvid;
  logic [23:0]         sent_nvid;
  logic [KEPT-1:0][7:0] msa_report;
  logic                steer_flip;
  logic                steer_join;
  logic                steer_pending;
  logic [5:0]          steer_wait;
  logic                report_pending;
  logic                msa_request;
  logic                report_start;
  logic                acknowledge_synced;

  logic [1:0]          link_control;
  logic                control_write;
  logic [1:0]          stable_control;
  logic                load;
  logic [31:0]         read_word;
  logic                request_synced;
  logic                request_seen;
  logic [KEPT-1:0][7:0] msa_copy;

  // Lane 0 symbols
  // A BS or SR on any lane starts the blanking, so a line ends at the first marker even when
  // lane 0 is the lane that lost it; the deskew then drops the alignment.
  always_comb begin
    for (int slot = 0; slot < 5; slot++) begin
      symbol[slot] = lane_data[8 * slot +: 8];
      is_k[slot] = lane_control[slot];
      is_other[slot] = lane_control[slot] && symbol[slot] != BS && symbol[slot] != SR && symbol[slot] != BE
                       && symbol[slot] != FS && symbol[slot] != FE && symbol[slot] != SS && symbol[slot] != SE;
      blank_start[slot] = 1'b0;
      end_on_all[slot] = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_control[5 * lane + slot] && (lane_data[8 * (5 * lane + slot) +: 8] == BS || lane_data[8 * (5 * lane + slot) +: 8] == SR)) begin
          blank_start[slot] = aligned;
        end
        if (!lane_control[5 * lane + slot] || lane_data[8 * (5 * lane + slot) +: 8] != SE) begin
          end_on_all[slot] = 1'b0;
        end
      end
    end
  end

  // Blanking header
  // The three data bytes after BS or SR are VB-ID, Mvid7:0 and Maud7:0, and every K code before
  // them is passed over, BE included. The count runs on into the next cycle.
  always_comb begin
    header_walk = header_left;
    in_header = '0;
    vertical_id = '0;
    for (int slot = 0; slot < 5; slot++) begin
      if (blank_start[slot]) begin
        header_walk = 2'd3;
      end else if (header_walk != 2'd0) begin
        in_header[slot] = 1'b1;
        if (!is_k[slot]) begin
          vertical_id[slot] = header_walk == 2'd3;
          header_walk = header_walk - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      header_left <= '0;
    end else begin
      header_left <= aligned ? header_walk : 2'd0;
    end
  end

  // Line framing
  always_comb begin
    line_walk = line_state;
    vblank_last_walk = vblank_last;
    vblank_prev_walk = vblank_prev;
    keep = '0;
    begins = 1'b0;
    begins_late = 1'b0;
    begin_frame = 1'b0;
    ends = 1'b0;
    restart_early = 1'b0;
    for (int slot = 0; slot < 5; slot++) begin
      if (vertical_id[slot]) begin
        vblank_prev_walk = vblank_last_walk;
        vblank_last_walk = symbol[slot][0];
      end
      if (blank_start[slot]) begin
        if (line_walk == LINE_ACTIVE || line_walk == LINE_FILL) begin
          ends = 1'b1;
        end
        line_walk = LINE_BLANK;
      end else if (!in_header[slot]) begin
        case (line_walk)
          LINE_BLANK: begin
            if (is_k[slot] && symbol[slot] == BE && config_link_rx_enable) begin
              line_walk = LINE_ACTIVE;
              restart_early = ends && slot != 4;
              begins = 1'b1;
              begins_late = slot == 4;
              begin_frame = !vblank_last_walk && vblank_prev_walk;
            end
          end
          LINE_ACTIVE: begin
            if (!is_k[slot]) begin
              keep[slot] = 1'b1;
            end else if (symbol[slot] == FS) begin
              line_walk = LINE_FILL;
            end
          end
          LINE_FILL: begin
            if (is_k[slot] && symbol[slot] == FE) begin
              line_walk = LINE_ACTIVE;
            end
          end
          default: begin
          end
        endcase
      end
    end

    // When the alignment is lost, a line in progress ends with this cycle's data dropped, and a
    // line whose start was held back from slot 4 is not passed at all. The lost blanking's VB-ID
    // is unknown, so the next line cannot start a frame.
    if (!aligned) begin
      vblank_last_walk = 1'b0;
      ends = (line_state == LINE_ACTIVE || line_state == LINE_FILL) && !start_pending;
      line_walk = LINE_HUNT;
      keep = '0;
      begins = 1'b0;
    end
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      line_state <= LINE_HUNT;
      vblank_last <= 1'b0;
      vblank_prev <= 1'b0;
      start_pending <= 1'b0;
      pending_frame <= 1'b0;
      framed_keep <= '0;
      framed_start <= 1'b0;
      framed_end <= 1'b0;
      framed_frame <= 1'b0;
    end else begin
      line_state <= line_walk;
      vblank_last <= vblank_last_walk;
      vblank_prev <= vblank_prev_walk;
      start_pending <= begins && begins_late;
      pending_frame <= begin_frame;
      framed_keep <= keep;
      framed_start <= (start_pending && aligned) || (begins && !begins_late);
      framed_end <= ends;
      framed_frame <= start_pending ? pending_frame && aligned : begin_frame && !begins_late;
    end
  end

  always_ff @(posedge link_clk) begin
    framed_data <= lane_data;
  end

  // MSA packet framing
  // SS symbols in an active line, fill included, are not packet starts. K codes outside the
  // framing set leave the state as it is, also between the two SS and inside the body.
  always_comb begin
    packet_walk = packet_state;
    msa_byte = '0;
    msa_close = '0;
    for (int slot = 0; slot < 5; slot++) begin
      if (blank_start[slot]) begin
        packet_walk = PACKET_BLANK;
      end else if (!is_other[slot]) begin
        case (packet_walk)
          PACKET_BLANK: begin
            if (is_k[slot] && symbol[slot] == SS) begin
              packet_walk = PACKET_FIRST_SS;
            end else if (is_k[slot] && symbol[slot] == BE) begin
              packet_walk = PACKET_LINE;
            end
          end
          PACKET_FIRST_SS: begin
            if (is_k[slot] && symbol[slot] == SS) begin
              packet_walk = PACKET_BODY;
            end else if (is_k[slot] && symbol[slot] == SE) begin
              packet_walk = PACKET_BLANK;
            end else begin
              packet_walk = PACKET_SKIP;
            end
          end
          PACKET_BODY: begin
            if (!is_k[slot]) begin
              msa_byte[slot] = 1'b1;
            end else if (symbol[slot] == SE) begin
              packet_walk = PACKET_BLANK;
              msa_close[slot] = end_on_all[slot];
            end else begin
              packet_walk = PACKET_SKIP;
            end
          end
          PACKET_SKIP: begin
            if (is_k[slot] && symbol[slot] == SE) begin
              packet_walk = PACKET_BLANK;
            end
          end
          default: begin
          end
        endcase
      end
    end

    if (!aligned) begin
      packet_walk = PACKET_HUNT;
      msa_byte = '0;
      msa_close = '0;
    end
  end

  // MSA byte positions
  // A body byte's position is the count of data bytes since the latest SS, which in the body is
  // the second SS. The count is kept outside the packet machine to leave its path short.
  always_comb begin
    position_walk = msa_count;
    for (int slot = 0; slot < 5; slot++) begin
      msa_position[slot] = position_walk;
      if (is_k[slot] && symbol[slot] == SS) begin
        position_walk = 4'd0;
      end else if (!is_k[slot] && position_walk <= 4'(MSA_BYTES)) begin
        position_walk = position_walk + 4'd1;
      end
    end
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      packet_state <= PACKET_HUNT;
      msa_count <= '0;
      framed_msa_byte <= '0;
      framed_msa_close <= '0;
      framed_msa_position <= '0;
    end else begin
      packet_state <= packet_walk;
      msa_count <= position_walk;
      framed_msa_byte <= msa_byte;
      framed_msa_close <= msa_close;
      framed_msa_position <= msa_position;
    end
  end

  // Compaction
  // take[i][k]: output byte i is slot k, the (i+1)-th kept slot
  always_comb begin
    kept_count = 3'd0;
    take = '0;
    for (int slot = 0; slot < 5; slot++) begin
      if (framed_keep[slot]) begin
        take[kept_count][slot] = 1'b1;
        kept_count = kept_count + 3'd1;
      end
    end
    packed_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 5; index++) begin
        for (int slot = 0; slot < 5; slot++) begin
          if (take[index][slot]) begin
            packed_data[8 * (5 * lane + index) +: 8] = framed_data[8 * (5 * lane + slot) +: 8];
          end
        end
      end
    end
  end

  always_ff @(posedge link_clk) begin
    data <= packed_data;
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      count <= '0;
      line_start <= 1'b0;
      line_end <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      count <= kept_count;
      line_start <= framed_start;
      line_end <= framed_end;
      frame_start <= framed_frame;
    end
  end

  assign frame_event = line_start & frame_start;

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      msa_complete <= 1'b0;
    end else begin
      msa_complete <= 1'b0;
      for (int slot = 0; slot < 5; slot++) begin
        if (framed_msa_close[slot] && framed_msa_position[slot] == 4'(MSA_BYTES)) begin
          msa_complete <= 1'b1;
        end
      end
    end
  end

  // Staging, held, sent and report values have no reset. Each is read only after a completed
  // packet has loaded it, and a link reset must leave the sent and report copies as they are.
  always_ff @(posedge link_clk) begin
    for (int index = 0; index < KEPT; index++) begin
      for (int slot = 0; slot < 5; slot++) begin
        if (framed_msa_byte[slot] && framed_msa_position[slot] == 4'(KEPT_POSITION[index])) begin
          msa_staging[index] <= framed_data[8 * (5 * KEPT_LANE[index] + slot) +: 8];
        end
      end
    end
  end

  always_ff @(posedge link_clk) begin
    if (msa_complete) begin
      msa_held <= msa_staging;
    end
  end

  // A packet that completes in this cycle is newer than the held values
  assign msa_newest = msa_complete ? msa_staging : msa_held;

  // Report to the clock steering
  // Flips of the toggle are kept at least 48 link cycles (444 ns) apart, so that two packets
  // close together cannot cancel in the pixel side's synchronizer. A packet that completes sooner
  // waits for the next flip. At 80 MHz that flip still comes while the division of the earlier
  // packet runs.
  // A link reset clears the toggle, which the steering may take for a new packet; it then
  // reads the last values sent again.
  assign steer_flip = (msa_complete || steer_pending) && steer_wait == 6'd0;

  // Mvid and Nvid are sent at the flip and then kept to the next one, at least 444 ns later. The
  // steering takes them three to five pixel cycles after the flip (synchronizer, edge register
  // and mailbox, and a cycle for a late first sample). That is 263 ns at most at 19 MHz, so one
  // copy covers pixel clocks down to about 11 MHz.
  // A packet that completes in the two link cycles after a flip still joins it. The copy then
  // settles within 28 ns of the flip (two cycles and one of wire), before the steering's
  // earliest sample at 37.5 ns (80 MHz), and two packets back to back give the newer word at
  // once. The flip that the newer packet waits for still comes.
  assign steer_join = msa_complete && steer_wait >= 6'(STEER_SPACING - 2);

  always_ff @(posedge link_clk) begin
    if (steer_flip || steer_join) begin
      sent_mvid <= {msa_newest[2], msa_newest[1], msa_newest[0]};
      sent_nvid <= {msa_newest[5], msa_newest[4], msa_newest[3]};
    end
  end

  assign msa_mvid = sent_mvid;
  assign msa_nvid = sent_nvid;

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      msa_toggle <= 1'b0;
      steer_pending <= 1'b0;
      steer_wait <= '0;
    end else begin
      if (steer_flip) begin
        msa_toggle <= !msa_toggle;
      end
      steer_pending <= (msa_complete || steer_pending) && !steer_flip;
      steer_wait <= steer_flip ? 6'(STEER_SPACING - 1) : steer_wait - 6'(steer_wait != 6'd0);
    end
  end

  // Report to the registers
  // The request is acted on only when it rises, so a link reset never sets MSA_NEW. The values
  // go into the report copy as the request rises and stay there until the handshake has ended,
  // long after hclk has copied them. A packet that completes meanwhile waits in msa_held and is
  // reported next.
  assign report_start = report_pending && !msa_request && !acknowledge_synced;

  always_ff @(posedge link_clk) begin
    if (report_start) begin
      msa_report <= msa_held;
    end
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      report_pending <= 1'b0;
      msa_request <= 1'b0;
    end else begin
      report_pending <= msa_complete || (report_pending && !report_start);
      msa_request <= report_start || (msa_request && !acknowledge_synced);
    end
  end

  sync_bit u_acknowledge_sync (
    .clk  (link_clk),
    .rst_n(link_reset_n),
    .d    (request_seen),
    .q    (acknowledge_synced)
  );

  // LINK_CTRL
  assign control_write = bus_write && bus_waddr == LINK_CTRL_ADDR;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      link_control <= 2'b11;
    end else if (control_write) begin
      link_control <= bus_wdata[1:0];
    end
  end

  config_load #(
    .WIDTH      (2),
    .RESET_VALUE(2'b11)
  ) u_config_load (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .write    (config_write),
    .held     (link_control),
    .stable   (stable_control),
    .dst_clk  (link_clk),
    .dst_rst_n(link_reset_n),
    .load     (load)
  );

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      config_link_rx_enable <= 1'b1;
      config_link_descramble <= 1'b1;
    end else if (load) begin
      config_link_rx_enable <= stable_control[0];
      config_link_descramble <= stable_control[1];
    end
  end

  assign descramble = config_link_descramble;

  // MSA registers
  sync_bit u_request_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (msa_request),
    .q    (request_synced)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_seen <= 1'b0;
      msa_new <= 1'b0;
      msa_copy <= '0;
    end else begin
      request_seen <= request_synced;
      msa_new <= request_synced && !request_seen;
      if (request_synced && !request_seen) begin
        msa_copy <= msa_report;
      end
    end
  end

  // Read back
  always_comb begin
    case (bus_addr)
      LINK_CTRL_ADDR: read_word = {30'd0, link_control};
      MSA_MVID_ADDR:  read_word = {8'd0, msa_copy[2], msa_copy[1], msa_copy[0]};
      MSA_NVID_ADDR:  read_word = {8'd0, msa_copy[5], msa_copy[4], msa_copy[3]};
      MSA_TOTAL_ADDR: read_word = {msa_copy[9], msa_copy[8], msa_copy[7], msa_copy[6]};
      MSA_START_ADDR: read_word = {msa_copy[13], msa_copy[12], msa_copy[11], msa_copy[10]};
      MSA_SYNC_ADDR:  read_word = {msa_copy[17], msa_copy[16], msa_copy[15], msa_copy[14]};
      MSA_SIZE_ADDR:  read_word = {msa_copy[21], msa_copy[20], msa_copy[19], msa_copy[18]};
      MSA_MISC_ADDR:  read_word = {16'd0, msa_copy[23], msa_copy[22]};
      default:        read_word = '0;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rdata <= '0;
    end else begin
      rdata <= bus_read ? read_word : '0;
    end
  end

  // Output checks
  assert property (@(posedge link_clk) disable iff (!link_reset_n) count <= 3'd5)
    else $error("link_parser: more than five bytes in a cycle");
  assert property (@(posedge link_clk) disable iff (!link_reset_n) !(begins && !begins_late && start_pending))
    else $error("link_parser: two line starts in one cycle");
  assert property (@(posedge link_clk) disable iff (!link_reset_n) !restart_early)
    else $error("link_parser: a line ended and the next started in one cycle");

endmodule
