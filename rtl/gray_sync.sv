// Row count crossing in Gray code.
// The source count steps by one per cycle toward its target, so the Gray value changes one bit
// per source cycle and the destination never samples a torn value. It lags the target when the
// target jumps, which only makes the reported fill smaller.
module gray_sync #(
  parameter int WIDTH = 9
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] target,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] source_count,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] gray;
  logic [WIDTH-1:0] gray_synced;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      binary <= '0;
    end else if (binary != target) begin
      binary <= binary + 1'b1;
    end
  end

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      gray <= '0;
    end else begin
      gray <= binary ^ (binary >> 1);
    end
  end

  assign source_count = binary;

  // One bit per cycle
  assert property (@(posedge src_clk) disable iff (!src_rst_n) $countones(gray ^ $past(gray)) <= 1)
    else $error("gray_sync: more than one bit changed");

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
    sync_bit u_sync (
      .clk  (dst_clk),
      .rst_n(dst_rst_n),
      .d    (gray[bit_index]),
      .q    (gray_synced[bit_index])
    );
  end

  always_comb begin
    count[WIDTH-1] = gray_synced[WIDTH-1];
    for (int index = WIDTH - 2; index >= 0; index--) begin
      count[index] = count[index + 1] ^ gray_synced[index];
    end
  end

endmodule
