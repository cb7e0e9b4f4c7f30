// Load pulse for a domain's copy of configuration held in hclk registers.
// Each register write flips a toggle that the destination synchronizes, and the copy is taken on
// every change of it and once more right after the destination's own reset ends. The toggle is
// cleared by the destination's reset together with its synchronizer, never by hresetn, so a
// register reset alone shows the destination no change and it keeps its copy.
module config_load (
  input  logic hclk,
  input  logic write,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic load
);

  logic toggle;
  logic toggle_synced;
  logic toggle_seen;
  logic reload;

  // The destination's reset is released on its own clock, so this flop may leave reset close to an
  // hclk edge. A write on that edge is copied either way, by the toggle or by the reload a
  // destination cycle later, which takes the written register.
  always_ff @(posedge hclk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      toggle <= 1'b0;
    end else if (write) begin
      toggle <= !toggle;
    end
  end

  sync_bit u_toggle_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (toggle),
    .q    (toggle_synced)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
    end
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      reload <= 1'b1;
    end else begin
      reload <= 1'b0;
    end
  end

  assign load = reload | (toggle_synced ^ toggle_seen);

endmodule
