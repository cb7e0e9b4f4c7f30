// Load pulse for a domain's copy of configuration held in hclk registers.
// Each register write flips a toggle that the destination synchronizes; the copy is taken on the
// change, and once more right after the destination's own reset ends. While the register domain
// is in reset the toggle is not followed, so the destination keeps its copy.
module config_load (
  input  logic hclk,
  input  logic hresetn,
  input  logic write,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic load
);

  logic toggle;
  logic toggle_synced;
  logic toggle_seen;
  logic register_alive;
  logic reload;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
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

  // The register reset is sampled as data here
  sync_bit u_alive_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (hresetn),
    .q    (register_alive)
  );

  // Follow the toggle silently while hclk is in reset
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

  assign load = reload | (register_alive & (toggle_synced ^ toggle_seen));

endmodule
