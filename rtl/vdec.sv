// vdec top: reset synchronizers and unit wiring
module vdec #(
  parameter int ENGINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [19:0] pix_data,
  output logic        pix_valid,
  output logic        pix_last,
  input  logic        pix_ready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // The IDCT's transpose macro holds four 64-word pair buffers.
  localparam int TRANSPOSE_BUFFERS = 4;

  logic core_rst_n;
  logic reg_domain_rst_n;

  // branch clocks and unit enables
  logic               clk_north;
  logic               clk_south;
  logic               clk_spine;
  logic               clk_always;
  logic               north_enable;
  logic               south_enable;
  logic               spine_enable;
  logic [ENGINES-1:0] engine_enable;
  logic               dequant_enable;
  logic               idct_enable;
  logic               qm_we_next;

  // dispatcher to engines
  logic [ENGINES-1:0]    fifo_valid;
  logic [ENGINES*64-1:0] fifo_data;
  logic [ENGINES*5-1:0]  fifo_tag;
  logic [ENGINES-1:0]    fifo_pop;
  logic                  slice_start;
  logic                  dispatch_busy;

  // engines, buffers and reader
  logic [ENGINES-1:0]    comp_valid;
  logic [ENGINES*16-1:0] comp_desc;
  logic [ENGINES-1:0]    comp_take;
  logic [ENGINES-1:0]    buf_free;
  logic [ENGINES-1:0]    clr_en;
  logic [ENGINES*10-1:0] clr_addr;
  logic [ENGINES-1:0]    rd_csb_a;
  logic [ENGINES*9-1:0]  rd_addr_a;
  logic [ENGINES-1:0]    rd_csb_b;
  logic [ENGINES*9-1:0]  rd_addr_b;
  logic [ENGINES*32-1:0] dout_a;
  logic [ENGINES*32-1:0] dout_b;
  logic [ENGINES-1:0]    buffer_init_done;
  logic                  init_done;

  // reader to IDCT
  logic        coef_valid;
  logic [15:0] coef0;
  logic [15:0] coef1;
  logic        coef_slice_last;
  logic        pair_credit;

  // registers
  logic        req_level;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        ack_level;
  logic [31:0] rdata_hold;
  logic        qm_we;
  logic [4:0]  qm_addr;
  logic [31:0] qm_wdata;
  logic [31:0] qm_rdata;
  logic        slice_done;

  // Branch clock gates
  // Every core sink passes exactly two gates: one of these four at the root
  // of a trunk branch, then a leaf gate. The leaf gates are the units' own
  // gates and the fine gates from synthesis; the layout moves each unit's
  // enable into its leaf gates and gives ungated sinks always-enabled leaf
  // gates. The engines of the north and the south row each have a branch,
  // the dequantizer and the IDCT share the spine branch, and the dispatcher,
  // the registers, the reset synchronizer and the coefficient buffers sit on
  // the always-enabled branch.
  //
  // A branch enable is registered, so that it has most of a cycle to reach
  // its gate. It is set whenever a unit of the branch was enabled in the
  // last cycle, and whenever a unit outside the branch may wake one inside
  // it in this cycle:
  // - an engine's gate opens on fifo_valid, which the dispatcher sets only
  //   while it is busy, and on buf_free, which the dequantizer sets only
  //   while its own gate is open;
  // - the dequantizer's gate opens on comp_valid, which an engine sets only
  //   while its own gate is open, and on qm_we, which the registers set one
  //   cycle after qm_we_next;
  // - every other change of an enable comes from a register behind the same
  //   branch, which changed only with that unit's gate open.
  // The bench asserts in every run that no unit enable is high while its
  // branch gate is closed. The enables are set during reset, like the units'
  // gates, so that every flop sees a reset held from power-up.
  always_ff @(posedge clk_always or negedge core_rst_n) begin
    if (!core_rst_n) begin
      north_enable <= 1'b1;
      south_enable <= 1'b1;
      spine_enable <= 1'b1;
    end else begin
      north_enable <= (|engine_enable[1:0]) || dispatch_busy || dequant_enable;
      south_enable <= (|engine_enable[ENGINES-1:2]) || dispatch_busy || dequant_enable;
      spine_enable <= dequant_enable || idct_enable || (|engine_enable) || qm_we_next;
    end
  end

  // A unit gate open behind a closed branch gate would lose that unit's clock
  // edge. Scan shift opens every gate through its test enable, and in reset
  // the units are held by their asynchronous resets.
  always @(posedge clk) begin
    if (!scan_en && core_rst_n) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        assert (!engine_enable[engine] || (engine < 2 ? north_enable : south_enable))
          else $error("engine %0d enabled behind its closed branch gate", engine);
      end
      assert (!(dequant_enable || idct_enable) || spine_enable)
        else $error("dequantizer or IDCT enabled behind the closed spine gate");
    end
  end

  vdec_clock_gate u_branch_north (
    .clk       (clk),
    .enable    (north_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_north)
  );

  vdec_clock_gate u_branch_south (
    .clk       (clk),
    .enable    (south_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_south)
  );

  vdec_clock_gate u_branch_spine (
    .clk       (clk),
    .enable    (spine_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_spine)
  );

  vdec_clock_gate u_branch_always (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (scan_en),
    .gated_clk (clk_always)
  );

  // resets
  vdec_reset_sync u_core_reset_sync (
    .clk       (clk_always),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  vdec_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_domain_rst_n)
  );

  // bitstream
  vdec_dispatch #(
    .ENGINES (ENGINES)
  ) u_dispatch (
    .clk           (clk_always),
    .rst_n         (core_rst_n),
    .init_done     (init_done),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_tag      (fifo_tag),
    .fifo_pop      (fifo_pop),
    .slice_start   (slice_start),
    .busy          (dispatch_busy)
  );

  // engines and their buffers
  for (genvar e = 0; e < ENGINES; e++) begin : gen_engine
    logic        buf_we;
    logic [9:0]  buf_addr;
    logic        buf_half;
    logic [15:0] buf_data;
    logic        engine_clk;

    if (e < 2) begin : gen_north
      assign engine_clk = clk_north;
    end else begin : gen_south
      assign engine_clk = clk_south;
    end

    vdec_engine u_engine (
      .clk        (engine_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .fifo_valid (fifo_valid[e]),
      .fifo_data  (fifo_data[64*e +: 64]),
      .fifo_tag   (fifo_tag[5*e +: 5]),
      .fifo_pop   (fifo_pop[e]),
      .buf_we     (buf_we),
      .buf_addr   (buf_addr),
      .buf_half   (buf_half),
      .buf_data   (buf_data),
      .comp_valid (comp_valid[e]),
      .comp_desc  (comp_desc[16*e +: 16]),
      .comp_take  (comp_take[e]),
      .buf_free   (buf_free[e]),
      .busy       (),
      .unit_enable (engine_enable[e])
    );

    vdec_coef_buffer u_coef_buffer (
      .clk       (clk_always),
      .rst_n     (core_rst_n),
      .clr_en    (clr_en[e]),
      .clr_addr  (clr_addr[10*e +: 10]),
      .buf_we    (buf_we),
      .buf_addr  (buf_addr),
      .buf_half  (buf_half),
      .buf_data  (buf_data),
      .rd_csb_a  (rd_csb_a[e]),
      .rd_addr_a (rd_addr_a[9*e +: 9]),
      .rd_csb_b  (rd_csb_b[e]),
      .rd_addr_b (rd_addr_b[9*e +: 9]),
      .dout_a    (dout_a[32*e +: 32]),
      .dout_b    (dout_b[32*e +: 32]),
      .init_done (buffer_init_done[e])
    );
  end

  assign init_done = &buffer_init_done;

  // reader and dequantization
  vdec_dequant #(
    .ENGINES           (ENGINES),
    .TRANSPOSE_BUFFERS (TRANSPOSE_BUFFERS)
  ) u_dequant (
    .clk             (clk_spine),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .comp_valid      (comp_valid),
    .comp_desc       (comp_desc),
    .comp_take       (comp_take),
    .buf_free        (buf_free),
    .clr_en          (clr_en),
    .clr_addr        (clr_addr),
    .rd_csb_a        (rd_csb_a),
    .rd_addr_a       (rd_addr_a),
    .rd_csb_b        (rd_csb_b),
    .rd_addr_b       (rd_addr_b),
    .dout_a          (dout_a),
    .dout_b          (dout_b),
    .qm_we           (qm_we),
    .qm_addr         (qm_addr),
    .qm_wdata        (qm_wdata),
    .qm_rdata        (qm_rdata),
    .coef_valid      (coef_valid),
    .coef0           (coef0),
    .coef1           (coef1),
    .coef_slice_last (coef_slice_last),
    .pair_credit     (pair_credit),
    .busy            (),
    .unit_enable     (dequant_enable)
  );

  // inverse transform and pixel port
  vdec_idct u_idct (
    .clk             (clk_spine),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .coef_valid      (coef_valid),
    .coef0           (coef0),
    .coef1           (coef1),
    .coef_slice_last (coef_slice_last),
    .pair_credit     (pair_credit),
    .pix_data        (pix_data),
    .pix_valid       (pix_valid),
    .pix_last        (pix_last),
    .pix_ready       (pix_ready),
    .busy            (),
    .unit_enable     (idct_enable)
  );

  assign slice_done = pix_valid && pix_ready && pix_last;

  // register port
  vdec_regs u_regs (
    .clk           (clk_always),
    .rst_n         (core_rst_n),
    .req_level     (req_level),
    .held_we       (held_we),
    .held_addr     (held_addr),
    .held_wdata    (held_wdata),
    .ack_level     (ack_level),
    .rdata_hold    (rdata_hold),
    .qm_we         (qm_we),
    .qm_we_next    (qm_we_next),
    .qm_addr       (qm_addr),
    .qm_wdata      (qm_wdata),
    .qm_rdata      (qm_rdata),
    .slice_start   (slice_start),
    .slice_done    (slice_done),
    .dispatch_busy (dispatch_busy),
    .init_done     (init_done)
  );

  vdec_reg_bridge u_reg_bridge (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_domain_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .ack_level  (ack_level),
    .rdata_hold (rdata_hold)
  );

  // Scan chains are stitched after placement.
  assign scan_out = 9'd0;

endmodule
