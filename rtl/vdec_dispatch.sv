// Slice dispatcher. Beats enter a two-entry queue, and the parser skips each
// slice header and cuts the rest of the packet into Y, Cb and Cr. Every
// component goes to the next engine in rotation as a descriptor word followed
// by its bytes re-packed into 64-bit words (first byte in bits 63:56), written
// only against the engine's credits. A packet always ends its slice at tlast,
// so we close a component cut short there and send the components still
// missing as empty ones.
module vdec_dispatch #(
  parameter int ENGINES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  init_done,
  input  logic [63:0]           s_axis_tdata,
  input  logic [7:0]            s_axis_tkeep,
  input  logic                  s_axis_tlast,
  input  logic [2:0]            s_axis_tuser,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  output logic [ENGINES-1:0]    fifo_valid,
  output logic [ENGINES*64-1:0] fifo_data,
  output logic [ENGINES*5-1:0]  fifo_tag,
  input  logic [ENGINES-1:0]    fifo_pop,
  output logic                  slice_start,
  output logic                  busy
);

  localparam int NEAR_ENGINES = 2;
  localparam logic [5:0] FIFO_DEPTH = 6'd32;

  typedef enum logic [2:0] {
    HEAD,
    SKIP,
    DESC,
    DATA,
    FLUSH
  } parse_state_t;

  // input queue
  logic        accept;
  logic [3:0]  in_count;
  logic        in_packet;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic [2:0]  head_user;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [3:0]  skid_count;
  logic        skid_last;
  logic [2:0]  skid_user;
  logic        head_pop;
  logic        head_free;
  logic        head_from_skid;
  logic        head_from_input;
  logic        skid_load;
  logic        skid_valid_next;

  // parser state
  parse_state_t state;
  logic [1:0]   comp;
  logic [2:0]   pos;
  logic [3:0]   avail;
  logic [15:0]  remaining;
  logic         rem_small;
  logic         rem_zero;
  logic [15:0]  y_size;
  logic         y_small;
  logic         y_zero;
  logic [15:0]  cb_size;
  logic         cb_small;
  logic         cb_zero;
  logic [1:0]   mb_log2;
  logic         interlaced;
  logic [9:0]   scale;
  logic [63:0]  acc;
  logic [3:0]   acc_count;
  logic [ENGINES-1:0] target;

  // header fields of the head beat
  logic [7:0]  header_byte [6];
  logic [4:0]  header_size;
  logic [4:0]  header_size_used;
  logic [15:0] header_y_size;
  logic [15:0] header_cb_size;
  logic [7:0]  quant_index;
  logic [7:0]  quant_limited;
  logic [9:0]  scale_calc;

  // per-cycle parse decisions
  logic        sized;
  logic        fits;
  logic [3:0]  take;
  logic        take_all;
  logic        ends;
  logic        at_end;
  logic        empty;
  logic        full_if_avail;
  logic        full_if_rest;
  logic        emit_full;
  logic        emit_last;
  logic [4:0]  acc_sum;
  logic [15:0] rem_after;
  logic        rem_small_after;
  logic        consume;
  logic        write;
  logic        credit_ok;
  logic        step;
  logic        comp_done;
  logic        packet_done;

  // byte path
  logic [2:0]  rotate;
  logic [2:0]  lane [8];
  logic [63:0] rotated;
  logic [63:0] window;
  logic [63:0] word_data;
  logic [4:0]  word_tag;

  // engine side
  logic [ENGINES-1:0] out_valid;
  logic [63:0]        out_data;
  logic [4:0]         out_tag;
  logic [5:0]         credit [ENGINES];
  logic [ENGINES-1:0] credit_free;
  logic [ENGINES-1:0] credit_return;
  logic [ENGINES-1:0] far_busy;

  assign accept = s_axis_tvalid && s_axis_tready;

  // bytes on the beat
  always_comb begin
    in_count = 4'd8;
    if (s_axis_tlast) begin
      casez (s_axis_tkeep)
        8'b???????0: in_count = 4'd0;
        8'b??????01: in_count = 4'd1;
        8'b?????011: in_count = 4'd2;
        8'b????0111: in_count = 4'd3;
        8'b???01111: in_count = 4'd4;
        8'b??011111: in_count = 4'd5;
        8'b?0111111: in_count = 4'd6;
        8'b01111111: in_count = 4'd7;
        default:     in_count = 4'd8;
      endcase
    end
  end

  // first beat of each packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      slice_start <= 1'b0;
    end else begin
      slice_start <= accept && !in_packet;
      if (accept) begin
        in_packet <= !s_axis_tlast;
      end
    end
  end

  // head and skid entries
  assign head_free = !head_valid || head_pop;
  assign head_from_skid = head_free && skid_valid;
  assign head_from_input = head_free && !skid_valid && accept;
  assign skid_load = accept && !head_from_input;
  assign skid_valid_next = skid_load || (skid_valid && !head_from_skid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_last <= 1'b0;
      head_user <= 3'd0;
      skid_valid <= 1'b0;
      skid_count <= 4'd0;
      skid_last <= 1'b0;
      skid_user <= 3'd0;
      s_axis_tready <= 1'b0;
    end else begin
      head_valid <= (head_valid && !head_pop) || head_from_skid || head_from_input;
      if (head_from_skid) begin
        head_last <= skid_last;
        head_user <= skid_user;
      end else if (head_from_input) begin
        head_last <= s_axis_tlast;
        head_user <= s_axis_tuser;
      end
      skid_valid <= skid_valid_next;
      if (skid_load) begin
        skid_count <= in_count;
        skid_last <= s_axis_tlast;
        skid_user <= s_axis_tuser;
      end
      s_axis_tready <= init_done && !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_skid) begin
      head_data <= skid_data;
    end else if (head_from_input) begin
      head_data <= s_axis_tdata;
    end
    if (skid_load) begin
      skid_data <= s_axis_tdata;
    end
  end

  // header fields, zero beyond the end of a short packet
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      header_byte[j] = (4'(j) < avail) ? head_data[8*j +: 8] : 8'd0;
    end
  end

  assign header_size = header_byte[0][7:3];
  assign header_size_used = (header_size < 5'd6) ? 5'd6 : header_size;
  assign header_y_size = {header_byte[2], header_byte[3]};
  assign header_cb_size = {header_byte[4], header_byte[5]};
  assign quant_index = header_byte[1];

  always_comb begin
    quant_limited = quant_index;
    if (quant_index == 8'd0) begin
      quant_limited = 8'd1;
    end else if (quant_index > 8'd224) begin
      quant_limited = 8'd224;
    end
    scale_calc = {2'b00, quant_limited};
    if (quant_limited > 8'd128) begin
      scale_calc = {quant_limited - 8'd96, 2'b00};
    end
  end

  // Take what the current segment still wants from the head beat. The
  // segment ends here when its remaining size fits, or at the packet's end.
  assign sized = (state == SKIP) || (comp != 2'd2);
  assign fits = sized && rem_small && (remaining[3:0] <= avail);
  assign take = fits ? remaining[3:0] : avail;
  assign take_all = !fits || (remaining[3:0] == avail);
  assign ends = head_last || fits;
  assign at_end = head_last && (avail == 4'd0);
  assign empty = at_end || ((comp != 2'd2) && rem_zero);

  // A full word leaves only once a ninth byte is at hand, so that a word of
  // exactly eight bytes can still be tagged as the last one.
  assign full_if_avail = ({1'b0, acc_count} + {1'b0, avail}) > 5'd8;
  assign full_if_rest = ({1'b0, acc_count} + {1'b0, remaining[3:0]}) > 5'd8;
  assign emit_full = fits ? full_if_rest : full_if_avail;
  assign emit_last = ends && !emit_full;
  assign acc_sum = {1'b0, acc_count} + {1'b0, take};

  // size left after taking the whole beat
  assign rem_after = remaining - 16'(avail);
  assign rem_small_after = (remaining[15:5] == 11'd0) && (remaining[4:0] <= 5'(avail) + 5'd8);

  assign credit_ok = |(credit_free & target);

  always_comb begin
    write = 1'b0;
    case (state)
      DESC:    write = head_valid;
      DATA:    write = head_valid && (emit_full || ends);
      FLUSH:   write = 1'b1;
      default: write = 1'b0;
    endcase
  end

  always_comb begin
    case (state)
      DESC:    step = head_valid && credit_ok;
      DATA:    step = head_valid && (credit_ok || !write);
      FLUSH:   step = credit_ok;
      default: step = head_valid;
    endcase
  end

  always_comb begin
    comp_done = 1'b0;
    case (state)
      DESC:    comp_done = step && empty;
      DATA:    comp_done = step && emit_last;
      FLUSH:   comp_done = step;
      default: comp_done = 1'b0;
    endcase
  end

  assign packet_done = comp_done && (comp == 2'd2);
  assign consume = step && ((state == SKIP) || (state == DATA));
  assign head_pop = packet_done || (consume && !head_last && take_all);

  // parser
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEAD;
      comp <= 2'd0;
      pos <= 3'd0;
      avail <= 4'd0;
      remaining <= 16'd0;
      rem_small <= 1'b0;
      rem_zero <= 1'b0;
      acc_count <= 4'd0;
      target <= ENGINES'(1);
    end else begin
      if (head_pop) begin
        pos <= 3'd0;
      end else if (consume) begin
        pos <= pos + take[2:0];
      end

      if (head_from_skid) begin
        avail <= skid_count;
      end else if (head_from_input) begin
        avail <= in_count;
      end else if (consume) begin
        avail <= avail - take;
      end

      if (step) begin
        case (state)
          HEAD: begin
            remaining <= 16'(header_size_used);
            rem_small <= header_size_used <= 5'd8;
            rem_zero <= 1'b0;
            state <= SKIP;
          end
          SKIP: begin
            remaining <= rem_after;
            rem_small <= rem_small_after;
            if (ends) begin
              remaining <= y_size;
              rem_small <= y_small;
              rem_zero <= y_zero;
              comp <= 2'd0;
              state <= DESC;
            end
          end
          DESC: begin
            if (!empty) begin
              state <= DATA;
            end
          end
          DATA: begin
            remaining <= rem_after;
            rem_small <= rem_small_after;
            if (emit_full) begin
              acc_count <= 4'(acc_sum - 5'd8);
            end else if (emit_last) begin
              acc_count <= 4'd0;
            end else begin
              acc_count <= acc_sum[3:0];
            end
            if (ends && emit_full) begin
              state <= FLUSH;
            end
          end
          // FLUSH
          default: begin
            acc_count <= 4'd0;
          end
        endcase
      end

      // next component, or the next packet after Cr
      if (comp_done) begin
        target <= {target[ENGINES-2:0], target[ENGINES-1]};
        remaining <= cb_size;
        rem_small <= cb_small;
        rem_zero <= cb_zero;
        comp <= comp + 2'd1;
        state <= DESC;
        if (packet_done) begin
          comp <= 2'd0;
          state <= HEAD;
        end
      end
    end
  end

  // slice fields, held for the whole packet
  always_ff @(posedge clk) begin
    if ((state == HEAD) && head_valid) begin
      y_size <= header_y_size;
      y_small <= header_y_size <= 16'd8;
      y_zero <= header_y_size == 16'd0;
      cb_size <= header_cb_size;
      cb_small <= header_cb_size <= 16'd8;
      cb_zero <= header_cb_size == 16'd0;
      mb_log2 <= head_user[1:0];
      interlaced <= head_user[2];
      scale <= scale_calc;
    end
  end

  // Rotate the head beat so that the byte at pos lands right after the
  // accumulated bytes. Lanes outside the take land on positions beyond the
  // valid count, which the engine ignores.
  assign rotate = acc_count[2:0] - pos;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane[k] = 3'(k) - rotate;
      rotated[63-8*k -: 8] = head_data[8*lane[k] +: 8];
    end
    for (int k = 0; k < 8; k++) begin
      if (4'(k) < acc_count) begin
        window[63-8*k -: 8] = acc[63-8*k -: 8];
      end else begin
        window[63-8*k -: 8] = rotated[63-8*k -: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && (state == DATA)) begin
      acc <= emit_full ? rotated : window;
    end
  end

  // word towards the engine
  always_comb begin
    word_data = window;
    word_tag = {2'b00, 3'd7};
    case (state)
      DESC: begin
        word_data = {47'd0, comp == 2'd2, empty, scale, interlaced, mb_log2, comp};
        word_tag = 5'b10000;
      end
      FLUSH: begin
        word_data = acc;
        word_tag = {2'b01, 3'(acc_count - 4'd1)};
      end
      default: begin
        if (emit_last) begin
          word_tag = {2'b01, 3'(acc_sum - 5'd1)};
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= (write && step) ? target : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      out_data <= word_data;
      out_tag <= word_tag;
    end
  end

  // near engines take the output register, far engines one stage more
  for (genvar e = 0; e < ENGINES; e++) begin : gen_port
    if (e < NEAR_ENGINES) begin : gen_near
      assign fifo_valid[e] = out_valid[e];
      assign fifo_data[64*e +: 64] = out_data;
      assign fifo_tag[5*e +: 5] = out_tag;
      assign credit_return[e] = fifo_pop[e];
      assign far_busy[e] = 1'b0;
    end else begin : gen_far
      logic        far_valid;
      logic [63:0] far_data;
      logic [4:0]  far_tag;
      logic        pop_stage;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          far_valid <= 1'b0;
          pop_stage <= 1'b0;
        end else begin
          far_valid <= out_valid[e];
          pop_stage <= fifo_pop[e];
        end
      end

      always_ff @(posedge clk) begin
        if (out_valid[e]) begin
          far_data <= out_data;
          far_tag <= out_tag;
        end
      end

      assign fifo_valid[e] = far_valid;
      assign fifo_data[64*e +: 64] = far_data;
      assign fifo_tag[5*e +: 5] = far_tag;
      assign credit_return[e] = pop_stage;
      assign far_busy[e] = far_valid;
    end

    // credits, one per free FIFO entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[e] <= FIFO_DEPTH;
      end else begin
        credit[e] <= credit[e] - 6'(write && step && target[e]) + 6'(credit_return[e]);
      end
    end

    assign credit_free[e] = credit[e] != 6'd0;
  end

  assign busy = head_valid || skid_valid || (state != HEAD) || (|out_valid) || (|far_busy);

endmodule
