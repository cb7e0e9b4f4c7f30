// Engine results to the twelve line-buffer write ports, with the write rows for the pixel side.
// A first register stage beside the engines decodes each result's bank, and a second stage per
// bank, at the mouth of its channel, takes the one engine that names it. The write row of each
// half is the row of the slot written last in it, or the next row once that slot ends its row or
// its line, and crosses to pix_clk as a Gray count.
module bank_write_steer #(
  parameter int NUM_ENGINES = 7
) (
  input  logic                         link_clk,
  // The assertions sample this reset as well
  /* verilator lint_off SYNCASYNCNET */
  input  logic                         link_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                         split_mode,
  input  logic [NUM_ENGINES-1:0]       engine_valid,
  input  logic [NUM_ENGINES-1:0][29:0] engine_rgb,
  input  logic [NUM_ENGINES-1:0][3:0]  engine_bank,
  input  logic [NUM_ENGINES-1:0][8:0]  engine_row,
  input  logic [NUM_ENGINES-1:0]       engine_last,
  input  logic                         frame_new,
  input  logic [8:0]                   frame_row_left,
  input  logic [8:0]                   frame_row_right,

  output logic [11:0]                  bank_write,
  output logic [11:0][8:0]             bank_waddr,
  output logic [11:0][31:0]            bank_wdata,

  input  logic                         pix_clk,
  input  logic                         pix_reset_n,
  output logic [8:0]                   fill_row_left,
  output logic [8:0]                   fill_row_right,
  output logic                         start_reached_left,
  output logic                         start_reached_right
);

  logic [NUM_ENGINES-1:0][11:0] request;
  logic [NUM_ENGINES-1:0][29:0] result_rgb;
  logic [NUM_ENGINES-1:0][8:0]  result_row;

  logic [11:0][NUM_ENGINES-1:0] bank_request;
  logic [11:0]                  bank_hit;
  logic [11:0][8:0]             select_row;
  logic [11:0][29:0]            select_rgb;
  logic [NUM_ENGINES-1:0]       left_hit;
  logic [NUM_ENGINES-1:0]       right_hit;
  logic [NUM_ENGINES-1:0]       row_end;
  logic [8:0]                   row_left;
  logic [8:0]                   row_right;
  logic                         end_left;
  logic                         end_right;
  logic                         left_written;
  logic                         right_written;
  logic [8:0]                   last_row_left;
  logic [8:0]                   last_row_right;
  logic                         last_end_left;
  logic                         last_end_right;
  logic [8:0]                   next_row_left;
  logic [8:0]                   next_row_right;
  logic                         behind_left;
  logic                         behind_right;
  logic [8:0]                   write_row_left;
  logic [8:0]                   write_row_right;
  logic [8:0]                   source_left;
  logic [8:0]                   source_right;
  logic                         row_reached_left;
  logic                         row_reached_right;

  // Stage at the engines
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      request <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        for (int b = 0; b < 12; b++) begin
          request[e][b] <= engine_valid[e] & (engine_bank[e] == 4'(b));
        end
      end
    end
  end

  always_ff @(posedge link_clk) begin
    result_rgb <= engine_rgb;
    result_row <= engine_row;
  end

  // Bank select
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      select_row[b] = '0;
      select_rgb[b] = '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        bank_request[b][e] = request[e][b];
        select_row[b] = select_row[b] | ({9{request[e][b]}} & result_row[e]);
        select_rgb[b] = select_rgb[b] | ({30{request[e][b]}} & result_rgb[e]);
      end
      bank_hit[b] = |bank_request[b];
    end
  end

  // Stage at the channel mouths
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      bank_write <= '0;
    end else begin
      bank_write <= bank_hit;
    end
  end

  // Address and data hold between writes, which keeps the long wires to the macros quiet
  always_ff @(posedge link_clk) begin
    for (int b = 0; b < 12; b++) begin
      if (bank_hit[b]) begin
        bank_waddr[b] <= select_row[b];
        bank_wdata[b] <= {2'b00, select_rgb[b]};
      end
    end
  end

  // Last slot per half, picked at the engines so that the row step below fits the second stage
  always_comb begin
    row_left = '0;
    row_right = '0;
    end_left = 1'b0;
    end_right = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      left_hit[e] = engine_valid[e] && (!split_mode || engine_bank[e] < 4'd6);
      right_hit[e] = engine_valid[e] && (!split_mode || engine_bank[e] >= 4'd6);
      row_end[e] = engine_last[e] || engine_bank[e] == 4'd11 || split_mode && engine_bank[e] == 4'd5;
      if (left_hit[e]) begin
        row_left = engine_row[e];
        end_left = row_end[e];
      end
      if (right_hit[e]) begin
        row_right = engine_row[e];
        end_right = row_end[e];
      end
    end
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      left_written <= 1'b0;
      right_written <= 1'b0;
    end else begin
      left_written <= |left_hit;
      right_written <= |right_hit;
    end
  end

  always_ff @(posedge link_clk) begin
    last_row_left <= row_left;
    last_row_right <= row_right;
    last_end_left <= end_left;
    last_end_right <= end_right;
  end

  // Write rows
  // A half-line of a split width that is not a multiple of four can run a few pixels into the
  // first row of the next one, which then looks a row behind. Such a row is ignored, because the
  // Gray count would step round the whole ring to reach it.
  assign next_row_left = last_row_left + 9'(last_end_left);
  assign next_row_right = last_row_right + 9'(last_end_right);
  assign behind_left = next_row_left + 9'd1 == write_row_left;
  assign behind_right = next_row_right + 9'd1 == write_row_right;

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      write_row_left <= '0;
      write_row_right <= '0;
    end else begin
      if (left_written && !behind_left) begin
        write_row_left <= next_row_left;
      end
      if (right_written && !behind_right) begin
        write_row_right <= next_row_right;
      end
    end
  end

  // Write rows to the pixel side
  // The Gray count moves two edges after the write row, at the edge where the macro samples the
  // write, and the macro writes on the falling edge after it. The pixel side needs at least two
  // of its own edges to see the count and two more to present a read to the macro.
  gray_sync #(
    .WIDTH(9)
  ) u_fill_left (
    .src_clk     (link_clk),
    .src_rst_n   (link_reset_n),
    .target      (write_row_left),
    .dst_clk     (pix_clk),
    .dst_rst_n   (pix_reset_n),
    .source_count(source_left),
    .count       (fill_row_left)
  );

  gray_sync #(
    .WIDTH(9)
  ) u_fill_right (
    .src_clk     (link_clk),
    .src_rst_n   (link_reset_n),
    .target      (write_row_right),
    .dst_clk     (pix_clk),
    .dst_rst_n   (pix_reset_n),
    .source_count(source_right),
    .count       (fill_row_right)
  );

  // Frame's first row reached
  // The Gray source count walks through every row on its way to the write row, so it stands on the
  // newest frame's first row exactly once, when the writer gets there. A frame start clears the flag
  // unless the count is on that row already, since the writer never passes a frame's first row before
  // the frame starts.
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      row_reached_left <= 1'b0;
      row_reached_right <= 1'b0;
    end else begin
      row_reached_left <= (row_reached_left && !frame_new) || source_left == frame_row_left;
      row_reached_right <= (row_reached_right && !frame_new) || source_right == frame_row_right;
    end
  end

  sync_bit u_reached_left (
    .clk  (pix_clk),
    .rst_n(pix_reset_n),
    .d    (row_reached_left),
    .q    (start_reached_left)
  );

  sync_bit u_reached_right (
    .clk  (pix_clk),
    .rst_n(pix_reset_n),
    .d    (row_reached_right),
    .q    (start_reached_right)
  );

  // Checks
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : gen_engine_check
    assert property (@(posedge link_clk) disable iff (!link_reset_n) !engine_valid[e] || engine_bank[e] < 4'd12)
      else $error("bank_write_steer: engine %0d names bank %0d", e, engine_bank[e]);
  end

  for (genvar b = 0; b < 12; b++) begin : gen_bank_check
    assert property (@(posedge link_clk) disable iff (!link_reset_n) (bank_request[b] & (bank_request[b] - 1'b1)) == '0)
      else $error("bank_write_steer: two writes to bank %0d in one cycle", b);
  end

endmodule
