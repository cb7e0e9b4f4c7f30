// Pixel clock frequency word from Mvid and Nvid, trimmed by the line-buffer fill.
// Each new Mvid and Nvid pair crosses by toggle and starts a sequential divider: three add steps
// form 135 * Mvid, then a restoring division gives 35 quotient bits of 135 * Mvid * 2^22 / Nvid,
// one per cycle, and the pixels per cycle cut that to the nominal word. With TRIM set the word is
// the nominal word plus the scaled fill error, taken at every output line start.
module clock_steer (
  input  logic        pix_clk,
  // The assertions sample this reset as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic        pix_reset_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        bus_read,
  input  logic [11:2] bus_addr,
  input  logic        bus_write,
  input  logic [11:2] bus_waddr,
  // Only the STEER_CTRL fields are stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        config_write,
  output logic [31:0] rdata,

  input  logic        link_up,
  input  logic        msa_toggle,
  input  logic [23:0] msa_mvid,
  input  logic [23:0] msa_nvid,

  input  logic        lvds,
  input  logic        line_start,
  input  logic [8:0]  fill_rows,
  output logic [31:0] pll_freq_word
);

  localparam logic [11:2] ADDR_STEER_CTRL = 10'h020;
  localparam logic [31:0] RESET_WORD = 32'h05000000;

  localparam logic [5:0] QUOTIENT_BITS = 6'd35;

  logic        held_trim;
  logic [3:0]  held_gain;
  logic [8:0]  held_target_rows;
  logic [13:0] stable_steer;
  logic        load;
  logic        trim;
  logic [3:0]  gain;
  logic [8:0]  target_rows;

  logic        toggle_synced;
  logic        toggle_seen;
  logic        toggle_edge;
  logic        msa_event;
  logic [23:0] mailbox_mvid;
  logic [23:0] mailbox_nvid;
  logic        mailbox_full;

  logic        busy;
  logic [2:0]  multiply_step;
  logic        check_step;
  logic        dividing;
  logic [5:0]  bits_left;
  logic        last_bit;
  logic [31:0] multiply_operand;
  logic [31:0] product;
  logic [34:0] work;
  logic [23:0] divisor;
  logic [23:0] remainder;
  logic        overflow;
  logic [24:0] shifted;
  // Bit 24 is zero whenever the difference is kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        take;

  logic [31:0] nominal;
  logic        nominal_valid;
  logic [9:0]  fill_error;
  logic [25:0] trim_offset;
  logic        trim_due;
  logic [33:0] trimmed;

  // STEER_CTRL
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      held_trim <= 1'b0;
      held_gain <= 4'd0;
      held_target_rows <= 9'd32;
    end else if (bus_write && (bus_waddr == ADDR_STEER_CTRL)) begin
      held_trim <= bus_wdata[0];
      held_gain <= bus_wdata[7:4];
      held_target_rows <= bus_wdata[24:16];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rdata <= '0;
    end else if (bus_read && (bus_addr == ADDR_STEER_CTRL)) begin
      rdata <= {7'd0, held_target_rows, 8'd0, held_gain, 3'd0, held_trim};
    end else begin
      rdata <= '0;
    end
  end

  config_load #(
    .WIDTH      (14),
    .RESET_VALUE({1'b0, 4'd0, 9'd32})
  ) u_config_load (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .write    (config_write),
    .held     ({held_trim, held_gain, held_target_rows}),
    .stable   (stable_steer),
    .dst_clk  (pix_clk),
    .dst_rst_n(pix_reset_n),
    .load     (load)
  );

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      trim <= 1'b0;
      gain <= 4'd0;
      target_rows <= 9'd32;
    end else if (load) begin
      {trim, gain, target_rows} <= stable_steer;
    end
  end

  // Mvid and Nvid handshake. The edge is taken a cycle late and only while the link is up, so the
  // toggle's jump at a link reset starts no division.
  sync_bit u_msa_sync (
    .clk  (pix_clk),
    .rst_n(pix_reset_n),
    .d    (msa_toggle),
    .q    (toggle_synced)
  );

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      toggle_seen <= 1'b0;
      toggle_edge <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
      toggle_edge <= toggle_synced ^ toggle_seen;
    end
  end

  assign msa_event = toggle_edge && link_up;

  // The newest pair waits here while a division runs
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      mailbox_mvid <= '0;
      mailbox_nvid <= '0;
      mailbox_full <= 1'b0;
    end else begin
      if (msa_event) begin
        mailbox_mvid <= msa_mvid;
        mailbox_nvid <= msa_nvid;
      end
      mailbox_full <= msa_event || (mailbox_full && busy);
    end
  end

  // Multiply steps, 135 = 3 * 9 * 5, each a shift and an add in place
  always_comb begin
    if (multiply_step[0]) begin
      multiply_operand = {work[30:0], 1'b0};
    end else if (multiply_step[1]) begin
      multiply_operand = {work[28:0], 3'd0};
    end else begin
      multiply_operand = {work[29:0], 2'd0};
    end
  end

  assign product = work[31:0] + multiply_operand;

  // Restoring division step
  assign shifted = {remainder, work[34]};
  assign difference = {1'b0, shifted} - {2'b00, divisor};
  assign take = !difference[25];

  assign busy = (multiply_step != 3'd0) || check_step || dividing;
  assign last_bit = dividing && (bits_left == 6'd1);

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      multiply_step <= '0;
      check_step <= 1'b0;
      dividing <= 1'b0;
      bits_left <= '0;
      work <= '0;
      divisor <= '0;
      remainder <= '0;
      overflow <= 1'b0;
    end else begin
      multiply_step <= {multiply_step[1:0], !busy && mailbox_full};
      check_step <= multiply_step[2];

      if (!busy && mailbox_full) begin
        work <= {11'd0, mailbox_mvid};
        divisor <= mailbox_nvid;
      end else if (multiply_step != 3'd0) begin
        work <= {3'd0, product};
      end else if (check_step) begin
        // A quotient of 2^35 or more, Nvid zero included, saturates
        overflow <= {2'd0, work[34:13]} >= divisor;
        remainder <= {5'd0, work[31:13]};
        work <= {work[12:0], 22'd0};
        dividing <= 1'b1;
        bits_left <= QUOTIENT_BITS;
      end else if (dividing) begin
        remainder <= take ? difference[23:0] : shifted[23:0];
        work <= {work[33:0], take};
        bits_left <= bits_left - 6'd1;
        dividing <= !last_bit;
      end
    end
  end

  // Nominal word, the quotient over 2 or 8 pixels per cycle
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      nominal <= RESET_WORD;
      nominal_valid <= 1'b0;
    end else if (last_bit) begin
      nominal_valid <= 1'b1;
      if (overflow) begin
        nominal <= '1;
      end else if (lvds) begin
        nominal <= (work[33:32] != 2'd0) ? '1 : work[31:0];
      end else begin
        nominal <= work[33:2];
      end
    end
  end

  // Trim, one stage for the scaled error and one for the sum
  assign fill_error = {1'b0, fill_rows} - {1'b0, target_rows};
  assign trimmed = {2'b00, nominal} + {{8{trim_offset[25]}}, trim_offset};

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      trim_offset <= '0;
      trim_due <= 1'b0;
    end else begin
      trim_offset <= 26'(signed'(fill_error)) <<< gain;
      trim_due <= line_start;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      pll_freq_word <= RESET_WORD;
    end else if (nominal_valid && !trim) begin
      pll_freq_word <= nominal;
    end else if (nominal_valid && trim_due) begin
      if (trimmed[33]) begin
        pll_freq_word <= '0;
      end else if (trimmed[32]) begin
        pll_freq_word <= '1;
      end else begin
        pll_freq_word <= trimmed[31:0];
      end
    end
  end

  assert property (@(posedge pix_clk) disable iff (!pix_reset_n)
    !(dividing && !overflow) || (remainder < divisor))
    else $error("clock_steer: remainder not below Nvid");

endmodule
