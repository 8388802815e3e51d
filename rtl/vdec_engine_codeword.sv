// Codeword at the bit pointer, the engine's one-cycle adaptation loop. The
// codebook is looked up at the start of the cycle from the last value of
// each kind, and the length, next pointer, value offset and limited value
// are worked out in parallel for every leading-zero count from 0 to 16 (the
// longest valid prefix of any codebook). The first one bit of the window
// then picks one candidate, so only the window rotate and the first-one
// detection are in series with that select.
module vdec_engine_codeword (
  input  logic [63:0] word0,
  input  logic [63:0] word1,
  input  logic [6:0]  bit_pointer,
  input  logic [15:0] byte_select,
  input  logic [7:0]  bit_select,
  input  logic        dc,
  input  logic        first,
  input  logic        run,
  input  logic        level,
  input  logic [3:0]  dc_limited,
  input  logic [3:0]  run_limited,
  input  logic [3:0]  level_limited,
  output logic [31:0] window,
  output logic        codeword_valid,
  output logic [6:0]  pointer_next,
  output logic [4:0]  length,
  output logic [6:0]  offset,
  output logic [3:0]  limited_next
);

  localparam int BOOKS = 10;
  localparam int PREFIXES = 17;

  // Codebook numbers, the order of the one-hot select
  localparam int C04 = 0;
  localparam int C05 = 1;
  localparam int C06 = 2;
  localparam int C0A = 3;
  localparam int C28 = 4;
  localparam int C29 = 5;
  localparam int C4C = 6;
  localparam int C4D = 7;
  localparam int C70 = 8;
  localparam int DC0 = 9;

  // Rice order, exp-Golomb order and switch in four-bit fields, codebook 0
  // (C04) in the lowest field and DC0 in the highest
  localparam logic [4*BOOKS-1:0] RICE_ORDERS   = 40'h5322110000;
  localparam logic [4*BOOKS-1:0] GOLOMB_ORDERS = 40'h6433222111;
  localparam logic [4*BOOKS-1:0] SWITCHES      = 40'h0010102210;

  function automatic int rice_order(input int book);
    return int'(RICE_ORDERS[4 * book +: 4]);
  endfunction

  function automatic int golomb_order(input int book);
    return int'(GOLOMB_ORDERS[4 * book +: 4]);
  endfunction

  function automatic int switch_count(input int book);
    return int'(SWITCHES[4 * book +: 4]);
  endfunction

  function automatic int codeword_length(input int book, input int zeros);
    if (zeros <= switch_count(book)) begin
      return zeros + 1 + rice_order(book);
    end
    return golomb_order(book) - switch_count(book) + 2 * zeros;
  endfunction

  function automatic int value_offset(input int book, input int zeros);
    if (zeros <= switch_count(book)) begin
      return (zeros << rice_order(book)) - (1 << rice_order(book));
    end
    return ((switch_count(book) + 1) << rice_order(book)) - (1 << golomb_order(book));
  endfunction

  // Codeword value limited to 15, enough for every codebook table. With the
  // prefix fixed, the value is a constant plus the suffix bits behind the
  // leading one, so only the low four suffix bits reach an adder.
  function automatic logic [3:0] limited_value(input logic [31:0] bits, input int book, input int zeros);
    int          base;
    int          width;
    logic [31:0] suffix;
    logic [4:0]  sum;

    if (zeros <= switch_count(book)) begin
      width = rice_order(book);
      base  = zeros << rice_order(book);
    end else begin
      width = golomb_order(book) + zeros - switch_count(book) - 1;
      base  = (1 << width) - (1 << golomb_order(book)) + ((switch_count(book) + 1) << rice_order(book));
    end
    suffix = (width == 0) ? 32'd0 : (bits << (zeros + 1)) >> (32 - width);
    if (base >= 15 || suffix[31:4] != 28'd0) begin
      return 4'd15;
    end
    sum = suffix[3:0] + 5'(base);
    return (sum > 5'd15) ? 4'd15 : sum[3:0];
  endfunction

  // Codebook select, one-hot
  // The level table also serves the phases that decode nothing.
  function automatic logic [BOOKS-1:0] dc_book(input logic [3:0] value);
    logic [BOOKS-1:0] book;

    book      = '0;
    book[C04] = value == 4'd0;
    book[C28] = value == 4'd1 || value == 4'd2;
    book[C4D] = value == 4'd3 || value == 4'd4;
    book[C70] = value >= 4'd5;
    return book;
  endfunction

  function automatic logic [BOOKS-1:0] run_book(input logic [3:0] value);
    logic [BOOKS-1:0] book;

    book      = '0;
    book[C06] = value <= 4'd1;
    book[C05] = value == 4'd2 || value == 4'd3;
    book[C04] = value == 4'd4;
    book[C29] = value >= 4'd5 && value <= 4'd8;
    book[C28] = value >= 4'd9 && value <= 4'd14;
    book[C4C] = value == 4'd15;
    return book;
  endfunction

  // Indexed by the level value, one less than the magnitude
  function automatic logic [BOOKS-1:0] level_book(input logic [3:0] value);
    logic [BOOKS-1:0] book;

    book      = '0;
    book[C0A] = value == 4'd0;
    book[C05] = value == 4'd1;
    book[C06] = value == 4'd2;
    book[C04] = value == 4'd3;
    book[C28] = value >= 4'd4 && value <= 4'd7;
    book[C4C] = value >= 4'd8;
    return book;
  endfunction

  logic [BOOKS-1:0] book_select;

  always_comb begin
    if (dc) begin
      book_select = first ? BOOKS'(1 << DC0) : dc_book(dc_limited);
    end else if (run) begin
      book_select = run_book(run_limited);
    end else begin
      book_select = level_book(level_limited);
    end
  end

  // Candidates per prefix length, from registers only
  // From three leading zeros on, every codebook is in its exp-Golomb part
  // with a length of ke - s + 2k, so those pointers share one sum.
  logic [PREFIXES-1:0] prefix_allowed;
  logic [4:0]          length_candidate  [PREFIXES];
  logic [6:0]          offset_candidate  [PREFIXES];
  logic [6:0]          pointer_candidate [PREFIXES];
  logic [6:0]          golomb_base;
  logic [6:0]          golomb_pointer;

  always_comb begin
    golomb_base = '0;
    for (int b = 0; b < BOOKS; b++) begin
      golomb_base = golomb_base | ({7{book_select[b]}} & 7'(golomb_order(b) - switch_count(b)));
    end
    golomb_pointer = bit_pointer + golomb_base + 7'(level);

    for (int k = 0; k < PREFIXES; k++) begin
      prefix_allowed[k]   = 1'b0;
      length_candidate[k] = '0;
      offset_candidate[k] = '0;
      for (int b = 0; b < BOOKS; b++) begin
        if (book_select[b] && codeword_length(b, k) <= 31) begin
          prefix_allowed[k]   = 1'b1;
          length_candidate[k] = length_candidate[k] | 5'(codeword_length(b, k));
          offset_candidate[k] = offset_candidate[k] | 7'(value_offset(b, k));
        end
      end
      if (!prefix_allowed[k]) begin
        pointer_candidate[k] = '0;
      end else if (k < 3) begin
        pointer_candidate[k] = bit_pointer + 7'(length_candidate[k]) + 7'(level);
      end else begin
        pointer_candidate[k] = golomb_pointer + 7'(2 * k);
      end
    end
  end

  // Window rotate
  // The pointer arrives one-hot, so each step is an AND-OR with no decoder
  // in front of it. The byte step keeps the 39 bits the bit step can reach.
  logic [127:0] ring;
  logic [38:0]  coarse;

  assign ring = {word0, word1};

  always_comb begin
    logic [6:0] index;

    for (int j = 0; j < 39; j++) begin
      coarse[38 - j] = 1'b0;
      for (int b = 0; b < 16; b++) begin
        index = 7'(127 - 8 * b - j);
        coarse[38 - j] = coarse[38 - j] | (byte_select[b] & ring[index]);
      end
    end
    for (int i = 0; i < 32; i++) begin
      window[31 - i] = 1'b0;
      for (int f = 0; f < 8; f++) begin
        window[31 - i] = window[31 - i] | (bit_select[f] & coarse[38 - i - f]);
      end
    end
  end

  // First one bit
  logic [PREFIXES-1:0] first_one;

  always_comb begin
    for (int k = 0; k < PREFIXES; k++) begin
      first_one[k] = window[31 - k];
      for (int j = 0; j < PREFIXES; j++) begin
        if (j < k) begin
          first_one[k] = first_one[k] & !window[31 - j];
        end
      end
    end
  end

  // Final select
  // The allowed prefixes run from zero up to a limit, so the codeword is
  // valid when any window bit in that range is set, first or not.
  always_comb begin
    codeword_valid = 1'b0;
    pointer_next   = '0;
    length         = '0;
    offset         = '0;
    for (int k = 0; k < PREFIXES; k++) begin
      codeword_valid = codeword_valid | (window[31 - k] & prefix_allowed[k]);
      pointer_next   = pointer_next | ({7{first_one[k]}} & pointer_candidate[k]);
      length         = length | ({5{first_one[k]}} & length_candidate[k]);
      offset         = offset | ({7{first_one[k]}} & offset_candidate[k]);
    end
  end

  // Value limited to 15, for the next codebook of this kind
  logic [3:0] value_candidate [PREFIXES];

  always_comb begin
    limited_next = '0;
    for (int k = 0; k < PREFIXES; k++) begin
      value_candidate[k] = '0;
      for (int b = 0; b < BOOKS; b++) begin
        value_candidate[k] = value_candidate[k] | ({4{book_select[b]}} & limited_value(window, b, k));
      end
      limited_next = limited_next | ({4{first_one[k] & prefix_allowed[k]}} & value_candidate[k]);
    end
  end

endmodule
