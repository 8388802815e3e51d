// Engine input FIFO, 32 words of data and word flags in flops
module vdec_engine_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [65:0] write_word,
  input  logic        pop,
  output logic        head_valid,
  output logic [65:0] head_word
);

  logic [65:0] memory [32];
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;

  // Storage
  // No space check here, the dispatcher writes only against a credit.
  always_ff @(posedge clk) begin
    if (write) begin
      memory[write_pointer[4:0]] <= write_word;
    end
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign head_word  = memory[read_pointer[4:0]];

endmodule
