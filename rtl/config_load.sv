// Load pulse for a domain's copy of configuration held in hclk registers.
// Each register write steps a Gray count that the destination synchronizes bit by bit, and the
// copy is taken on every change of it and once more right after the destination's own reset ends.
// The count is cleared by the destination's reset together with its synchronizers, never by
// hresetn, so a register reset alone shows the destination no change and it keeps its copy.
module config_load (
  input  logic hclk,
  input  logic write,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic load
);

  logic [2:0] write_count;
  logic [2:0] count_binary;
  logic [2:0] next_binary;
  logic [2:0] count_synced;
  logic [2:0] count_seen;
  logic       reload;

  // Copied writes are at least three hclk cycles apart, so one bit of the count changes at a time.
  // A count rather than a toggle keeps two writes within one destination cycle from cancelling;
  // a destination cycle of up to seven writes (420 ns) still sees a change.
  assign count_binary = {write_count[2], write_count[2] ^ write_count[1], ^write_count};
  assign next_binary = count_binary + 3'd1;

  // The destination's reset is released on its own clock, so these flops may leave reset close to
  // an hclk edge. A write on that edge is copied either way, by the count or by the reload a
  // destination cycle later, which takes the written register.
  always_ff @(posedge hclk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      write_count <= '0;
    end else if (write) begin
      write_count <= next_binary ^ (next_binary >> 1);
    end
  end

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : gen_count_sync
    sync_bit u_count_sync (
      .clk  (dst_clk),
      .rst_n(dst_rst_n),
      .d    (write_count[bit_index]),
      .q    (count_synced[bit_index])
    );
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      count_seen <= '0;
    end else begin
      count_seen <= count_synced;
    end
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      reload <= 1'b1;
    end else begin
      reload <= 1'b0;
    end
  end

  assign load = reload | (count_synced != count_seen);

endmodule
