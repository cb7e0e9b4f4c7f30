// Engine throughput counters, taken per input frame and read over the register bus.
// The link domain counts from one input frame start to the next, and a request and acknowledge
// handshake tells hclk when to copy the totals. As the request rises the totals go into a sent
// pair that stays put until the next request, so hclk never sees them change while it copies.
// hclk copies only on a rise of the request, and a reset of either end alone never makes one.
module perf_monitor #(
  parameter int NUM_ENGINES = 7
) (
  input  logic                   link_clk,
  input  logic                   link_reset_n,
  input  logic [NUM_ENGINES-1:0] engine_valid,
  input  logic                   frame_event,

  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   bus_read,
  input  logic [11:2]            bus_addr,
  output logic [31:0]            rdata
);

  localparam logic [11:2] PERF_PIXELS = 10'h04C;
  localparam logic [11:2] PERF_BUSY   = 10'h04D;

  logic [31:0] pixel_count;
  logic [31:0] busy_count;
  logic [31:0] held_pixels;
  logic [31:0] held_busy;
  logic [31:0] sent_pixels;
  logic [31:0] sent_busy;
  logic [3:0]  taken;
  logic        frame_pending;
  logic        frame_request;
  logic        frame_send;
  logic        frame_acknowledge;
  logic        request_synced;
  logic        request_seen;
  logic        frame_seen;
  logic [31:0] perf_pixels;
  logic [31:0] perf_busy;

  always_comb begin
    taken = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      taken = taken + 4'(engine_valid[engine]);
    end
  end

  // Link side counters
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      pixel_count <= '0;
      busy_count  <= '0;
    end else if (frame_event) begin
      pixel_count <= 32'(taken);
      busy_count  <= 32'(engine_valid[0]);
    end else begin
      pixel_count <= pixel_count + 32'(taken);
      busy_count  <= busy_count + 32'(engine_valid[0]);
    end
  end

  // Frame totals and the pair sent to hclk
  // Neither has a reset, so that a request cut short by a link reset, which hclk may still
  // catch, copies a real frame's totals. The sent pair is loaded at every rise of the request,
  // so hclk never copies it unset.
  always_ff @(posedge link_clk) begin
    if (frame_event) begin
      held_pixels <= pixel_count;
      held_busy   <= busy_count;
    end
  end

  always_ff @(posedge link_clk) begin
    if (frame_send) begin
      sent_pixels <= frame_event ? pixel_count : held_pixels;
      sent_busy   <= frame_event ? busy_count : held_busy;
    end
  end

  // Frame handshake
  assign frame_send = (frame_pending | frame_event) & ~frame_request & ~frame_acknowledge;

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      frame_pending <= 1'b0;
      frame_request <= 1'b0;
    end else begin
      frame_pending <= (frame_pending | frame_event) & ~frame_send;
      frame_request <= frame_send | (frame_request & ~frame_acknowledge);
    end
  end

  // The hclk side starts from a seen request, so a request that is still up when hresetn ends
  // copies nothing.
  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (frame_request),
    .q    (request_synced)
  );

  sync_bit u_acknowledge_sync (
    .clk  (link_clk),
    .rst_n(link_reset_n),
    .d    (request_synced),
    .q    (frame_acknowledge)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_synced;
    end
  end

  assign frame_seen = request_synced & ~request_seen;

  // Register side copies
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      perf_pixels <= '0;
      perf_busy   <= '0;
    end else if (frame_seen) begin
      perf_pixels <= sent_pixels;
      perf_busy   <= sent_busy;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rdata <= '0;
    end else if (bus_read && bus_addr == PERF_PIXELS) begin
      rdata <= perf_pixels;
    end else if (bus_read && bus_addr == PERF_BUSY) begin
      rdata <= perf_busy;
    end else begin
      rdata <= '0;
    end
  end

endmodule
