// Pixel queue between the packer and the engines: 48 entries in 12 columns of 4.
// Up to twelve pixels enter a cycle at the write pointer, pixel i in column (pointer + i) mod 12,
// and the engines take up to NUM_ENGINES from the read pointer. A group stops before a pixel that
// starts a line, and holds at most six pixels in split mode, so its banks never repeat. Pixels of
// a cycle that do not fit, after the group of the same cycle has left, are dropped with the rest
// of their line.
module pixel_queue #(
  parameter int NUM_ENGINES = 7
) (
  input  logic                        link_clk,
  // The checks sample the link reset as data
  /* verilator lint_off SYNCASYNCNET */
  input  logic                        link_reset_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                        split_mode,

  input  logic [11:0]                 pixel_valid,
  input  logic [11:0][29:0]           pixel_data,
  input  logic [11:0][3:0]            pixel_bank,
  input  logic [11:0][8:0]            pixel_row,
  input  logic [11:0]                 pixel_first,
  input  logic [11:0]                 pixel_last,
  input  logic [1:0]                  pixel_y,

  output logic [NUM_ENGINES-1:0]      engine_valid,
  output logic [NUM_ENGINES-1:0][29:0] engine_data,
  output logic [NUM_ENGINES-1:0][3:0] engine_bank,
  output logic [NUM_ENGINES-1:0][8:0] engine_row,
  output logic [NUM_ENGINES-1:0][1:0] engine_x,
  output logic [NUM_ENGINES-1:0][1:0] engine_y,
  output logic [NUM_ENGINES-1:0]      engine_last,
  output logic                        overflow
);

  localparam int COLUMNS = 12;
  localparam int ROWS = 4;
  localparam int DEPTH = COLUMNS * ROWS;
  localparam int SPLIT_GROUP = 6;

  typedef struct packed {
    logic        first;
    logic        last;
    logic [1:0]  y;
    logic [1:0]  x;
    logic [8:0]  row;
    logic [3:0]  bank;
    logic [29:0] data;
  } entry_t;

  entry_t [ROWS-1:0][COLUMNS-1:0] entry;

  logic [3:0]                     write_column;
  logic [1:0]                     write_row;
  logic [3:0]                     read_column;
  logic [1:0]                     read_row;
  logic [5:0]                     occupancy;
  logic                           line_dropped;

  entry_t [COLUMNS-1:0]           incoming;
  entry_t [COLUMNS-1:0]           column_in;
  logic [COLUMNS-1:0]             column_write;
  logic [COLUMNS-1:0][1:0]        column_write_row;
  logic [3:0]                     arriving;
  logic                           new_line;
  logic                           dropping;
  logic [NUM_ENGINES:0]           fits_after;
  logic                           fits;
  logic                           accept;
  logic [3:0]                     stored;
  logic [4:0]                     write_column_sum;

  entry_t [COLUMNS-1:0]           column_head;
  entry_t [NUM_ENGINES-1:0]       window;
  logic [NUM_ENGINES-1:0]         open_place;
  logic                           still_open;
  logic [NUM_ENGINES-1:0]         take;
  logic [NUM_ENGINES:0]           taken_exactly;
  logic [NUM_ENGINES:0][5:0]      occupancy_keep;
  logic [NUM_ENGINES:0][5:0]      occupancy_add;
  logic [NUM_ENGINES:0][3:0]      read_column_step;
  logic [NUM_ENGINES:0]           read_row_step;

  // Incoming pixels
  always_comb begin
    for (int pixel = 0; pixel < 12; pixel++) begin
      incoming[pixel].first = pixel_first[pixel];
      incoming[pixel].last = pixel_last[pixel];
      incoming[pixel].y = pixel_y;
      incoming[pixel].x = 2'(pixel);
      incoming[pixel].row = pixel_row[pixel];
      incoming[pixel].bank = pixel_bank[pixel];
      incoming[pixel].data = pixel_data[pixel];
    end
  end

  // pixel_valid is a thermometer, so its count is the place of its last one
  always_comb begin
    arriving = 4'd0;
    for (int pixel = 0; pixel < 12; pixel++) begin
      if (pixel_valid[pixel]) begin
        arriving = 4'(pixel + 1);
      end
    end
  end

  // Group for the engines
  // The window is the NUM_ENGINES entries from the read pointer. A pixel is taken while it is
  // stored and no pixel after the first of the window starts a line.
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_head[column] = column >= 32'(read_column) ? entry[read_row][column] : entry[2'(read_row + 2'd1)][column];
    end
    window = '0;
    for (int start = 0; start < COLUMNS; start++) begin
      if (read_column == 4'(start)) begin
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
          window[engine] = column_head[(start + engine) % COLUMNS];
        end
      end
    end
  end

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      open_place[engine] = 32'(occupancy) > engine && !(engine > 0 && window[engine].first)
                           && !(split_mode && engine >= SPLIT_GROUP);
    end
    still_open = 1'b1;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      still_open = still_open & open_place[engine];
      take[engine] = still_open;
    end
    taken_exactly[0] = !open_place[0];
    for (int size = 1; size <= NUM_ENGINES; size++) begin
      taken_exactly[size] = size == NUM_ENGINES ? take[size - 1] : take[size - 1] & !open_place[size];
    end
  end

  // Overflow rule
  // A cycle's pixels fit when the queue holds them after this cycle's group has left. With F
  // entries free and G pixels leaving they fit unless pixel F + G of the thermometer is valid, so
  // the test is made for every group size ahead and the group picks one.
  assign new_line = pixel_valid[0] & pixel_first[0];
  assign dropping = line_dropped & !new_line;

  always_comb begin
    for (int size = 0; size <= NUM_ENGINES; size++) begin
      fits_after[size] = 1'b1;
      for (int place = size; place < 12; place++) begin
        if (occupancy == 6'(DEPTH + size - place) && pixel_valid[place]) begin
          fits_after[size] = 1'b0;
        end
      end
    end
    fits = |(fits_after & taken_exactly);
  end
  assign accept = !dropping & fits;
  assign stored = accept ? arriving : 4'd0;

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      line_dropped <= 1'b0;
      overflow <= 1'b0;
    end else begin
      line_dropped <= dropping | arriving != 4'd0 & !fits;
      overflow <= !dropping & arriving != 4'd0 & !fits;
    end
  end

  // Write
  // Column c takes pixel (c - write_column) mod 12, in the next row once the pointer has passed c.
  always_comb begin
    column_in = '0;
    column_write = '0;
    for (int start = 0; start < COLUMNS; start++) begin
      if (write_column == 4'(start)) begin
        for (int column = 0; column < COLUMNS; column++) begin
          column_in[column] = incoming[(column - start + COLUMNS) % COLUMNS];
          column_write[column] = accept & pixel_valid[(column - start + COLUMNS) % COLUMNS];
        end
      end
    end
    for (int column = 0; column < COLUMNS; column++) begin
      column_write_row[column] = column >= 32'(write_column) ? write_row : 2'(write_row + 2'd1);
    end
  end

  always_ff @(posedge link_clk) begin
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (column_write[column] && column_write_row[column] == 2'(row)) begin
          entry[row][column] <= column_in[column];
        end
      end
    end
  end

  // Pointers
  // The read pointer and the occupancy are formed for every group size ahead, and the group picks
  // one, to keep the read side short.
  assign write_column_sum = {1'b0, write_column} + {1'b0, stored};

  always_comb begin
    for (int size = 0; size <= NUM_ENGINES; size++) begin
      occupancy_keep[size] = occupancy - 6'(size);
      occupancy_add[size] = occupancy_keep[size] + 6'(arriving);
      read_row_step[size] = 32'(read_column) + size >= COLUMNS;
      read_column_step[size] = 4'(read_row_step[size] ? 32'(read_column) + size - COLUMNS : 32'(read_column) + size);
    end
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      write_column <= '0;
      write_row <= '0;
      read_column <= '0;
      read_row <= '0;
      occupancy <= '0;
    end else begin
      if (write_column_sum >= 5'(COLUMNS)) begin
        write_column <= 4'(write_column_sum - 5'(COLUMNS));
        write_row <= write_row + 2'd1;
      end else begin
        write_column <= write_column_sum[3:0];
      end
      for (int size = 0; size <= NUM_ENGINES; size++) begin
        if (taken_exactly[size]) begin
          read_column <= read_column_step[size];
          read_row <= read_row + 2'(read_row_step[size]);
          occupancy <= accept ? occupancy_add[size] : occupancy_keep[size];
        end
      end
    end
  end

  // Outputs
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      engine_valid <= '0;
    end else begin
      engine_valid <= take;
    end
  end

  always_ff @(posedge link_clk) begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      engine_data[engine] <= window[engine].data;
      engine_bank[engine] <= window[engine].bank;
      engine_row[engine] <= window[engine].row;
      engine_x[engine] <= window[engine].x;
      engine_y[engine] <= window[engine].y;
      engine_last[engine] <= window[engine].last;
    end
  end

  // Checks
  assert property (@(posedge link_clk) disable iff (!link_reset_n) occupancy <= 6'(DEPTH))
    else $error("pixel_queue: occupancy past the depth");
  assert property (@(posedge link_clk) disable iff (!link_reset_n) (pixel_valid & (pixel_valid + 12'd1)) == 12'd0)
    else $error("pixel_queue: pixel_valid is not a thermometer");

  always_ff @(posedge link_clk) begin
    if (link_reset_n) begin
      for (int one = 0; one < NUM_ENGINES; one++) begin
        for (int other = one + 1; other < NUM_ENGINES; other++) begin
          assert (!(engine_valid[other] && engine_bank[one] == engine_bank[other]))
            else $error("pixel_queue: engines %0d and %0d share bank %0d", one, other, engine_bank[one]);
        end
      end
    end
  end

endmodule
