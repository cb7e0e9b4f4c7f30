// Colour conversion and ordered dither for one pixel per link cycle.
// The input offsets are added first, the nine matrix products are formed in a stage of their own,
// and the row sums are then rounded, offset, clamped to 10 bits and dithered to the panel depth.
// A pixel leaves six cycles after it enters. The engine's clock runs only while a pixel is in
// the pipeline, while its copy of the configuration is loaded on the free-running clock.
module pixel_engine (
  input  logic             link_clk,
  input  logic             link_reset_n,
  input  logic             scan_en,
  input  logic             test_mode,

  input  logic             valid,
  input  logic [29:0]      data,
  input  logic [3:0]       bank,
  input  logic [8:0]       row,
  input  logic [1:0]       x,
  input  logic [1:0]       y,
  input  logic             last,

  input  logic [8:0][13:0] held_matrix,
  input  logic [2:0][11:0] held_in_offset,
  input  logic [2:0][11:0] held_out_offset,
  input  logic [1:0]       held_depth,
  input  logic             load,

  output logic             out_valid,
  output logic [29:0]      out_rgb,
  output logic [3:0]       out_bank,
  output logic [8:0]       out_row,
  output logic             out_last
);

  localparam logic [3:0] THRESHOLD [4][4] = '{
    '{4'd0,  4'd8,  4'd2,  4'd10},
    '{4'd12, 4'd4,  4'd14, 4'd6},
    '{4'd3,  4'd11, 4'd1,  4'd9},
    '{4'd15, 4'd7,  4'd13, 4'd5}
  };

  logic [8:0][13:0]      matrix;
  logic [2:0][11:0]      in_offset;
  logic [2:0][11:0]      out_offset;
  logic [1:0]            depth;

  logic                  engine_clk;
  logic [5:1]            stage_valid;
  logic [5:1][3:0]       stage_bank;
  logic [5:1][8:0]       stage_row;
  logic [5:1]            stage_last;
  logic [5:1][3:0]       stage_dither;

  logic [3:0]            threshold;
  logic [3:0]            dither_amount;
  logic signed [13:0]    coefficient [9];
  logic signed [11:0]    output_offset [3];
  logic signed [27:0]    row_sum [3];
  logic [10:0]           dithered [3];
  logic [9:0]            saturated [3];

  logic signed [12:0]    offset_value [3];
  logic signed [25:0]    product [3][3];
  logic signed [15:0]    rounded [3];
  logic signed [15:0]    output_sum [3];
  logic [9:0]            clamped [3];

  // Configuration copy
  // The copy is on the free-running clock because a load can come while the engine is idle. It needs
  // no reset because load is high in the first cycle after a link reset, before any pixel can reach
  // an engine.
  always_ff @(posedge link_clk) begin
    if (load) begin
      matrix <= held_matrix;
      in_offset <= held_in_offset;
      out_offset <= held_out_offset;
      depth <= held_depth;
    end
  end

  // Clock gate
  clock_gate u_clock_gate (
    .clk      (link_clk),
    .enable   (valid | (|stage_valid) | out_valid),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gclk     (engine_clk)
  );

  // Valid and side band
  always_ff @(posedge engine_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:1], valid};
      out_valid <= stage_valid[5];
    end
  end

  always_comb begin
    threshold = THRESHOLD[y][x];
    case (depth)
      2'd0:    dither_amount = threshold;
      2'd1:    dither_amount = {2'b00, threshold[3:2]};
      default: dither_amount = 4'd0;
    endcase
  end

  always_ff @(posedge engine_clk) begin
    stage_bank <= {stage_bank[4:1], bank};
    stage_row <= {stage_row[4:1], row};
    stage_last <= {stage_last[4:1], last};
    stage_dither <= {stage_dither[4:1], dither_amount};
    out_bank <= stage_bank[5];
    out_row <= stage_row[5];
    out_last <= stage_last[5];
  end

  // Stage 1: input offsets
  always_ff @(posedge engine_clk) begin
    for (int j = 0; j < 3; j++) begin
      offset_value[j] <= {3'b000, data[29 - 10 * j -: 10]} + {in_offset[j][11], in_offset[j]};
    end
  end

  // Stage 2: products
  always_comb begin
    for (int index = 0; index < 9; index++) begin
      coefficient[index] = matrix[index];
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        product[i][j] <= coefficient[3 * i + j] * offset_value[j];
      end
    end
  end

  // Stage 3: row sums and rounding
  // A product fits in 26 bits and a row sum in 28, because |a| <= 3070 and |M| <= 8192.
  // Dropping the low 12 bits of the sum with 2048 added gives floor((s + 2048) / 4096).
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      row_sum[i] = 28'(product[i][0]) + 28'(product[i][1]) + 28'(product[i][2]) + 28'sd2048;
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int i = 0; i < 3; i++) begin
      rounded[i] <= row_sum[i][27:12];
    end
  end

  // Stage 4: output offsets
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      output_offset[i] = out_offset[i];
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int i = 0; i < 3; i++) begin
      output_sum[i] <= rounded[i] + 16'(output_offset[i]);
    end
  end

  // Stage 5: clamp to 0..1023
  always_ff @(posedge engine_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (output_sum[i][15]) begin
        clamped[i] <= 10'd0;
      end else if (|output_sum[i][14:10]) begin
        clamped[i] <= 10'd1023;
      end else begin
        clamped[i] <= output_sum[i][9:0];
      end
    end
  end

  // Stage 6: dither
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      dithered[i] = {1'b0, clamped[i]} + {7'd0, stage_dither[5]};
      saturated[i] = dithered[i][10] ? 10'd1023 : dithered[i][9:0];
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int i = 0; i < 3; i++) begin
      case (depth)
        2'd0:    out_rgb[29 - 10 * i -: 10] <= {saturated[i][9:4], 4'd0};
        2'd1:    out_rgb[29 - 10 * i -: 10] <= {saturated[i][9:2], 2'd0};
        default: out_rgb[29 - 10 * i -: 10] <= saturated[i];
      endcase
    end
  end

endmodule
