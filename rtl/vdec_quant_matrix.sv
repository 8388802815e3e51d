// Luma and chroma quantization matrices held in flops
module vdec_quant_matrix (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [4:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        chroma,
  input  logic [5:0]  raster,
  output logic [7:0]  weight
);

  logic [31:0] words [32];
  logic [31:0] weight_word;

  // word a holds entries 4a to 4a+3, luma in words 0 to 15
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        words[i] <= 32'h0404_0404;
      end
    end else if (write_enable) begin
      words[address] <= write_data;
    end
  end

  assign read_data = words[address];

  assign weight_word = words[{chroma, raster[5:2]}];
  assign weight = weight_word[8 * raster[1:0] +: 8];

endmodule
