// Coefficient buffer of one engine. Port 0 of both macros only writes: first
// the clear sweep after reset, then reader clears, then engine writes. Port 1
// belongs to the reader.
module vdec_coef_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clr_en,
  input  logic [9:0]  clr_addr,
  input  logic        buf_we,
  input  logic [9:0]  buf_addr,
  input  logic        buf_half,
  input  logic [15:0] buf_data,
  input  logic        rd_csb_a,
  input  logic [8:0]  rd_addr_a,
  input  logic        rd_csb_b,
  input  logic [8:0]  rd_addr_b,
  output logic [31:0] dout_a,
  output logic [31:0] dout_b,
  output logic        init_done
);

  logic [8:0]  sweep_addr;
  logic        write_a;
  logic        write_b;
  logic [8:0]  write_addr;
  logic [3:0]  write_mask;
  logic [31:0] write_data;

  // clear sweep over both macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_addr <= 9'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_addr <= sweep_addr + 9'd1;
      if (sweep_addr == 9'd511) begin
        init_done <= 1'b1;
      end
    end
  end

  // port 0 select
  always_comb begin
    if (!init_done) begin
      write_a = 1'b1;
      write_b = 1'b1;
      write_addr = sweep_addr;
      write_mask = 4'b1111;
      write_data = 32'd0;
    end else if (clr_en) begin
      write_a = !clr_addr[9];
      write_b = clr_addr[9];
      write_addr = clr_addr[8:0];
      write_mask = 4'b1111;
      write_data = 32'd0;
    end else begin
      write_a = buf_we && !buf_addr[9];
      write_b = buf_we && buf_addr[9];
      write_addr = buf_addr[8:0];
      write_mask = buf_half ? 4'b1100 : 4'b0011;
      write_data = {buf_data, buf_data};
    end
  end

  vdec_sram_512x32 u_buffer_a (
    .clk0   (clk),
    .csb0   (!write_a),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (rd_csb_a),
    .addr1  (rd_addr_a),
    .dout1  (dout_a)
  );

  vdec_sram_512x32 u_buffer_b (
    .clk0   (clk),
    .csb0   (!write_b),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (rd_csb_b),
    .addr1  (rd_addr_b),
    .dout1  (dout_b)
  );

endmodule
