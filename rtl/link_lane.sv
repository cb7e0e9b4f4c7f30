// One DP lane: 8b/10b decoding and descrambling of five symbols per cycle.
// The symbols are registered at the port, decoded from the 6b and 4b sub-block tables in the
// next stage, and descrambled in the third with the lane's LFSR unrolled over the cycle's 40
// steps. A code group outside the 8b/10b table becomes data byte 0x00 and raises its code_error.
// Data leaves three link cycles after its symbols arrive.
module link_lane (
  input  logic        link_clk,
  input  logic        link_reset_n,
  input  logic [49:0] symbols,
  input  logic        descramble,
  output logic [39:0] data,
  output logic [4:0]  is_control,
  output logic [4:0]  code_error,
  output logic        symbol_error
);

  localparam logic [7:0] SR = 8'h1C;

  // Decoded symbol
  typedef struct packed {
    logic       error;
    logic       control;
    logic [7:0] value;
  } decoded_t;

  // Sub-block tables, bits written in wire order (a first)
  function automatic decoded_t decode(input logic [9:0] symbol);
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] low;
    logic [2:0] high;
    logic       six_valid;
    logic       four_valid;
    logic       k28;
    logic       after_plus;
    logic       after_minus;
    logic       column_plus;
    logic       column_minus;
    logic       primary7;
    logic       alternate7;
    logic       alternate_data;
    logic       alternate_control;
    logic       column_ok;
    decoded_t   result;

    six = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
    four = {symbol[6], symbol[7], symbol[8], symbol[9]};

    // 5b/6b; after_plus/after_minus give the disparity the 4b sub-block may follow
    six_valid = 1'b1;
    k28 = 1'b0;
    after_plus = 1'b1;
    after_minus = 1'b1;
    low = 5'd0;
    case (six)
      6'b100111: begin low = 5'd0;  after_minus = 1'b0; end
      6'b011000: begin low = 5'd0;  after_plus = 1'b0;  end
      6'b011101: begin low = 5'd1;  after_minus = 1'b0; end
      6'b100010: begin low = 5'd1;  after_plus = 1'b0;  end
      6'b101101: begin low = 5'd2;  after_minus = 1'b0; end
      6'b010010: begin low = 5'd2;  after_plus = 1'b0;  end
      6'b110001: low = 5'd3;
      6'b110101: begin low = 5'd4;  after_minus = 1'b0; end
      6'b001010: begin low = 5'd4;  after_plus = 1'b0;  end
      6'b101001: low = 5'd5;
      6'b011001: low = 5'd6;
      6'b111000: begin low = 5'd7;  after_plus = 1'b0;  end
      6'b000111: begin low = 5'd7;  after_minus = 1'b0; end
      6'b111001: begin low = 5'd8;  after_minus = 1'b0; end
      6'b000110: begin low = 5'd8;  after_plus = 1'b0;  end
      6'b100101: low = 5'd9;
      6'b010101: low = 5'd10;
      6'b110100: low = 5'd11;
      6'b001101: low = 5'd12;
      6'b101100: low = 5'd13;
      6'b011100: low = 5'd14;
      6'b010111: begin low = 5'd15; after_minus = 1'b0; end
      6'b101000: begin low = 5'd15; after_plus = 1'b0;  end
      6'b011011: begin low = 5'd16; after_minus = 1'b0; end
      6'b100100: begin low = 5'd16; after_plus = 1'b0;  end
      6'b100011: low = 5'd17;
      6'b010011: low = 5'd18;
      6'b110010: low = 5'd19;
      6'b001011: low = 5'd20;
      6'b101010: low = 5'd21;
      6'b011010: low = 5'd22;
      6'b111010: begin low = 5'd23; after_minus = 1'b0; end
      6'b000101: begin low = 5'd23; after_plus = 1'b0;  end
      6'b110011: begin low = 5'd24; after_minus = 1'b0; end
      6'b001100: begin low = 5'd24; after_plus = 1'b0;  end
      6'b100110: low = 5'd25;
      6'b010110: low = 5'd26;
      6'b110110: begin low = 5'd27; after_minus = 1'b0; end
      6'b001001: begin low = 5'd27; after_plus = 1'b0;  end
      6'b001110: low = 5'd28;
      6'b101110: begin low = 5'd29; after_minus = 1'b0; end
      6'b010001: begin low = 5'd29; after_plus = 1'b0;  end
      6'b011110: begin low = 5'd30; after_minus = 1'b0; end
      6'b100001: begin low = 5'd30; after_plus = 1'b0;  end
      6'b101011: begin low = 5'd31; after_minus = 1'b0; end
      6'b010100: begin low = 5'd31; after_plus = 1'b0;  end
      6'b001111: begin low = 5'd28; k28 = 1'b1; after_minus = 1'b0; end
      6'b110000: begin low = 5'd28; k28 = 1'b1; after_minus = 1'b0; end
      default:   six_valid = 1'b0;
    endcase

    // K28 of positive disparity is the complement of its negative form, and its balanced 4b
    // codes would otherwise read as the wrong value (K28.1 against K28.6), so we decode the
    // complemented 4b sub-block.
    if (six == 6'b110000) begin
      four = ~four;
    end

    // 3b/4b; column_plus/column_minus give the disparity each code may follow
    four_valid = 1'b1;
    column_plus = 1'b1;
    column_minus = 1'b1;
    primary7 = 1'b0;
    alternate7 = 1'b0;
    high = 3'd0;
    case (four)
      4'b1011: begin high = 3'd0; column_plus = 1'b0;  end
      4'b0100: begin high = 3'd0; column_minus = 1'b0; end
      4'b1001: high = 3'd1;
      4'b0101: high = 3'd2;
      4'b1100: begin high = 3'd3; column_plus = 1'b0;  end
      4'b0011: begin high = 3'd3; column_minus = 1'b0; end
      4'b1101: begin high = 3'd4; column_plus = 1'b0;  end
      4'b0010: begin high = 3'd4; column_minus = 1'b0; end
      4'b1010: high = 3'd5;
      4'b0110: high = 3'd6;
      4'b1110: begin high = 3'd7; column_plus = 1'b0;  primary7 = 1'b1; end
      4'b0001: begin high = 3'd7; column_minus = 1'b0; primary7 = 1'b1; end
      4'b0111: begin high = 3'd7; column_plus = 1'b0;  alternate7 = 1'b1; end
      4'b1000: begin high = 3'd7; column_minus = 1'b0; alternate7 = 1'b1; end
      default: four_valid = 1'b0;
    endcase

    // D.x.A7 replaces D.x.P7 where P7 would make a run of five
    alternate_data = column_minus ? (low == 5'd17 || low == 5'd18 || low == 5'd20)
                                  : (low == 5'd11 || low == 5'd13 || low == 5'd14);
    alternate_control = low == 5'd23 || low == 5'd27 || low == 5'd29 || low == 5'd30;
    column_ok = (column_plus & after_plus) | (column_minus & after_minus);

    result.control = 1'b0;
    result.error = 1'b0;
    if (!six_valid || !four_valid || !column_ok) begin
      result.error = 1'b1;
    end else if (k28) begin
      result.control = !primary7;
      result.error = primary7;
    end else if (alternate7) begin
      result.control = alternate_control;
      result.error = !alternate_control && !alternate_data;
    end else if (primary7) begin
      result.error = alternate_data;
    end
    result.value = result.error ? 8'h00 : {high, low};
    return result;
  endfunction

  // LFSR algebra, evaluated at elaboration
  function automatic logic [15:0] advance(input logic [15:0] state, input int steps);
    logic [15:0] value;
    value = state;
    for (int step = 0; step < steps; step++) begin
      value = {value[14:0], 1'b0} ^ (value[15] ? 16'h0039 : 16'h0000);
    end
    return value;
  endfunction

  function automatic logic [7:0] key_byte(input logic [15:0] state);
    logic [15:0] value;
    logic [7:0]  key;
    value = state;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      key[bit_index] = value[15];
      value = advance(value, 1);
    end
    return key;
  endfunction

  // Bit j of a mask selects state bit j into the XOR
  function automatic logic [4:0][7:0][15:0] key_masks();
    logic [4:0][7:0][15:0] masks;
    for (int slot = 0; slot < 5; slot++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        for (int state_bit = 0; state_bit < 16; state_bit++) begin
          masks[slot][bit_index][state_bit] = |(advance(16'(1) << state_bit, 8 * slot + bit_index) & 16'h8000);
        end
      end
    end
    return masks;
  endfunction

  function automatic logic [15:0][15:0] next_masks();
    logic [15:0][15:0] masks;
    logic [15:0]       column;
    for (int state_bit = 0; state_bit < 16; state_bit++) begin
      column = advance(16'(1) << state_bit, 40);
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        masks[bit_index][state_bit] = column[bit_index];
      end
    end
    return masks;
  endfunction

  // Keys and states m symbols after the symbol that follows an SR
  function automatic logic [3:0][7:0] seed_keys();
    logic [3:0][7:0] keys;
    for (int distance = 0; distance < 4; distance++) begin
      keys[distance] = key_byte(advance(16'hFFFF, 8 * distance));
    end
    return keys;
  endfunction

  function automatic logic [4:0][15:0] seed_states();
    logic [4:0][15:0] states;
    for (int distance = 0; distance < 5; distance++) begin
      states[distance] = advance(16'hFFFF, 8 * distance);
    end
    return states;
  endfunction

  localparam logic [4:0][7:0][15:0] KEY_MASK = key_masks();
  localparam logic [15:0][15:0]     NEXT_MASK = next_masks();
  localparam logic [3:0][7:0]       SEED_KEY = seed_keys();
  localparam logic [4:0][15:0]      SEED_STATE = seed_states();

  logic [4:0][9:0] port_symbols;
  logic            port_valid;
  decoded_t [4:0]  decoded;
  logic            decoded_valid;
  logic [4:0][7:0] decoded_value;
  logic [4:0]      decoded_control;
  logic [4:0]      decoded_error;
  logic [4:0]      decoded_sr;
  logic [15:0]     lfsr;
  logic [4:0][7:0] key;
  logic [15:0]     lfsr_next;
  logic [4:0][7:0] plain;

  // Port register
  // The flag holds back the first decode after reset, whose symbols were sampled in reset.
  always_ff @(posedge link_clk) begin
    port_symbols <= symbols;
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= 1'b1;
    end
  end

  // Decode stage
  always_comb begin
    for (int slot = 0; slot < 5; slot++) begin
      decoded[slot] = decode(port_symbols[slot]);
    end
  end

  always_ff @(posedge link_clk) begin
    for (int slot = 0; slot < 5; slot++) begin
      decoded_value[slot] <= decoded[slot].value;
    end
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      decoded_control <= '0;
      decoded_error <= '0;
      decoded_sr <= '0;
    end else begin
      for (int slot = 0; slot < 5; slot++) begin
        decoded_control[slot] <= port_valid & decoded[slot].control;
        decoded_error[slot] <= port_valid & decoded[slot].error;
        decoded_sr[slot] <= port_valid & decoded[slot].control & (decoded[slot].value == SR);
      end
    end
  end

  // Keystream per slot
  // Once an SR has passed in this cycle the state no longer depends on the register, so the
  // key is a constant picked by the distance from the latest SR.
  always_comb begin
    for (int slot = 0; slot < 5; slot++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        key[slot][bit_index] = ^(KEY_MASK[slot][bit_index] & lfsr);
      end
      for (int earlier = 0; earlier < slot; earlier++) begin
        if (decoded_sr[earlier]) begin
          key[slot] = SEED_KEY[slot - 1 - earlier];
        end
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      lfsr_next[bit_index] = ^(NEXT_MASK[bit_index] & lfsr);
    end
    for (int slot = 0; slot < 5; slot++) begin
      if (decoded_sr[slot]) begin
        lfsr_next = SEED_STATE[4 - slot];
      end
    end
  end

  // The LFSR starts from the seed at the first symbol sampled after reset
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      decoded_valid <= 1'b0;
      lfsr <= 16'hFFFF;
    end else begin
      decoded_valid <= port_valid;
      if (decoded_valid) begin
        lfsr <= lfsr_next;
      end
    end
  end

  // Descramble stage
  always_comb begin
    for (int slot = 0; slot < 5; slot++) begin
      plain[slot] = decoded_value[slot];
      if (descramble && !decoded_control[slot]) begin
        plain[slot] = decoded_value[slot] ^ key[slot];
      end
    end
  end

  always_ff @(posedge link_clk) begin
    data <= plain;
  end

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      is_control <= '0;
      code_error <= '0;
      symbol_error <= 1'b0;
    end else begin
      is_control <= decoded_control;
      code_error <= decoded_error;
      symbol_error <= |decoded_error;
    end
  end

endmodule
