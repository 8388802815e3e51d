// Reader and dequantizer. Words are read from the engines' coefficient
// buffers through per-macro address registers, caught by a capture register
// beside each macro on the edge after the read, selected, and multiplied by
// the matrix weight and the slice scale. The pipeline behind the capture
// registers never stalls, so every read is final and each word is cleared as
// soon as the select stage has taken it.
module vdec_dequant #(
  parameter ENGINES = 4,
  parameter TRANSPOSE_BUFFERS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [ENGINES-1:0]    comp_valid,
  input  logic [ENGINES*16-1:0] comp_desc,
  output logic [ENGINES-1:0]    comp_take,
  output logic [ENGINES-1:0]    buf_free,
  output logic [ENGINES-1:0]    clr_en,
  output logic [ENGINES*10-1:0] clr_addr,
  output logic [ENGINES-1:0]    rd_csb_a,
  output logic [ENGINES*9-1:0]  rd_addr_a,
  output logic [ENGINES-1:0]    rd_csb_b,
  output logic [ENGINES*9-1:0]  rd_addr_b,
  input  logic [ENGINES*32-1:0] dout_a,
  input  logic [ENGINES*32-1:0] dout_b,
  input  logic                  qm_we,
  input  logic [4:0]            qm_addr,
  input  logic [31:0]           qm_wdata,
  output logic [31:0]           qm_rdata,
  output logic                  coef_valid,
  output logic [15:0]           coef0,
  output logic [15:0]           coef1,
  output logic                  coef_slice_last,
  input  logic                  pair_credit,
  output logic                  busy,
  output logic                  unit_enable
);

  localparam int MACROS = 2 * ENGINES;
  localparam int ENGINE_BITS = $clog2(ENGINES);
  localparam int SELECT_BITS = ENGINE_BITS + 1;

  logic                   gated_clk;
  logic                   clock_enable;
  logic                   take_request;
  logic                   active;
  logic                   issue;
  logic [ENGINE_BITS-1:0] issue_engine;
  logic [9:0]             issue_address;
  logic [5:0]             issue_raster;
  logic                   issue_chroma;
  logic [9:0]             issue_scale;
  logic                   issue_component_last;
  logic                   issue_slice_last;
  logic [7:0]             weight;

  // unit clock gate
  vdec_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  vdec_reader #(
    .ENGINES           (ENGINES),
    .TRANSPOSE_BUFFERS (TRANSPOSE_BUFFERS)
  ) u_reader (
    .clk                  (gated_clk),
    .rst_n                (rst_n),
    .comp_valid           (comp_valid),
    .comp_desc            (comp_desc),
    .comp_take            (comp_take),
    .pair_credit          (pair_credit),
    .take_request         (take_request),
    .active               (active),
    .issue                (issue),
    .issue_engine         (issue_engine),
    .issue_address        (issue_address),
    .issue_raster         (issue_raster),
    .issue_chroma         (issue_chroma),
    .issue_scale          (issue_scale),
    .issue_component_last (issue_component_last),
    .issue_slice_last     (issue_slice_last)
  );

  // matrix weight is looked up in the read cycle, so a write applies from
  // the next word read
  vdec_quant_matrix u_quant_matrix (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .write_enable (qm_we),
    .address      (qm_addr),
    .write_data   (qm_wdata),
    .read_data    (qm_rdata),
    .chroma       (issue_chroma),
    .raster       (issue_raster),
    .weight       (weight)
  );

  // read address copies, one per macro
  for (genvar e = 0; e < ENGINES; e++) begin : g_read_address
    logic read_a;
    logic read_b;

    assign read_a = issue && issue_engine == ENGINE_BITS'(e) && !issue_address[9];
    assign read_b = issue && issue_engine == ENGINE_BITS'(e) && issue_address[9];

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_csb_a[e] <= 1'b1;
        rd_csb_b[e] <= 1'b1;
      end else begin
        rd_csb_a[e] <= !read_a;
        rd_csb_b[e] <= !read_b;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (read_a) begin
        rd_addr_a[e * 9 +: 9] <= issue_address[8:0];
      end
      if (read_b) begin
        rd_addr_b[e * 9 +: 9] <= issue_address[8:0];
      end
    end
  end

  // address at the macros (stage 1)
  logic                   s1_valid;
  logic [ENGINE_BITS-1:0] s1_engine;
  logic [9:0]             s1_address;
  logic                   s1_component_last;
  logic                   s1_slice_last;
  logic [7:0]             s1_weight;
  logic [9:0]             s1_scale;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    s1_engine <= issue_engine;
    s1_address <= issue_address;
    s1_component_last <= issue_component_last;
    s1_slice_last <= issue_slice_last;
    s1_weight <= weight;
    s1_scale <= issue_scale;
  end

  // macro read and weight times scale (stage 2)
  logic                   s2_valid;
  logic [MACROS-1:0]      s2_capture;
  logic [ENGINE_BITS-1:0] s2_engine;
  logic [9:0]             s2_address;
  logic                   s2_component_last;
  logic                   s2_slice_last;
  logic [12:0]            s2_scale_low;
  logic [12:0]            s2_scale_high;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_capture <= '0;
    end else begin
      s2_valid <= s1_valid;
      for (int m = 0; m < MACROS; m++) begin
        s2_capture[m] <= s1_valid && {s1_engine, s1_address[9]} == SELECT_BITS'(m);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    s2_engine <= s1_engine;
    s2_address <= s1_address;
    s2_component_last <= s1_component_last;
    s2_slice_last <= s1_slice_last;
    s2_scale_low <= s1_weight * s1_scale[4:0];
    s2_scale_high <= s1_weight * s1_scale[9:5];
  end

  // capture registers beside the macros (stage 3)
  logic [MACROS-1:0][31:0] capture;
  logic                   s3_valid;
  logic [MACROS-1:0]      s3_select;
  logic [ENGINE_BITS-1:0] s3_engine;
  logic [9:0]             s3_address;
  logic                   s3_component_last;
  logic                   s3_slice_last;
  logic [16:0]            s3_weight_scale;

  for (genvar m = 0; m < MACROS; m++) begin : g_capture
    always_ff @(posedge gated_clk) begin
      if (s2_capture[m]) begin
        if (m % 2 == 0) begin
          capture[m] <= dout_a[(m / 2) * 32 +: 32];
        end else begin
          capture[m] <= dout_b[(m / 2) * 32 +: 32];
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s3_select <= s2_capture;
    s3_engine <= s2_engine;
    s3_address <= s2_address;
    s3_component_last <= s2_component_last;
    s3_slice_last <= s2_slice_last;
    s3_weight_scale <= 17'(s2_scale_low + {s2_scale_high, 5'd0});
  end

  // select, then clear the word (stage 4)
  logic                   s4_valid;
  logic [31:0]            s4_word;
  logic [ENGINE_BITS-1:0] s4_engine;
  logic                   s4_component_last;
  logic                   s4_slice_last;
  logic [16:0]            s4_weight_scale;
  logic [4:0]             s4_scale_length;
  logic [31:0]            selected;
  logic [4:0]             scale_length;

  // bit length of the weighted scale
  always_comb begin
    scale_length = '0;
    for (int i = 0; i < 17; i++) begin
      if (s3_weight_scale[i]) begin
        scale_length = 5'(i + 1);
      end
    end
  end

  always_comb begin
    selected = '0;
    for (int m = 0; m < MACROS; m++) begin
      selected = selected | (capture[m] & {32{s3_select[m]}});
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s4_word <= selected;
    s4_engine <= s3_engine;
    s4_component_last <= s3_component_last;
    s4_slice_last <= s3_slice_last;
    s4_weight_scale <= s3_weight_scale;
    s4_scale_length <= scale_length;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_clear
    logic clear;
    logic free;

    assign clear = s3_valid && s3_engine == ENGINE_BITS'(e);
    assign free = s4_valid && s4_component_last && s4_engine == ENGINE_BITS'(e);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        clr_en[e] <= 1'b0;
        buf_free[e] <= 1'b0;
      end else begin
        clr_en[e] <= clear;
        buf_free[e] <= free;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (clear) begin
        clr_addr[e * 10 +: 10] <= s3_address;
      end
    end
  end

  // multiply and saturate (stages 5 and 6)
  logic s5_valid;
  logic s5_slice_last;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      coef_valid <= s5_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s5_slice_last <= s4_slice_last;
    coef_slice_last <= s5_slice_last;
  end

  vdec_dequant_lane u_lane0 (
    .clk          (gated_clk),
    .coefficient  (s4_word[15:0]),
    .weight_scale (s4_weight_scale),
    .scale_length (s4_scale_length),
    .result       (coef0)
  );

  vdec_dequant_lane u_lane1 (
    .clk          (gated_clk),
    .coefficient  (s4_word[31:16]),
    .weight_scale (s4_weight_scale),
    .scale_length (s4_scale_length),
    .result       (coef1)
  );

  // activity, and the gate also opens for matrix writes and credit returns
  assign busy = active || take_request || (|comp_take)
             || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || coef_valid
             || (|clr_en) || (|buf_free);
  // The gate stays open during reset, so that the flops behind it also see
  // the reset when it is held from power-up.
  assign clock_enable = busy || qm_we || pair_credit || !rst_n;
  assign unit_enable = clock_enable;

endmodule
