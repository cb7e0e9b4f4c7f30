// Twelve line-buffer banks, written on link_clk and read on pix_clk
module line_buffer (
  input  logic              link_clk,
  input  logic [11:0]       bank_write,
  input  logic [11:0][8:0]  bank_waddr,
  input  logic [11:0][31:0] bank_wdata,

  input  logic              pix_clk,
  input  logic [11:0]       bank_read,
  input  logic [11:0][8:0]  bank_raddr,
  output logic [11:0][31:0] bank_rdata
);

  for (genvar b = 0; b < 12; b++) begin : gen_bank
    sram_512x32 u_bank (
      .wclk (link_clk),
      .write(bank_write[b]),
      .waddr(bank_waddr[b]),
      .wdata(bank_wdata[b]),
      .rclk (pix_clk),
      .read (bank_read[b]),
      .raddr(bank_raddr[b]),
      .rdata(bank_rdata[b])
    );
  end

endmodule
