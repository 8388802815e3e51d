// One coefficient times the weighted scale, saturated to 16 bits. We keep
// only the low 18 bits of the product. When the operand lengths add up to
// more than 17 bits the product is at least 2**16 in magnitude and
// saturates by the sign alone, otherwise the low 18 bits are exact.
module vdec_dequant_lane (
  input  logic        clk,
  input  logic [15:0] coefficient,
  input  logic [16:0] weight_scale,
  input  logic [4:0]  scale_length,
  output logic [15:0] result
);

  logic [14:0]        magnitude;
  logic [4:0]         coefficient_length;
  logic signed [17:0] product_low;
  logic [11:0]        product_middle;
  logic [5:0]         product_high;
  logic               saturate;
  logic               negative;
  logic signed [17:0] total;

  // operand length, ones' complement for negative values
  assign magnitude = coefficient[15] ? ~coefficient[14:0] : coefficient[14:0];

  always_comb begin
    coefficient_length = '0;
    for (int i = 0; i < 15; i++) begin
      if (magnitude[i]) begin
        coefficient_length = 5'(i + 1);
      end
    end
  end

  // low product bits on 6-bit slices of the weighted scale
  always_ff @(posedge clk) begin
    product_low <= $signed(coefficient) * $signed({1'b0, weight_scale[5:0]});
    product_middle <= 12'(coefficient * weight_scale[11:6]);
    product_high <= 6'(coefficient * weight_scale[16:12]);
    saturate <= 6'(coefficient_length) + 6'(scale_length) >= 6'd18;
    negative <= coefficient[15];
  end

  // sum and saturate
  assign total = product_low + {product_middle, 6'd0} + {product_high, 12'd0};

  always_ff @(posedge clk) begin
    if (saturate) begin
      result <= negative ? 16'h8000 : 16'h7fff;
    end else if (total > 18'sd32767) begin
      result <= 16'h7fff;
    end else if (total < -18'sd32768) begin
      result <= 16'h8000;
    end else begin
      result <= total[15:0];
    end
  end

endmodule
