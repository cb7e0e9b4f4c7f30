// Colour matrix and offset registers, with their link-domain copies for the pixel engines
module engine_regs (
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   bus_read,
  input  logic [11:2]            bus_addr,
  input  logic                   bus_write,
  input  logic [11:2]            bus_waddr,
  // The upper data bits and the MODE field of OUT_CTRL are not ours
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            bus_wdata,
  input  logic [3:0]             held_out_ctrl,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   config_write,
  output logic [31:0]            rdata,

  input  logic                   link_clk,
  input  logic                   link_reset_n,
  output logic [8:0][13:0]       matrix,
  output logic [2:0][11:0]       in_offset,
  output logic [2:0][11:0]       out_offset,
  output logic [1:0]             depth
);

  localparam logic [11:2] MATRIX_ADDR     = 10'h008;
  localparam logic [11:2] IN_OFFSET_ADDR  = 10'h011;
  localparam logic [11:2] OUT_OFFSET_ADDR = 10'h014;
  localparam logic [13:0] UNITY           = 14'h1000;

  typedef struct packed {
    logic [8:0][13:0] matrix;
    logic [2:0][11:0] in_offset;
    logic [2:0][11:0] out_offset;
    logic [1:0]       depth;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    matrix:     {UNITY, 14'd0, 14'd0, 14'd0, UNITY, 14'd0, 14'd0, 14'd0, UNITY},
    in_offset:  '0,
    out_offset: '0,
    depth:      2'd1
  };

  logic [8:0][13:0] held_matrix;
  logic [2:0][11:0] held_in_offset;
  logic [2:0][11:0] held_out_offset;
  logic [8:0]       matrix_hit;
  logic [2:0]       in_offset_hit;
  logic [2:0]       out_offset_hit;
  logic [31:0]      read_word;
  config_t          held_config;
  config_t          stable_config;
  logic             load;

  // Write decode
  always_comb begin
    for (int index = 0; index < 9; index++) begin
      matrix_hit[index] = bus_waddr == MATRIX_ADDR + 10'(index);
    end
    for (int index = 0; index < 3; index++) begin
      in_offset_hit[index] = bus_waddr == IN_OFFSET_ADDR + 10'(index);
      out_offset_hit[index] = bus_waddr == OUT_OFFSET_ADDR + 10'(index);
    end
  end

  // Held registers
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      for (int index = 0; index < 9; index++) begin
        held_matrix[index] <= (index % 4 == 0) ? UNITY : '0;
      end
      held_in_offset <= '0;
      held_out_offset <= '0;
    end else if (bus_write) begin
      for (int index = 0; index < 9; index++) begin
        if (matrix_hit[index]) begin
          held_matrix[index] <= bus_wdata[13:0];
        end
      end
      for (int index = 0; index < 3; index++) begin
        if (in_offset_hit[index]) begin
          held_in_offset[index] <= bus_wdata[11:0];
        end
        if (out_offset_hit[index]) begin
          held_out_offset[index] <= bus_wdata[11:0];
        end
      end
    end
  end

  // Read back
  always_comb begin
    read_word = '0;
    for (int index = 0; index < 9; index++) begin
      if (bus_addr == MATRIX_ADDR + 10'(index)) begin
        read_word[13:0] = held_matrix[index];
      end
    end
    for (int index = 0; index < 3; index++) begin
      if (bus_addr == IN_OFFSET_ADDR + 10'(index)) begin
        read_word[11:0] = held_in_offset[index];
      end
      if (bus_addr == OUT_OFFSET_ADDR + 10'(index)) begin
        read_word[11:0] = held_out_offset[index];
      end
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rdata <= '0;
    end else begin
      rdata <= bus_read ? read_word : '0;
    end
  end

  // Link copies
  assign held_config = '{
    matrix:     held_matrix,
    in_offset:  held_in_offset,
    out_offset: held_out_offset,
    depth:      held_out_ctrl[3:2]
  };

  config_load #(
    .WIDTH      ($bits(config_t)),
    .RESET_VALUE(CONFIG_RESET)
  ) u_config_load (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .write    (config_write),
    .held     (held_config),
    .stable   (stable_config),
    .dst_clk  (link_clk),
    .dst_rst_n(link_reset_n),
    .load     (load)
  );

  // The copies need no reset because load is high in the first cycle after a link reset, before
  // any pixel can reach an engine.
  always_ff @(posedge link_clk) begin
    if (load) begin
      matrix <= stable_config.matrix;
      in_offset <= stable_config.in_offset;
      out_offset <= stable_config.out_offset;
      depth <= stable_config.depth;
    end
  end

endmodule
