// Buffer reader control. The engines are served in strict rotation. A taken
// component is read out pair by pair, one word per cycle in column order
// through the inverse scan, and a pair is started only with a transpose
// credit in hand so that nothing behind the capture registers has to stall.
module vdec_reader #(
  parameter int ENGINES = 4,
  parameter int TRANSPOSE_BUFFERS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [ENGINES-1:0]         comp_valid,
  input  logic [ENGINES*16-1:0]      comp_desc,
  output logic [ENGINES-1:0]         comp_take,
  input  logic                       pair_credit,
  output logic                       take_request,
  output logic                       active,
  output logic                       issue,
  output logic [$clog2(ENGINES)-1:0] issue_engine,
  output logic [9:0]                 issue_address,
  output logic [5:0]                 issue_raster,
  output logic                       issue_chroma,
  output logic [9:0]                 issue_scale,
  output logic                       issue_component_last,
  output logic                       issue_slice_last
);

  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int CREDIT_BITS = $clog2(TRANSPOSE_BUFFERS + 1);

  logic [ENGINE_BITS-1:0] engine_pointer;
  logic [15:0]            descriptor;
  logic [1:0]             component;
  logic [1:0]             log2_macroblocks;
  logic                   interlaced;
  logic                   slice_last;
  logic [3:0]             last_pair;
  logic [3:0]             pair;
  logic [5:0]             word;
  logic [CREDIT_BITS-1:0] credits;
  logic                   pair_start;
  logic                   pair_end;
  logic                   final_pair;
  logic [5:0]             scan_index;

  // component hand-over
  assign descriptor = comp_desc[engine_pointer * 16 +: 16];
  assign take_request = comp_valid[engine_pointer] && !active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_pointer <= '0;
      comp_take <= '0;
    end else begin
      comp_take <= '0;
      if (take_request) begin
        comp_take[engine_pointer] <= 1'b1;
        if (engine_pointer == ENGINE_BITS'(ENGINES - 1)) begin
          engine_pointer <= '0;
        end else begin
          engine_pointer <= engine_pointer + 1'b1;
        end
      end
    end
  end

  // descriptor fields, held for the whole component
  always_ff @(posedge clk) begin
    if (take_request) begin
      issue_engine <= engine_pointer;
      component <= descriptor[1:0];
      log2_macroblocks <= descriptor[3:2];
      interlaced <= descriptor[4];
      issue_scale <= descriptor[14:5];
      slice_last <= descriptor[15];
    end
  end

  // a luma component has twice as many pairs as a chroma one
  always_comb begin
    case ({component == 2'd0, log2_macroblocks})
      3'b000: last_pair = 4'd0;
      3'b001: last_pair = 4'd1;
      3'b010: last_pair = 4'd3;
      3'b011: last_pair = 4'd7;
      3'b100: last_pair = 4'd1;
      3'b101: last_pair = 4'd3;
      3'b110: last_pair = 4'd7;
      default: last_pair = 4'd15;
    endcase
  end

  // word sequencing
  assign pair_start = word == 6'd0;
  assign pair_end = word == 6'd63;
  assign final_pair = pair == last_pair;
  assign issue = active && (!pair_start || credits != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pair <= '0;
      word <= '0;
    end else if (take_request) begin
      active <= 1'b1;
      pair <= '0;
      word <= '0;
    end else if (issue) begin
      word <= word + 1'b1;
      if (pair_end) begin
        pair <= pair + 1'b1;
        if (final_pair) begin
          active <= 1'b0;
        end
      end
    end
  end

  // transpose buffer credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(TRANSPOSE_BUFFERS);
    end else if (issue && pair_start && !pair_credit) begin
      credits <= credits - 1'b1;
    end else if (pair_credit && !(issue && pair_start)) begin
      credits <= credits + 1'b1;
    end
  end

  // word k of a pair is raster position (k mod 8) * 8 + k / 8
  assign issue_raster = {word[2:0], word[5:3]};
  assign issue_chroma = component != 2'd0;
  assign issue_component_last = pair_end && final_pair;
  assign issue_slice_last = slice_last && final_pair;

  vdec_inverse_scan u_inverse_scan (
    .interlaced (interlaced),
    .raster     (issue_raster),
    .scan_index (scan_index)
  );

  assign issue_address = {pair, scan_index};

endmodule
