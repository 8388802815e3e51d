// Radix-4 Booth product of a sample and a basis entry
module vdec_idct_multiply (
  input  logic signed [15:0] sample,
  input  logic signed [12:0] weight,
  output logic signed [27:0] product
);

  // rows carry an inverted sign bit, and this constant restores the sign
  // extension of all seven rows at once
  localparam logic [27:0] SIGN_CORRECTION = 28'haab0000;

  logic [13:0] recoded;
  logic [16:0] rows [7];
  logic [6:0]  negate;
  logic [27:0] total;

  assign recoded = {weight, 1'b0};

  for (genvar k = 0; k < 7; k++) begin : g_row
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic [16:0] magnitude;
    logic [16:0] value;

    if (k == 6) begin : g_top
      assign digit = {recoded[13], recoded[13:12]};
    end else begin : g_inner
      assign digit = recoded[2 * k +: 3];
    end

    assign negate[k] = digit[2] && !(digit[1] && digit[0]);
    assign one = digit[1] ^ digit[0];
    assign two = digit == 3'b011 || digit == 3'b100;
    assign magnitude = one ? {sample[15], sample} : (two ? {sample, 1'b0} : '0);
    assign value = magnitude ^ {17{negate[k]}};
    assign rows[k] = {!value[16], value[15:0]};
  end

  always_comb begin
    total = SIGN_CORRECTION;
    for (int k = 0; k < 7; k++) begin
      total = total + (28'(rows[k]) << (2 * k)) + (28'(negate[k]) << (2 * k));
    end
  end

  assign product = total;

endmodule
