// Slice engine: input FIFO, bit window, adaptation loop, DC prediction,
// run/level position and coefficient writes. One codeword is decoded per
// cycle by vdec_engine_codeword. Three more stages align the codeword, add
// its offset and apply the value, where a position overflow squashes the
// younger codewords. The engine then drops the rest of the component's data,
// hands the component to the reader and waits for its buffers to be freed.
module vdec_engine (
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
  // The gate stays open during reset, so that the flops behind it also see
  // the reset when it is held from power-up.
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
  logic window_valid;
  logic active;
  logic decode;

  assign window_valid = word_valid[bit_pointer[6]] && (bit_pointer[5:0] <= 6'd32 || word_valid[!bit_pointer[6]]);
  assign active = phase == DC || phase == RUN || phase == LEVEL;
  assign decode = active && window_valid;

  // Codeword
  logic [31:0] window;
  logic        codeword_valid;
  logic [6:0]  pointer_next;
  logic [4:0]  length;
  logic [6:0]  offset;
  logic [3:0]  limited_next;

  // ECO splice
  // Revision B's level rule joins the loop at its codebook inputs as an ECO,
  // so the inputs that are not registers keep their names through synthesis.
  (* keep *) logic phase_dc;
  (* keep *) logic phase_level;
  (* keep *) logic dc_first;

  assign phase_dc    = phase == DC;
  assign phase_level = phase == LEVEL;
  assign dc_first    = dc_count == 5'd0;

  vdec_engine_codeword u_codeword (
    .word0          (word0),
    .word1          (word1),
    .bit_pointer    (bit_pointer),
    .byte_select    (byte_select),
    .bit_select     (bit_select),
    .dc             (phase_dc),
    .first          (dc_first),
    .run            (phase == RUN),
    .level          (phase_level),
    .dc_limited     (dc_limited),
    .run_limited    (run_limited),
    .level_limited  (level_limited),
    .window         (window),
    .codeword_valid (codeword_valid),
    .pointer_next   (pointer_next),
    .length         (length),
    .offset         (offset),
    .limited_next   (limited_next)
  );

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
      record_length <= length;
      record_offset <= offset;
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
