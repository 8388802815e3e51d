// Slice engine, first-written form kept as the reference for vdec_engine.
// It decodes one codeword per cycle from a two-word bit window, with the
// codeword length, value and next codebook written out as plain arithmetic.
// Three more stages align the codeword, add its offset and apply the value
// to the DC, the position and the buffer write, where a position overflow
// squashes the younger codewords. vdec_engine has the same registers and
// cycle behaviour and differs only in how the loop logic is built.
module vdec_engine_ref (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  input  logic [4:0]  fifo_tag,
  output logic        fifo_pop,
  output logic        buf_we,
  output logic [9:0]  buf_addr,
  output logic        buf_half,
  output logic [15:0] buf_data,
  output logic        comp_valid,
  output logic [15:0] comp_desc,
  input  logic        comp_take,
  input  logic        buf_free,
  output logic        busy,
  output logic        unit_enable
);

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] DC       = 3'd1;
  localparam logic [2:0] RUN      = 3'd2;
  localparam logic [2:0] LEVEL    = 3'd3;
  localparam logic [2:0] DROP     = 3'd4;
  localparam logic [2:0] HANDOVER = 3'd5;

  localparam logic [3:0] C04 = 4'd0;
  localparam logic [3:0] C05 = 4'd1;
  localparam logic [3:0] C06 = 4'd2;
  localparam logic [3:0] C0A = 4'd3;
  localparam logic [3:0] C28 = 4'd4;
  localparam logic [3:0] C29 = 4'd5;
  localparam logic [3:0] C4C = 4'd6;
  localparam logic [3:0] C4D = 4'd7;
  localparam logic [3:0] C70 = 4'd8;
  localparam logic [3:0] DC0 = 4'd9;

  localparam logic [1:0] KIND_FIRST_DC = 2'd0;
  localparam logic [1:0] KIND_DC       = 2'd1;
  localparam logic [1:0] KIND_RUN      = 2'd2;
  localparam logic [1:0] KIND_LEVEL    = 2'd3;

  logic        clock_enable;
  logic        gated_clk;

  logic        head_valid;
  logic [65:0] head_word;
  logic        pop;

  logic [2:0]  phase;
  logic        buffer_held;
  logic [15:0] descriptor;
  logic        pop_pulse;
  logic [63:0] word0;
  logic [63:0] word1;
  logic [1:0]  word_valid;
  logic        last_fetched;
  logic [6:0]  bit_pointer;
  logic [15:0] byte_select;
  logic [7:0]  bit_select;
  logic [3:0]  dc_limited;
  logic [3:0]  run_limited;
  logic [3:0]  level_limited;
  logic [4:0]  dc_count;

  logic        record_valid;
  logic [1:0]  record_kind;
  logic [31:0] record_bits;
  logic [4:0]  record_length;
  logic [6:0]  record_offset;

  logic        aligned_valid;
  logic [1:0]  aligned_kind;
  logic [30:0] aligned_bits;
  logic [6:0]  aligned_offset;
  logic        aligned_sign;

  logic        value_valid;
  logic [1:0]  value_kind;
  logic [16:0] value;
  logic [16:0] value_plus;
  logic        value_high;
  logic        value_sign;

  logic [10:0] position;
  logic [15:0] dc_value;
  logic        dc_sign;

  // Clock gate and FIFO
  // Bytes past the end of a last data word are cleared on the way into the
  // FIFO, so the window never sees them and the byte count is not stored.
  logic [63:0] write_data;

  assign busy = phase != IDLE || head_valid || pop_pulse;
  // open during reset
  assign clock_enable = busy || fifo_valid || buf_free || !rst_n;
  assign unit_enable = clock_enable;

  always_comb begin
    write_data = fifo_data;
    if (fifo_tag[3]) begin
      for (int i = 1; i < 8; i++) begin
        if (i > fifo_tag[2:0]) begin
          write_data[63 - 8 * i -: 8] = 8'd0;
        end
      end
    end
  end

  vdec_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  vdec_engine_fifo u_fifo (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .write      (fifo_valid),
    .write_word ({fifo_tag[4:3], write_data}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_word  (head_word)
  );

  // Component geometry
  logic [2:0]  block_shift;
  logic [10:0] block_mask;
  logic [12:0] position_limit;

  assign block_shift    = {1'b0, descriptor[3:2]} + ((descriptor[1:0] == 2'd0) ? 3'd2 : 3'd1);
  assign block_mask     = (11'd1 << block_shift) - 11'd1;
  assign position_limit = 13'd64 << block_shift;

  // Head word
  logic        head_descriptor;
  logic        head_last;
  logic [63:0] head_data;

  assign head_descriptor = head_word[65];
  assign head_last       = head_word[64];
  assign head_data       = head_word[63:0];

  // Bit window
  logic [31:0]  window;
  logic         window_valid;
  logic         active;
  logic         decode;

  // Bit of the two words taken as one 128-bit ring, word0 first
  function automatic logic ring_bit(input logic [63:0] first, input logic [63:0] second, input logic [6:0] index);
    return index[6] ? first[index[5:0]] : second[index[5:0]];
  endfunction

  // The select registers hold the bit pointer in one-hot form, byte and bit
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      window[31 - i] = 1'b0;
      for (int b = 0; b < 16; b++) begin
        for (int f = 0; f < 8; f++) begin
          window[31 - i] = window[31 - i] | (byte_select[b] & bit_select[f] & ring_bit(word0, word1, 7'(127 - 8 * b - f - i)));
        end
      end
    end
  end

  assign window_valid = word_valid[bit_pointer[6]] && (bit_pointer[5:0] <= 6'd32 || word_valid[!bit_pointer[6]]);
  assign active = phase == DC || phase == RUN || phase == LEVEL;
  assign decode = active && window_valid;

  // Codebook
  // Each kind keeps its last value limited to 15. The second DC code uses
  // the start value, so the first DC code does not update it. A level is
  // kept as its codeword value, one less than the magnitude that selects
  // the level codebook.
  logic [3:0] codebook;

  always_comb begin
    case (phase)
      DC: begin
        if (dc_count == 5'd0) begin
          codebook = DC0;
        end else if (dc_limited == 4'd0) begin
          codebook = C04;
        end else if (dc_limited <= 4'd2) begin
          codebook = C28;
        end else if (dc_limited <= 4'd4) begin
          codebook = C4D;
        end else begin
          codebook = C70;
        end
      end
      RUN: begin
        if (run_limited <= 4'd1) begin
          codebook = C06;
        end else if (run_limited <= 4'd3) begin
          codebook = C05;
        end else if (run_limited == 4'd4) begin
          codebook = C04;
        end else if (run_limited <= 4'd8) begin
          codebook = C29;
        end else if (run_limited <= 4'd14) begin
          codebook = C28;
        end else begin
          codebook = C4C;
        end
      end
      default: begin
        if (level_limited == 4'd0) begin
          codebook = C0A;
        end else if (level_limited == 4'd1) begin
          codebook = C05;
        end else if (level_limited == 4'd2) begin
          codebook = C06;
        end else if (level_limited == 4'd3) begin
          codebook = C04;
        end else if (level_limited <= 4'd7) begin
          codebook = C28;
        end else begin
          codebook = C4C;
        end
      end
    endcase
  end

  // Codeword
  integer      rice_order;
  integer      golomb_order;
  integer      switch_count;
  integer      zeros;
  integer      length;
  integer      total_length;
  integer      word_value;
  logic        rice;
  logic        codeword_valid;
  logic [31:0] full_value;

  logic [11:0] parameters;

  always_comb begin
    case (codebook)
      C05:     parameters = {4'd0, 4'd1, 4'd1};
      C06:     parameters = {4'd0, 4'd1, 4'd2};
      C0A:     parameters = {4'd0, 4'd2, 4'd2};
      C28:     parameters = {4'd1, 4'd2, 4'd0};
      C29:     parameters = {4'd1, 4'd2, 4'd1};
      C4C:     parameters = {4'd2, 4'd3, 4'd0};
      C4D:     parameters = {4'd2, 4'd3, 4'd1};
      C70:     parameters = {4'd3, 4'd4, 4'd0};
      DC0:     parameters = {4'd5, 4'd6, 4'd0};
      default: parameters = {4'd0, 4'd1, 4'd0};
    endcase
    rice_order   = int'(parameters[11:8]);
    golomb_order = int'(parameters[7:4]);
    switch_count = int'(parameters[3:0]);
  end

  always_comb begin
    zeros = 32;
    for (int i = 0; i < 32; i++) begin
      if (window[i]) begin
        zeros = 31 - i;
      end
    end
  end

  always_comb begin
    rice = zeros <= switch_count;
    if (rice) begin
      length = zeros + 1 + rice_order;
    end else begin
      length = golomb_order - switch_count + 2 * zeros;
    end
    codeword_valid = zeros < 32 && length <= 31;
    total_length = length + ((phase == LEVEL) ? 1 : 0);
    if (rice) begin
      word_value = (zeros << rice_order) - (1 << rice_order);
    end else begin
      word_value = ((switch_count + 1) << rice_order) - (1 << golomb_order);
    end
    full_value = (window >> (32 - length)) + 32'(word_value);
  end

  // Loop results
  // An invalid codeword ends the component, so every result is zero then and
  // the loop registers that take it are never used again.
  logic [3:0] limited_next;
  logic [6:0] pointer_next;

  assign limited_next = !codeword_valid ? 4'd0 : (full_value > 15) ? 4'd15 : full_value[3:0];
  assign pointer_next = codeword_valid ? 7'(bit_pointer + 7'(total_length)) : 7'd0;

  // Fetch
  // A slot freed by the pointer is refilled in the next cycle, from the FIFO
  // up to the component's last data word and with zeros after it, because
  // bits past the end of the data read as zero.
  logic fill;
  logic fill_slot;

  assign fill_slot = word_valid[bit_pointer[6]] ? !bit_pointer[6] : bit_pointer[6];
  assign fill = active && !word_valid[fill_slot] && (last_fetched || head_valid);

  always_comb begin
    pop = 1'b0;
    if (phase == IDLE) begin
      pop = head_valid && !buffer_held;
    end else if (phase == DROP) begin
      pop = head_valid && !last_fetched;
    end else if (fill) begin
      pop = !last_fetched;
    end
  end

  // Apply stage
  logic [12:0] run_target;
  logic        overflow;
  logic        kill;
  logic        dc_sign_next;
  logic [15:0] dc_next_value;
  logic [4:0]  block;
  logic [5:0]  index;

  assign run_target = {2'd0, position} + {1'b0, value_plus[11:0]};
  assign overflow = value_high || value[16:11] != 6'd0 || run_target >= position_limit;
  assign kill = value_valid && value_kind == KIND_RUN && overflow;

  assign dc_sign_next = (value == 17'd0 && !value_high) ? 1'b0 : dc_sign ^ value[0];

  always_comb begin
    if (value_kind == KIND_FIRST_DC) begin
      dc_next_value = value[16:1] ^ {16{value[0]}};
    end else if (dc_sign_next) begin
      dc_next_value = dc_value - value_plus[16:1];
    end else begin
      dc_next_value = dc_value + value_plus[16:1];
    end
  end

  assign block = 5'(position & block_mask);
  assign index = 6'(position >> block_shift);

  // Control and loop registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= IDLE;
      buffer_held    <= 1'b0;
      descriptor     <= '0;
      pop_pulse      <= 1'b0;
      word_valid     <= '0;
      last_fetched   <= 1'b0;
      bit_pointer    <= '0;
      byte_select    <= 16'd1;
      bit_select     <= 8'd1;
      dc_limited     <= 4'd5;
      run_limited    <= 4'd4;
      level_limited  <= 4'd1;
      dc_count       <= '0;
      record_valid   <= 1'b0;
      aligned_valid  <= 1'b0;
      value_valid    <= 1'b0;
      position       <= '0;
      dc_sign        <= 1'b0;
      buf_we         <= 1'b0;
    end else begin
      pop_pulse <= pop;

      if (comp_take && phase == HANDOVER) begin
        buffer_held <= 1'b1;
      end else if (buf_free) begin
        buffer_held <= 1'b0;
      end

      if (pop && head_last) begin
        last_fetched <= 1'b1;
      end

      if (fill) begin
        word_valid[fill_slot] <= 1'b1;
      end

      case (phase)
        // The loop state sits at its start values while idle, so taking a
        // descriptor changes only the phase and the held descriptor.
        IDLE: begin
          if (head_valid) begin
            descriptor <= {head_word[16], head_word[14:0]};
          end
          word_valid     <= '0;
          last_fetched   <= 1'b0;
          bit_pointer    <= '0;
          byte_select    <= 16'd1;
          bit_select     <= 8'd1;
          dc_limited     <= 4'd5;
          run_limited    <= 4'd4;
          level_limited  <= 4'd1;
          dc_count       <= '0;
          position       <= '0;
          if (pop && head_descriptor) begin
            phase <= head_word[15] ? HANDOVER : DC;
          end
        end
        DROP: begin
          if (last_fetched && !record_valid && !aligned_valid && !value_valid && !buf_we) begin
            phase <= HANDOVER;
          end
        end
        HANDOVER: begin
          if (comp_take) begin
            phase <= IDLE;
          end
        end
        default: begin
          if (decode) begin
            bit_pointer <= pointer_next;
            byte_select <= 16'd1 << pointer_next[6:3];
            bit_select  <= 8'd1 << pointer_next[2:0];
            if (pointer_next[6] != bit_pointer[6]) begin
              word_valid[bit_pointer[6]] <= 1'b0;
            end
            case (phase)
              DC: begin
                dc_count <= dc_count + 5'd1;
                if (dc_count != 5'd0) begin
                  dc_limited <= limited_next;
                end
                if (dc_count == block_mask[4:0]) begin
                  phase <= RUN;
                end
              end
              RUN: begin
                phase       <= LEVEL;
                run_limited <= limited_next;
              end
              default: begin
                phase         <= RUN;
                level_limited <= limited_next;
              end
            endcase
            // The end-of-data rule needs no bit count. Past the end the window
            // reads zero, and a run codeword without a one bit is invalid,
            // which ends the component in the same way.
            if (!codeword_valid) begin
              phase <= DROP;
            end
          end
        end
      endcase

      if (kill) begin
        phase <= DROP;
      end

      record_valid  <= decode && codeword_valid && !kill;
      aligned_valid <= record_valid && !kill;
      value_valid   <= aligned_valid && !kill;

      if (value_valid && !kill) begin
        if (value_kind == KIND_RUN) begin
          position <= run_target[10:0];
        end else if (value_kind != KIND_LEVEL && position != block_mask) begin
          position <= position + 11'd1;
        end
        if (value_kind == KIND_FIRST_DC) begin
          dc_sign <= 1'b0;
        end else if (value_kind == KIND_DC) begin
          dc_sign <= dc_sign_next;
        end
      end

      buf_we <= value_valid && value_kind != KIND_RUN;
    end
  end

  // Datapath registers, qualified by the valid bits above
  logic [31:0] value_sum;
  logic [16:0] value_sum_plus;

  assign value_sum      = {1'b0, aligned_bits} + {{25{aligned_offset[6]}}, aligned_offset};
  assign value_sum_plus = value_sum[16:0] + 17'd1;

  always_ff @(posedge gated_clk) begin
    if (fill) begin
      if (fill_slot) begin
        word1 <= last_fetched ? 64'd0 : head_data;
      end else begin
        word0 <= last_fetched ? 64'd0 : head_data;
      end
    end

    if (decode) begin
      record_kind   <= (phase == DC) ? ((dc_count == 5'd0) ? KIND_FIRST_DC : KIND_DC) : ((phase == RUN) ? KIND_RUN : KIND_LEVEL);
      record_bits   <= window;
      record_length <= codeword_valid ? 5'(length) : 5'd0;
      record_offset <= codeword_valid ? 7'(word_value) : 7'd0;
    end

    if (record_valid) begin
      aligned_kind   <= record_kind;
      aligned_bits   <= 31'(record_bits >> (32 - record_length));
      aligned_offset <= record_offset;
      aligned_sign   <= record_bits[31 - record_length];
    end

    if (aligned_valid) begin
      value_kind <= aligned_kind;
      value      <= value_sum[16:0];
      value_plus <= value_sum_plus;
      value_high <= value_sum[31:17] != 15'd0;
      value_sign <= aligned_sign;
    end

    if (value_valid && (value_kind == KIND_FIRST_DC || value_kind == KIND_DC)) begin
      dc_value <= dc_next_value;
    end

    if (value_valid && value_kind != KIND_RUN) begin
      buf_addr <= {block[4:1], index};
      buf_half <= block[0];
      if (value_kind == KIND_LEVEL) begin
        buf_data <= value_sign ? ~value[15:0] : value_plus[15:0];
      end else begin
        buf_data <= dc_next_value;
      end
    end
  end

  assign fifo_pop   = pop_pulse;
  assign comp_valid = phase == HANDOVER;
  assign comp_desc  = descriptor;

endmodule
