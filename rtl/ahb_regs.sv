// AHB-Lite register slave, register bus, STATUS and interrupt.
// The address phase decodes the map: reads return the units' registered read words in the next
// cycle, writes to registers copied into the link or pixel domain get two wait states, and an
// address outside the map gets the two-cycle ERROR response. Status events reach hclk through a
// request and acknowledge handshake per event, so neither a burst of events nor a reset of the
// source domain can lose or invent a STATUS bit.
module ahb_regs #(
  parameter int UNIT_COUNT = 7
) (
  input  logic                         hclk,
  // The assertions sample this reset as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic                         hresetn,
  /* verilator lint_on SYNCASYNCNET */

  // Byte lanes, size and the sequential bit of HTRANS do not change a word access
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         ahb_sel,
  input  logic [11:0]                  ahb_addr,
  input  logic [1:0]                   ahb_trans,
  input  logic                         ahb_write,
  input  logic [2:0]                   ahb_size,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                  ahb_wdata,
  input  logic                         ahb_ready,
  output logic [31:0]                  ahb_rdata,
  output logic                         ahb_readyout,
  output logic                         ahb_resp,
  output logic                         irq,

  output logic                         bus_read,
  output logic [11:2]                  bus_addr,
  output logic                         bus_write,
  output logic [11:2]                  bus_waddr,
  output logic [31:0]                  bus_wdata,
  output logic                         config_write,
  input  logic [UNIT_COUNT-1:0][31:0]  unit_rdata,

  input  logic                         msa_new,

  input  logic                         link_clk,
  input  logic                         link_reset_n,
  input  logic [3:0]                   symbol_error,
  input  logic                         deskew_fail,
  input  logic                         overflow,
  input  logic                         frame_event,
  input  logic                         aligned,

  input  logic                         pix_clk,
  input  logic                         pix_reset_n,
  input  logic                         underflow,
  input  logic                         lock_lost,
  input  logic [1:0]                   training_state,
  input  logic                         htpdn,
  input  logic                         lockn
);

  localparam logic [31:0] ID_VALUE = 32'h44504231;

  localparam logic [11:2] ADDR_ID         = 10'h000;
  localparam logic [11:2] ADDR_STATUS     = 10'h040;
  localparam logic [11:2] ADDR_IRQ_EN     = 10'h041;
  localparam logic [11:2] ADDR_LINK_STATE = 10'h042;

  localparam int LINK_EVENTS = 7;
  localparam int PIX_EVENTS = 2;

  typedef enum logic [2:0] {
    PHASE_READY,
    PHASE_WAIT_FIRST,
    PHASE_WAIT_SECOND,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic        taken;
  logic        mapped;
  logic        copied;
  logic [11:2] word;

  logic [9:0]  status;
  logic [9:0]  status_set;
  logic [9:0]  status_clear;
  logic [9:0]  status_next;
  logic [9:0]  irq_enable;
  logic [9:0]  irq_enable_next;
  logic [4:0]  link_state;
  logic [31:0] read_value;
  logic [31:0] own_rdata;
  logic [31:0] units_rdata;

  logic [LINK_EVENTS-1:0] link_events;
  logic [LINK_EVENTS-1:0] link_pending;
  logic [LINK_EVENTS-1:0] link_request;
  logic [LINK_EVENTS-1:0] link_send;
  logic [LINK_EVENTS-1:0] link_acknowledge;
  logic [LINK_EVENTS-1:0] link_request_synced;
  logic [LINK_EVENTS-1:0] link_request_seen;
  logic [LINK_EVENTS-1:0] link_rise;

  logic [PIX_EVENTS-1:0]  pix_events;
  logic [PIX_EVENTS-1:0]  pix_pending;
  logic [PIX_EVENTS-1:0]  pix_request;
  logic [PIX_EVENTS-1:0]  pix_send;
  logic [PIX_EVENTS-1:0]  pix_acknowledge;
  logic [PIX_EVENTS-1:0]  pix_request_synced;
  logic [PIX_EVENTS-1:0]  pix_request_seen;
  logic [PIX_EVENTS-1:0]  pix_rise;

  // Address map
  assign word = ahb_addr[11:2];

  always_comb begin
    copied = 1'b0;
    if ((word >= 10'h001) && (word <= 10'h005)) begin
      copied = 1'b1;
    end
    if ((word >= 10'h008) && (word <= 10'h016)) begin
      copied = 1'b1;
    end
    if ((word >= 10'h018) && (word <= 10'h020)) begin
      copied = 1'b1;
    end

    mapped = copied || (word == ADDR_ID);
    if ((word >= ADDR_STATUS) && (word <= ADDR_LINK_STATE)) begin
      mapped = 1'b1;
    end
    if ((word >= 10'h044) && (word <= 10'h04A)) begin
      mapped = 1'b1;
    end
    if ((word == 10'h04C) || (word == 10'h04D)) begin
      mapped = 1'b1;
    end
  end

  // Transfer control
  assign taken = ahb_sel && ahb_ready && ahb_trans[1] && ahb_readyout;

  always_comb begin
    phase_next = PHASE_READY;
    case (phase)
      PHASE_WAIT_FIRST: begin
        phase_next = PHASE_WAIT_SECOND;
      end
      PHASE_ERROR_FIRST: begin
        phase_next = PHASE_ERROR_SECOND;
      end
      PHASE_WAIT_SECOND: begin
        phase_next = PHASE_READY;
      end
      default: begin
        if (taken && !mapped) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (taken && ahb_write && copied) begin
          phase_next = PHASE_WAIT_FIRST;
        end
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase <= PHASE_READY;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
    end else begin
      phase <= phase_next;
      ahb_readyout <= (phase_next == PHASE_READY) || (phase_next == PHASE_ERROR_SECOND);
      ahb_resp <= (phase_next == PHASE_ERROR_FIRST) || (phase_next == PHASE_ERROR_SECOND);
    end
  end

  // Register bus
  assign bus_read = taken && !ahb_write;
  assign bus_addr = word;
  assign bus_wdata = ahb_wdata;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_write <= 1'b0;
      config_write <= 1'b0;
      bus_waddr <= '0;
    end else begin
      bus_write <= taken && ahb_write && mapped;
      config_write <= taken && ahb_write && copied;
      if (taken) begin
        bus_waddr <= word;
      end
    end
  end

  // Link-domain events
  assign link_events = {frame_event, overflow, deskew_fail, symbol_error};
  assign link_send = (link_pending | link_events) & ~link_request & ~link_acknowledge;

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_pending <= '0;
      link_request <= '0;
    end else begin
      link_pending <= (link_pending | link_events) & ~link_send;
      link_request <= link_send | (link_request & ~link_acknowledge);
    end
  end

  // The hclk side starts from a seen request, so a request that was already up when hresetn
  // ended sets no bit.
  for (genvar index = 0; index < LINK_EVENTS; index++) begin : gen_link_event
    sync_bit #(
      .RESET_VALUE(1'b1)
    ) u_request_sync (
      .clk  (hclk),
      .rst_n(hresetn),
      .d    (link_request[index]),
      .q    (link_request_synced[index])
    );

    sync_bit u_acknowledge_sync (
      .clk  (link_clk),
      .rst_n(link_reset_n),
      .d    (link_request_synced[index]),
      .q    (link_acknowledge[index])
    );
  end

  // Pixel-domain events
  assign pix_events = {lock_lost, underflow};
  assign pix_send = (pix_pending | pix_events) & ~pix_request & ~pix_acknowledge;

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      pix_pending <= '0;
      pix_request <= '0;
    end else begin
      pix_pending <= (pix_pending | pix_events) & ~pix_send;
      pix_request <= pix_send | (pix_request & ~pix_acknowledge);
    end
  end

  for (genvar index = 0; index < PIX_EVENTS; index++) begin : gen_pix_event
    sync_bit #(
      .RESET_VALUE(1'b1)
    ) u_request_sync (
      .clk  (hclk),
      .rst_n(hresetn),
      .d    (pix_request[index]),
      .q    (pix_request_synced[index])
    );

    sync_bit u_acknowledge_sync (
      .clk  (pix_clk),
      .rst_n(pix_reset_n),
      .d    (pix_request_synced[index]),
      .q    (pix_acknowledge[index])
    );
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      link_request_seen <= '1;
      pix_request_seen <= '1;
    end else begin
      link_request_seen <= link_request_synced;
      pix_request_seen <= pix_request_synced;
    end
  end

  assign link_rise = link_request_synced & ~link_request_seen;
  assign pix_rise = pix_request_synced & ~pix_request_seen;

  // STATUS, set wins over clear
  assign status_set = {link_rise[6], pix_rise[1], msa_new, pix_rise[0], link_rise[5:0]};
  assign status_clear = (bus_write && (bus_waddr == ADDR_STATUS)) ? bus_wdata[9:0] : 10'd0;
  assign status_next = (status & ~status_clear) | status_set;
  assign irq_enable_next = (bus_write && (bus_waddr == ADDR_IRQ_EN)) ? bus_wdata[9:0] : irq_enable;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status <= '0;
      irq_enable <= '0;
    end else begin
      status <= status_next;
      irq_enable <= irq_enable_next;
    end
  end

  assign irq = |(status & irq_enable);

  // LINK_STATE levels
  sync_bit u_aligned_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (aligned),
    .q    (link_state[0])
  );

  for (genvar index = 0; index < 2; index++) begin : gen_training_sync
    sync_bit u_sync (
      .clk  (hclk),
      .rst_n(hresetn),
      .d    (training_state[index]),
      .q    (link_state[1 + index])
    );
  end

  sync_bit u_htpdn_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (htpdn),
    .q    (link_state[3])
  );

  sync_bit u_lockn_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (lockn),
    .q    (link_state[4])
  );

  // Read data. These registers take writes without wait states, so a read in the data phase of a
  // write to them returns the value being written.
  always_comb begin
    case (word)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_STATUS:     read_value = {22'd0, status_next};
      ADDR_IRQ_EN:     read_value = {22'd0, irq_enable_next};
      ADDR_LINK_STATE: read_value = {27'd0, link_state};
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      own_rdata <= '0;
    end else begin
      own_rdata <= bus_read ? read_value : 32'd0;
    end
  end

  always_comb begin
    units_rdata = own_rdata;
    for (int unit = 0; unit < UNIT_COUNT; unit++) begin
      units_rdata = units_rdata | unit_rdata[unit];
    end
  end

  assign ahb_rdata = units_rdata;

  // Wait states and ERROR
  assert property (@(posedge hclk) disable iff (!hresetn)
    !(!ahb_readyout && !$past(ahb_readyout) && !$past(ahb_readyout, 2)))
    else $error("ahb_regs: more than two wait states");

  assert property (@(posedge hclk) disable iff (!hresetn)
    !$past(ahb_resp && !ahb_readyout) || (ahb_resp && ahb_readyout))
    else $error("ahb_regs: ERROR response not two cycles");

endmodule
