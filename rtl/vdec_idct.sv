// Two-lane 2D inverse DCT. The column pass writes each block pair into one
// of four 64-word buffers of the transpose macro, one word per position with
// both lanes side by side. The row pass reads a complete buffer row by row,
// each row only once the output queue has room for it, and a pair credit
// goes back to the reader when a buffer has been read out.
module vdec_idct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        coef_valid,
  input  logic [15:0] coef0,
  input  logic [15:0] coef1,
  input  logic        coef_slice_last,
  output logic        pair_credit,
  output logic [19:0] pix_data,
  output logic        pix_valid,
  output logic        pix_last,
  input  logic        pix_ready,
  output logic        busy,
  output logic        unit_enable
);

  logic        column_clk;
  logic        column_enable;
  logic        column_busy;
  logic        column_valid;
  logic [2:0]  column_index;
  logic [15:0] column_lane0;
  logic [15:0] column_lane1;
  logic [5:0]  in_count;
  logic [1:0]  in_buffer;
  logic [5:0]  write_count;
  logic [1:0]  write_buffer;
  logic        column_done;
  logic [3:0]  buffer_last;

  logic        row_clk;
  logic        row_enable;
  logic [2:0]  ready_buffers;
  logic [1:0]  read_buffer;
  logic [2:0]  read_row;
  logic [2:0]  read_word;
  logic        row_start;
  logic        read_issue;
  logic        buffer_read;
  logic        read_csb;
  logic [7:0]  read_address;
  logic        read_returned;
  logic [31:0] read_data;
  logic        row_busy;
  logic        row_valid;
  logic [2:0]  row_index;
  logic [9:0]  row_lane0;
  logic [9:0]  row_lane1;
  logic        room;
  logic        output_busy;

  // column pass
  // The gates stay open during reset, so that the flops behind them also
  // see the reset when it is held from power-up.
  assign column_enable = coef_valid || column_busy || column_done || !rst_n;

  vdec_clock_gate u_column_gate (
    .clk       (clk),
    .enable    (column_enable),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  vdec_idct_pass #(
    .ROW       (0),
    .OUT_WIDTH (16)
  ) u_column (
    .clk       (column_clk),
    .rst_n     (rst_n),
    .in_valid  (coef_valid),
    .in_lane0  (coef0),
    .in_lane1  (coef1),
    .out_valid (column_valid),
    .out_index (column_index),
    .out_lane0 (column_lane0),
    .out_lane1 (column_lane1),
    .busy      (column_busy)
  );

  // slice-last flag of each buffer, taken from the first word of its pair
  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= '0;
      in_buffer <= '0;
    end else if (coef_valid) begin
      in_count <= in_count + 1'b1;
      if (in_count == 6'd63) begin
        in_buffer <= in_buffer + 1'b1;
      end
    end
  end

  always_ff @(posedge column_clk) begin
    if (coef_valid && in_count == 6'd0) begin
      buffer_last[in_buffer] <= coef_slice_last;
    end
  end

  // transpose writes at (buffer, y, u)
  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      write_buffer <= '0;
      column_done <= 1'b0;
    end else begin
      column_done <= column_valid && write_count == 6'd63;
      if (column_valid) begin
        write_count <= write_count + 1'b1;
        if (write_count == 6'd63) begin
          write_buffer <= write_buffer + 1'b1;
        end
      end
    end
  end

  vdec_sram_256x32 u_transpose (
    .clk0   (column_clk),
    .csb0   (!column_valid),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  ({write_buffer, column_index, write_count[5:3]}),
    .din0   ({column_lane1, column_lane0}),
    .dout0  (),
    .clk1   (row_clk),
    .csb1   (read_csb),
    .addr1  (read_address),
    .dout1  (read_data)
  );

  // row pass
  assign row_enable = column_done || ready_buffers != '0 || !read_csb || read_returned
                   || row_busy || output_busy || pair_credit || !rst_n;

  vdec_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_enable),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  // a row is started only with a complete buffer and room for all its samples
  assign row_start = read_word == 3'd0 && ready_buffers != '0 && room;
  assign read_issue = row_start || read_word != 3'd0;
  assign buffer_read = read_issue && read_word == 3'd7 && read_row == 3'd7;

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_buffers <= '0;
      read_buffer <= '0;
      read_row <= '0;
      read_word <= '0;
      read_csb <= 1'b1;
      read_returned <= 1'b0;
      pair_credit <= 1'b0;
    end else begin
      if (column_done && !buffer_read) begin
        ready_buffers <= ready_buffers + 1'b1;
      end else if (buffer_read && !column_done) begin
        ready_buffers <= ready_buffers - 1'b1;
      end
      if (read_issue) begin
        read_word <= read_word + 1'b1;
        if (read_word == 3'd7) begin
          read_row <= read_row + 1'b1;
          if (read_row == 3'd7) begin
            read_buffer <= read_buffer + 1'b1;
          end
        end
      end
      read_csb <= !read_issue;
      read_returned <= !read_csb;
      pair_credit <= buffer_read;
    end
  end

  always_ff @(posedge row_clk) begin
    if (read_issue) begin
      read_address <= {read_buffer, read_row, read_word};
    end
  end

  // the row pass collects straight from dout1 on the edge after the read
  vdec_idct_pass #(
    .ROW       (1),
    .OUT_WIDTH (10)
  ) u_row (
    .clk       (row_clk),
    .rst_n     (rst_n),
    .in_valid  (read_returned),
    .in_lane0  (read_data[15:0]),
    .in_lane1  (read_data[31:16]),
    .out_valid (row_valid),
    .out_index (row_index),
    .out_lane0 (row_lane0),
    .out_lane1 (row_lane1),
    .busy      (row_busy)
  );

  vdec_idct_output u_output (
    .clk          (row_clk),
    .rst_n        (rst_n),
    .reserve      (row_start),
    .reserve_last (buffer_last[read_buffer] && read_row == 3'd7),
    .room         (room),
    .write_valid  (row_valid),
    .write_index  (row_index),
    .write_data   ({row_lane1, row_lane0}),
    .pix_data     (pix_data),
    .pix_valid    (pix_valid),
    .pix_last     (pix_last),
    .pix_ready    (pix_ready),
    .busy         (output_busy)
  );

  assign busy = column_busy || in_count != '0 || row_enable;
  assign unit_enable = column_enable || row_enable;

endmodule
