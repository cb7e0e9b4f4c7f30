// Dual-link LVDS channel map for lanes 0 and 1
module lvds_map (
  input  logic             pix_clk,
  input  logic             pix_reset_n,
  input  logic [1:0]       depth,
  input  logic             de,
  input  logic             hs,
  input  logic             vs,
  input  logic [1:0][29:0] pixel,
  output logic [1:0][39:0] word
);

  logic [1:0][9:0]  red;
  logic [1:0][9:0]  green;
  logic [1:0][9:0]  blue;
  logic [1:0][39:0] word_next;

  // Components cut to the panel depth, zero in blanking
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      case (depth)
        2'd0: begin
          red[lane] = {4'd0, pixel[lane][29:24]};
          green[lane] = {4'd0, pixel[lane][19:14]};
          blue[lane] = {4'd0, pixel[lane][9:4]};
        end
        2'd1: begin
          red[lane] = {2'd0, pixel[lane][29:22]};
          green[lane] = {2'd0, pixel[lane][19:12]};
          blue[lane] = {2'd0, pixel[lane][9:2]};
        end
        default: begin
          red[lane] = pixel[lane][29:20];
          green[lane] = pixel[lane][19:10];
          blue[lane] = pixel[lane][9:0];
        end
      endcase
      if (!de) begin
        red[lane] = '0;
        green[lane] = '0;
        blue[lane] = '0;
      end
    end
  end

  // Channels 0 to 4, bit 0 first
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      word_next[lane] = {
        5'd0,
        1'b0, blue[lane][9:8], green[lane][9:8], red[lane][9:8],
        1'b0, blue[lane][7:6], green[lane][7:6], red[lane][7:6],
        de, vs, hs, blue[lane][5:2],
        blue[lane][1:0], green[lane][5:1],
        green[lane][0], red[lane][5:0]
      };
    end
  end

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      word <= '0;
    end else begin
      word <= word_next;
    end
  end

endmodule
