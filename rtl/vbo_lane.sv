// One V-by-One HS lane: word build, scrambler and 8b/10b encoder.
// The first stage picks the four bytes that the training state and the line timing ask for and
// scrambles the data bytes, the second encodes them with running disparity. At every line start
// the disparity goes negative before the K28.5 and the LFSR is reseeded after it, so the words of
// a line depend on that line alone.
module vbo_lane (
  input  logic        pix_clk,
  input  logic        pix_reset_n,
  input  logic [1:0]  training_state,
  input  logic        line_start,
  input  logic        de,
  input  logic        hs,
  input  logic        vs,
  input  logic [29:0] pixel,
  output logic [39:0] word
);

  localparam logic [1:0] STATE_OFF = 2'd0;
  localparam logic [1:0] STATE_CDR = 2'd1;
  localparam logic [1:0] STATE_ALN = 2'd2;
  localparam logic [1:0] STATE_DATA = 2'd3;

  localparam logic [7:0]  K28_5 = 8'hBC;
  localparam logic [7:0]  D10_2 = 8'h4A;
  localparam logic [15:0] SEED = 16'hFFFF;

  // K28.5 for either disparity, and the CDR pattern
  localparam logic [9:0]  K28_5_NEGATIVE = 10'b0101111100;
  localparam logic [9:0]  K28_5_POSITIVE = 10'b1010000011;
  localparam logic [39:0] CDR_WORD = 40'hAAAAAAAAAA;

  function automatic logic [15:0] lfsr_advance(input logic [15:0] state, input int steps);
    logic [15:0] next;
    next = state;
    for (int step = 0; step < steps; step++) begin
      next = {next[14:0], 1'b0} ^ (next[15] ? 16'h0039 : 16'h0000);
    end
    return next;
  endfunction

  function automatic logic [7:0] lfsr_mask(input logic [15:0] state);
    logic [15:0] next;
    logic [7:0]  mask;
    next = state;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      mask[bit_index] = next[15];
      next = lfsr_advance(next, 1);
    end
    return mask;
  endfunction

  // 5b/6b codes for negative disparity, bit 0 (a) first on the wire
  function automatic logic [5:0] code_6b(input logic [4:0] x);
    logic [5:0] code;
    case (x)
      5'd0:    code = 6'b111001;
      5'd1:    code = 6'b101110;
      5'd2:    code = 6'b101101;
      5'd3:    code = 6'b100011;
      5'd4:    code = 6'b101011;
      5'd5:    code = 6'b100101;
      5'd6:    code = 6'b100110;
      5'd7:    code = 6'b000111;
      5'd8:    code = 6'b100111;
      5'd9:    code = 6'b101001;
      5'd10:   code = 6'b101010;
      5'd11:   code = 6'b001011;
      5'd12:   code = 6'b101100;
      5'd13:   code = 6'b001101;
      5'd14:   code = 6'b001110;
      5'd15:   code = 6'b111010;
      5'd16:   code = 6'b110110;
      5'd17:   code = 6'b110001;
      5'd18:   code = 6'b110010;
      5'd19:   code = 6'b010011;
      5'd20:   code = 6'b110100;
      5'd21:   code = 6'b010101;
      5'd22:   code = 6'b010110;
      5'd23:   code = 6'b010111;
      5'd24:   code = 6'b110011;
      5'd25:   code = 6'b011001;
      5'd26:   code = 6'b011010;
      5'd27:   code = 6'b011011;
      5'd28:   code = 6'b011100;
      5'd29:   code = 6'b011101;
      5'd30:   code = 6'b011110;
      default: code = 6'b110101;
    endcase
    return code;
  endfunction

  // 3b/4b codes for negative disparity, bit 0 (f) first
  function automatic logic [3:0] code_4b(input logic [2:0] y);
    logic [3:0] code;
    case (y)
      3'd0:    code = 4'b1101;
      3'd1:    code = 4'b1001;
      3'd2:    code = 4'b1010;
      3'd3:    code = 4'b0011;
      3'd4:    code = 4'b1011;
      3'd5:    code = 4'b0101;
      3'd6:    code = 4'b0110;
      default: code = 4'b0111;
    endcase
    return code;
  endfunction

  function automatic logic unbalanced_6b(input logic [4:0] x);
    logic unbalanced;
    case (x)
      5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23: unbalanced = 1'b1;
      5'd24, 5'd27, 5'd29, 5'd30, 5'd31:                 unbalanced = 1'b1;
      default:                                           unbalanced = 1'b0;
    endcase
    return unbalanced;
  endfunction

  function automatic logic unbalanced_4b(input logic [2:0] y);
    return (y == 3'd0) || (y == 3'd4) || (y == 3'd7);
  endfunction

  // A symbol flips the running disparity when exactly one of its sub-blocks is unbalanced
  function automatic logic symbol_flips(input logic [7:0] data, input logic control);
    return control || (unbalanced_6b(data[4:0]) ^ unbalanced_4b(data[7:5]));
  endfunction

  function automatic logic [9:0] encode_data(input logic [7:0] data, input logic disparity);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] code6;
    logic [3:0] code4;
    logic       disparity6;
    logic       alternate;
    x = data[4:0];
    y = data[7:5];

    code6 = code_6b(x);
    if (disparity && (unbalanced_6b(x) || (x == 5'd7))) begin
      code6 = ~code6;
    end
    disparity6 = disparity ^ unbalanced_6b(x);

    // D.x.A7 avoids a run of five across the sub-blocks
    if (disparity6) begin
      alternate = (y == 3'd7) && ((x == 5'd11) || (x == 5'd13) || (x == 5'd14));
    end else begin
      alternate = (y == 3'd7) && ((x == 5'd17) || (x == 5'd18) || (x == 5'd20));
    end
    code4 = alternate ? 4'b1110 : code_4b(y);
    if (disparity6 && (unbalanced_4b(y) || (y == 3'd3))) begin
      code4 = ~code4;
    end
    return {code4, code6};
  endfunction

  typedef enum logic [1:0] {
    WORD_ZERO,
    WORD_CDR,
    WORD_CODED
  } word_kind_t;

  logic [15:0]     lfsr;
  logic [3:0][7:0] mask;
  logic [3:1][7:0] seed_mask;
  logic [7:0]      control_byte;
  logic [7:0]      low_bits;
  logic [3:0][7:0] byte_next;
  logic [3:0]      control_next;
  word_kind_t      kind_next;

  logic [3:0][7:0] symbol_byte;
  logic [3:0]      symbol_control;
  word_kind_t      word_kind;
  logic            disparity_reset;

  logic            running_disparity;
  logic            disparity_in;
  logic [3:0]      flip;
  logic [4:0]      disparity;
  logic [3:0][9:0] code;

  // Scrambler masks
  always_comb begin
    for (int symbol = 0; symbol < 4; symbol++) begin
      mask[symbol] = lfsr_mask(lfsr_advance(lfsr, 8 * symbol));
    end
    for (int symbol = 1; symbol < 4; symbol++) begin
      seed_mask[symbol] = lfsr_mask(lfsr_advance(SEED, 8 * (symbol - 1)));
    end
  end

  // Word contents
  assign control_byte = {5'b00000, vs, hs, 1'b0};
  assign low_bits = {pixel[21:20], pixel[11:10], pixel[1:0], 2'b01};

  always_comb begin
    byte_next = {control_byte ^ mask[3], mask[2], mask[1], mask[0]};
    control_next = 4'b0000;
    kind_next = WORD_CODED;
    case (training_state)
      STATE_OFF: begin
        kind_next = WORD_ZERO;
      end
      STATE_CDR: begin
        kind_next = WORD_CDR;
      end
      STATE_ALN: begin
        byte_next = {D10_2, D10_2, D10_2, K28_5};
        control_next = 4'b0001;
      end
      default: begin
        if (line_start) begin
          byte_next = {control_byte ^ seed_mask[3], seed_mask[2], seed_mask[1], K28_5};
          control_next = 4'b0001;
        end else if (de) begin
          byte_next[0] = pixel[29:22] ^ mask[0];
          byte_next[1] = pixel[19:12] ^ mask[1];
          byte_next[2] = pixel[9:2] ^ mask[2];
          byte_next[3] = low_bits ^ mask[3];
        end
      end
    endcase
  end

  // Scrambler, reseeded after the K28.5 of every line start
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      lfsr <= SEED;
    end else if (line_start) begin
      lfsr <= lfsr_advance(SEED, 24);
    end else begin
      lfsr <= lfsr_advance(lfsr, 32);
    end
  end

  // Stage 1: bytes
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      word_kind <= WORD_ZERO;
      disparity_reset <= 1'b1;
    end else begin
      word_kind <= kind_next;
      disparity_reset <= line_start && (training_state == STATE_DATA);
    end
  end

  always_ff @(posedge pix_clk) begin
    symbol_byte <= byte_next;
    symbol_control <= control_next;
  end

  // Stage 2: 8b/10b
  assign disparity_in = disparity_reset ? 1'b0 : running_disparity;

  always_comb begin
    for (int symbol = 0; symbol < 4; symbol++) begin
      flip[symbol] = symbol_flips(symbol_byte[symbol], symbol_control[symbol]);
    end
  end

  assign disparity[0] = disparity_in;
  for (genvar symbol = 1; symbol < 5; symbol++) begin : gen_disparity
    assign disparity[symbol] = disparity_in ^ (^flip[symbol - 1:0]);
  end

  always_comb begin
    for (int symbol = 0; symbol < 4; symbol++) begin
      if (symbol_control[symbol]) begin
        code[symbol] = disparity[symbol] ? K28_5_POSITIVE : K28_5_NEGATIVE;
      end else begin
        code[symbol] = encode_data(symbol_byte[symbol], disparity[symbol]);
      end
    end
  end

  // Raw words leave the disparity negative, so ALN starts from RD-
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      running_disparity <= 1'b0;
      word <= '0;
    end else begin
      case (word_kind)
        WORD_ZERO: begin
          running_disparity <= 1'b0;
          word <= '0;
        end
        WORD_CDR: begin
          running_disparity <= 1'b0;
          word <= CDR_WORD;
        end
        default: begin
          running_disparity <= disparity[4];
          word <= code;
        end
      endcase
    end
  end

endmodule
