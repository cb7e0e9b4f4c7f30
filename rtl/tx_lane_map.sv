// Line-buffer read data to the eight transmit lanes, with blank positions forced black
module tx_lane_map (
  input  logic              pix_clk,
  input  logic              pix_reset_n,
  // Bits 31:30 of a bank word are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0][31:0] bank_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0][3:0]   lane_bank,
  input  logic [7:0]        lane_blank,
  input  logic              lane_de,
  input  logic              lane_hs,
  input  logic              lane_vs,
  input  logic              lane_line_start,

  output logic [7:0][29:0]  pixel,
  output logic              de,
  output logic              hs,
  output logic              vs,
  output logic              line_start
);

  logic [7:0][29:0] selected;

  // Bank select
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      selected[lane] = '0;
      for (int b = 0; b < 12; b++) begin
        if (!lane_blank[lane] && (lane_bank[lane] == 4'(b))) begin
          selected[lane] = bank_rdata[b][29:0];
        end
      end
    end
  end

  always_ff @(posedge pix_clk) begin
    pixel <= selected;
  end

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      de <= 1'b0;
      hs <= 1'b0;
      vs <= 1'b0;
      line_start <= 1'b0;
    end else begin
      de <= lane_de;
      hs <= lane_hs;
      vs <= lane_vs;
      line_start <= lane_line_start;
    end
  end

endmodule
