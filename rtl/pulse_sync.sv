// Pulse crossing by toggle; pulses closer than three destination cycles may merge
module pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic event_pulse
);

  logic toggle;
  logic toggle_synced;
  logic toggle_seen;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      toggle <= 1'b0;
    end else if (pulse) begin
      toggle <= !toggle;
    end
  end

  sync_bit u_sync (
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

  assign event_pulse = toggle_synced ^ toggle_seen;

endmodule
