// IDCT pass as frozen, kept as the reference for vdec_idct_pass. Eight
// inputs of a column (or row) are collected and turned into eight outputs
// over eight phases, with four multipliers per lane that take their basis
// entries and operands through a selection by phase. vdec_idct_pass has the
// same ports and cycle behaviour and loads the multiplier inputs a cycle ahead.
module vdec_idct_pass_ref #(
  parameter int ROW = 0,
  parameter int OUT_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [15:0]          in_lane0,
  input  logic [15:0]          in_lane1,
  output logic                 out_valid,
  output logic [2:0]           out_index,
  output logic [OUT_WIDTH-1:0] out_lane0,
  output logic [OUT_WIDTH-1:0] out_lane1,
  output logic                 busy
);

  // the row pass folds its +512 offset into the rounding constant
  localparam logic signed [31:0] ROUND = ROW != 0 ? 32'sd33587200 : 32'sd4096;
  localparam int SHIFT = ROW != 0 ? 16 : 13;

  logic [2:0]         in_count;
  logic               start;
  logic               phase_active;
  logic [2:0]         phase;
  logic signed [12:0] constant [4];
  logic               product_valid;
  logic [2:0]         product_phase;
  logic               sum_valid;
  logic [1:0]         sum_index;
  logic               low_pending;

  // input collection
  assign start = in_valid && in_count == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= '0;
    end else if (in_valid) begin
      in_count <= in_count + 1'b1;
    end
  end

  // phase sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_active <= 1'b0;
      phase <= '0;
    end else if (start) begin
      phase_active <= 1'b1;
      phase <= '0;
    end else if (phase_active) begin
      phase <= phase + 1'b1;
      if (phase == 3'd7) begin
        phase_active <= 1'b0;
      end
    end
  end

  // basis entries A[2j][n] in even phases and A[2j+1][n] in odd phases, n = phase / 2
  always_comb begin
    case (phase)
      3'd0: constant = '{13'sd2896, 13'sd3784, 13'sd2896, 13'sd1567};
      3'd1: constant = '{13'sd4017, 13'sd3406, 13'sd2276, 13'sd799};
      3'd2: constant = '{13'sd2896, 13'sd1567, -13'sd2896, -13'sd3784};
      3'd3: constant = '{13'sd3406, -13'sd799, -13'sd4017, -13'sd2276};
      3'd4: constant = '{13'sd2896, -13'sd1567, -13'sd2896, 13'sd3784};
      3'd5: constant = '{13'sd2276, -13'sd4017, 13'sd799, 13'sd3406};
      3'd6: constant = '{13'sd2896, -13'sd3784, 13'sd2896, -13'sd1567};
      default: constant = '{13'sd799, -13'sd2276, 13'sd3406, -13'sd4017};
    endcase
  end

  // pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      low_pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= phase_active;
      sum_valid <= product_valid && product_phase[0];
      low_pending <= sum_valid;
      out_valid <= sum_valid || low_pending;
    end
  end

  always_ff @(posedge clk) begin
    product_phase <= phase;
    sum_index <= product_phase[2:1];
    if (sum_valid) begin
      out_index <= {1'b0, sum_index};
    end else begin
      out_index <= ~out_index;
    end
  end

  assign busy = phase_active || product_valid || sum_valid || low_pending || out_valid;

  // datapath per lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [15:0]    in_word;
    logic signed [15:0]    collect [7];
    logic [7:0][15:0]      working;
    logic signed [27:0]    product [4];
    logic signed [31:0]    product_sum;
    logic signed [31:0]    even_sum;
    logic signed [31:0]    odd_sum;
    logic signed [31:0]    high;
    logic signed [31:0]    low;
    logic [OUT_WIDTH-1:0]  high_limited;
    logic [OUT_WIDTH-1:0]  low_limited;
    logic [OUT_WIDTH-1:0]  low_hold;
    logic [OUT_WIDTH-1:0]  out_word;

    assign in_word = lane == 0 ? in_lane0 : in_lane1;

    always_ff @(posedge clk) begin
      for (int v = 0; v < 7; v++) begin
        if (in_valid && in_count == 3'(v)) begin
          collect[v] <= in_word;
        end
      end
      if (start) begin
        for (int v = 0; v < 7; v++) begin
          working[v] <= collect[v];
        end
        working[7] <= in_word;
      end
    end

    // products
    for (genvar j = 0; j < 4; j++) begin : g_multiply
      logic signed [15:0] operand;
      logic signed [27:0] result;

      assign operand = phase[0] ? working[2 * j + 1] : working[2 * j];

      vdec_idct_multiply u_multiply (
        .sample  (operand),
        .weight  (constant[j]),
        .product (result)
      );

      always_ff @(posedge clk) begin
        product[j] <= result;
      end
    end

    // the even sum carries the rounding constant
    assign product_sum = 32'(product[0]) + 32'(product[1]) + 32'(product[2]) + 32'(product[3])
                       + (product_phase[0] ? 32'sd0 : ROUND);

    always_ff @(posedge clk) begin
      if (product_valid && !product_phase[0]) begin
        even_sum <= product_sum;
      end
      if (product_valid && product_phase[0]) begin
        odd_sum <= product_sum;
      end
    end

    // outputs n and 7-n
    assign high = (even_sum + odd_sum) >>> SHIFT;
    assign low = (even_sum - odd_sum) >>> SHIFT;

    if (ROW != 0) begin : g_clip
      assign high_limited = high < 0 ? '0 : (high > 1023 ? OUT_WIDTH'(1023) : high[OUT_WIDTH-1:0]);
      assign low_limited = low < 0 ? '0 : (low > 1023 ? OUT_WIDTH'(1023) : low[OUT_WIDTH-1:0]);
    end else begin : g_saturate
      assign high_limited = high < -32768 ? 16'h8000 : (high > 32767 ? 16'h7fff : high[15:0]);
      assign low_limited = low < -32768 ? 16'h8000 : (low > 32767 ? 16'h7fff : low[15:0]);
    end

    always_ff @(posedge clk) begin
      if (sum_valid) begin
        out_word <= high_limited;
        low_hold <= low_limited;
      end else begin
        out_word <= low_hold;
      end
    end

    if (lane == 0) begin : g_out0
      assign out_lane0 = out_word;
    end else begin : g_out1
      assign out_lane1 = out_word;
    end
  end

endmodule
