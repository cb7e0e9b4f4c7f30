// One line-buffer bank: the 512x32 two-port macro with its port registers
module sram_512x32 (
  input  logic        wclk,
  input  logic        write,
  input  logic [8:0]  waddr,
  input  logic [31:0] wdata,

  input  logic        rclk,
  input  logic        read,
  input  logic [8:0]  raddr,
  output logic [31:0] rdata
);

  logic        write_q;
  logic [8:0]  waddr_q;
  logic [31:0] wdata_q;
  logic        read_q;
  logic [8:0]  raddr_q;
  logic        read_pending;
  logic [31:0] macro_rdata;

  // Write port registers
  always_ff @(posedge wclk) begin
    write_q <= write;
    waddr_q <= waddr;
    wdata_q <= wdata;
  end

  // Read port registers
  always_ff @(posedge rclk) begin
    read_q <= read;
    raddr_q <= raddr;
    read_pending <= read_q;
  end

  // The macro drives dout1 after the falling edge that follows its sampling edge, so rdata is
  // taken on the next rising edge: three rclk edges after the edge that samples read. It then
  // holds until the next read.
  always_ff @(posedge rclk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (wclk),
    .csb0  (!write_q),
    .web0  (!write_q),
    .wmask0(4'hF),
    .addr0 (waddr_q),
    .din0  (wdata_q),
    // Port 0 only writes
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0 (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1  (rclk),
    .csb1  (!read_q),
    .addr1 (raddr_q),
    .dout1 (macro_rdata)
  );

endmodule
