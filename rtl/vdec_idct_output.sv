// Output queue of four rows with the pixel port register. The row pass
// reserves a row before it reads the transpose buffer and then fills the row
// in its own order (0, 7, 1, 6, ...), so every entry has its own valid bit
// and the queue drains in raster order.
module vdec_idct_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reserve,
  input  logic        reserve_last,
  output logic        room,
  input  logic        write_valid,
  input  logic [2:0]  write_index,
  input  logic [19:0] write_data,
  output logic [19:0] pix_data,
  output logic        pix_valid,
  output logic        pix_last,
  input  logic        pix_ready,
  output logic        busy
);

  logic [19:0] entries [32];
  logic [31:0] entry_valid;
  logic [3:0]  row_last;
  logic [1:0]  reserve_row;
  logic [1:0]  write_row;
  logic [2:0]  write_count;
  logic [4:0]  read_pointer;
  logic [5:0]  free;
  logic        pop;

  assign room = free >= 6'd8;
  assign pop = entry_valid[read_pointer] && (!pix_valid || pix_ready);
  assign busy = free != 6'd32 || pix_valid;

  // reservation and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_row <= '0;
      write_row <= '0;
      write_count <= '0;
      read_pointer <= '0;
      free <= 6'd32;
      entry_valid <= '0;
    end else begin
      if (reserve) begin
        reserve_row <= reserve_row + 1'b1;
      end
      if (write_valid) begin
        write_count <= write_count + 1'b1;
        if (write_count == 3'd7) begin
          write_row <= write_row + 1'b1;
        end
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      free <= free - (reserve ? 6'd8 : 6'd0) + (pop ? 6'd1 : 6'd0);
      for (int i = 0; i < 32; i++) begin
        if (write_valid && {write_row, write_index} == 5'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && read_pointer == 5'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      row_last[reserve_row] <= reserve_last;
    end
    if (write_valid) begin
      entries[{write_row, write_index}] <= write_data;
    end
  end

  // pixel port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_last <= 1'b0;
    end else if (pop) begin
      pix_valid <= 1'b1;
      pix_last <= row_last[read_pointer[4:3]] && read_pointer[2:0] == 3'd7;
    end else if (pix_ready) begin
      pix_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pix_data <= entries[read_pointer];
    end
  end

endmodule
