// V-by-One CDR and alignment training on HTPDN and LOCKN
module vbo_training (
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
  // ALN_CYCLES is 16 bits wide
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        config_write,
  output logic [31:0] rdata,

  input  logic        lvds,
  input  logic        vbo_htpdn,
  input  logic        vbo_lockn,

  output logic [1:0]  state,
  output logic        htpdn,
  output logic        lockn,
  output logic        lock_lost
);

  localparam logic [11:2] ADDR_ALN_CYCLES = 10'h01F;

  localparam logic [1:0] STATE_OFF  = 2'd0;
  localparam logic [1:0] STATE_CDR  = 2'd1;
  localparam logic [1:0] STATE_ALN  = 2'd2;
  localparam logic [1:0] STATE_DATA = 2'd3;

  logic [15:0] held_aln_cycles;
  logic [15:0] stable_aln_cycles;
  logic        load;
  logic [15:0] aln_cycles;
  logic [15:0] aln_count;
  logic [1:0]  state_next;

  // ALN_CYCLES
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      held_aln_cycles <= 16'd1024;
    end else if (bus_write && (bus_waddr == ADDR_ALN_CYCLES)) begin
      held_aln_cycles <= bus_wdata[15:0];
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rdata <= '0;
    end else if (bus_read && (bus_addr == ADDR_ALN_CYCLES)) begin
      rdata <= {16'd0, held_aln_cycles};
    end else begin
      rdata <= '0;
    end
  end

  config_load #(
    .WIDTH      (16),
    .RESET_VALUE(16'd1024)
  ) u_config_load (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .write    (config_write),
    .held     (held_aln_cycles),
    .stable   (stable_aln_cycles),
    .dst_clk  (pix_clk),
    .dst_rst_n(pix_reset_n),
    .load     (load)
  );

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      aln_cycles <= 16'd1024;
    end else if (load) begin
      aln_cycles <= stable_aln_cycles;
    end
  end

  // Panel handshake inputs, idle high
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_htpdn_sync (
    .clk  (pix_clk),
    .rst_n(pix_reset_n),
    .d    (vbo_htpdn),
    .q    (htpdn)
  );

  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_lockn_sync (
    .clk  (pix_clk),
    .rst_n(pix_reset_n),
    .d    (vbo_lockn),
    .q    (lockn)
  );

  // Training states, held off in LVDS mode
  always_comb begin
    state_next = state;
    if (lvds || htpdn) begin
      state_next = STATE_OFF;
    end else begin
      case (state)
        STATE_OFF: begin
          state_next = STATE_CDR;
        end
        STATE_CDR: begin
          if (!lockn) begin
            state_next = STATE_ALN;
          end
        end
        STATE_ALN: begin
          if (lockn) begin
            state_next = STATE_CDR;
          end else if (aln_count >= aln_cycles) begin
            state_next = STATE_DATA;
          end
        end
        default: begin
          if (lockn) begin
            state_next = STATE_CDR;
          end
        end
      endcase
    end
  end

  // The count includes the word being sent, so ALN lasts ALN_CYCLES words
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      state <= STATE_OFF;
      aln_count <= 16'd1;
      lock_lost <= 1'b0;
    end else begin
      state <= state_next;
      if (state == STATE_ALN) begin
        aln_count <= aln_count + 16'd1;
      end else begin
        aln_count <= 16'd1;
      end
      lock_lost <= ((state == STATE_ALN) || (state == STATE_DATA)) && (state_next == STATE_CDR);
    end
  end

  assert property (@(posedge pix_clk) disable iff (!pix_reset_n)
    (state != STATE_DATA) || ($past(state) == STATE_ALN) || ($past(state) == STATE_DATA))
    else $error("vbo_training: data state entered without alignment");

endmodule
