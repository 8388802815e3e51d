`timescale 1ns / 1ps

// Top-level testbench of vdec, one run per +test=NAME from tests/cases
module vdec_tb;

  // parameter words, laid out as in tests/gen_cases.py
  localparam int PAR_PACKETS = 0;
  localparam int PAR_IN_BEATS = 1;
  localparam int PAR_OUT_BEATS = 2;
  localparam int PAR_SEED = 3;
  localparam int PAR_FLAGS = 4;
  localparam int PAR_LIMIT_CYCLES = 5;
  localparam int PAR_LUMA_QM = 8;
  localparam int PAR_CHROMA_QM = 24;
  localparam int PAR_EXTRA = 40;
  localparam int PAR_WORDS = 64;

  // input word fields
  localparam int TKEEP_LSB = 64;
  localparam int TLAST_BIT = 72;
  localparam int TUSER_LSB = 73;
  localparam int FIRST_BIT = 76;
  localparam int GAP_LSB = 80;
  localparam int SYNC_BIT = 88;
  localparam int TIMED_BIT = 89;

  localparam int IN_DEPTH = 16384;
  localparam int OUT_DEPTH = 131072;
  localparam int SLICE_DEPTH = 256;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SLICES = 8'h03;
  localparam logic [7:0] ADDR_LUMA_QM = 8'h40;
  localparam logic [7:0] ADDR_CHROMA_QM = 8'h50;
  localparam logic [31:0] ID_VALUE = 32'h7DEC_0001;
  localparam logic [31:0] QM_RESET = 32'h0404_0404;
  localparam logic [31:0] CONTROL_WRITABLE = 32'h0;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_CLEARING = 32'h2;

  // limits checked by the bench
  localparam int CLEAR_MIN_CYCLES = 512;
  localparam int CLEAR_MAX_CYCLES = 520;
  localparam int REG_TIMEOUT = 400;
  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_PHASE_NS = 7.3;
  localparam real THROUGHPUT_GOAL = 125.4;
  localparam int MAX_ERRORS = 5;
  localparam int PROGRESS_LIMIT = 15000;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // design ports
  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic        s_axis_tlast;
  logic [2:0]  s_axis_tuser;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [19:0] pix_data;
  logic        pix_valid;
  logic        pix_last;
  logic        pix_ready;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  vdec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_last      (pix_last),
    .pix_ready     (pix_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // case data
  logic [95:0] in_mem [IN_DEPTH];
  logic [23:0] out_mem [OUT_DEPTH];
  logic [23:0] alt_mem [OUT_DEPTH];
  logic [31:0] par [PAR_WORDS];
  string       test_name;
  int          in_count;
  int          out_count;
  int          slice_count;
  int          slice_start [SLICE_DEPTH];
  int          packet_start [SLICE_DEPTH + 1];

  // timing
  real     period_ns;
  longint  cycle;
  longint  cycle_limit;
  event    clk_drive;
  event    clk_sample;
  event    reg_drive;
  event    reg_sample;

  int      errors;
  bit      waiting_for_beats;
  int      progress_ptr;
  longint  progress_cycle;
  logic [31:0] random_state;

  // input driver state
  int      in_ptr;
  int      in_stop;
  int      in_gap;
  bit      in_offered;
  int      in_packets_started;
  int      in_packets_done;
  int      in_beat_in_packet;
  bit      in_timed_packet;

  // output checker state
  int      out_ptr;
  int      slices_done;
  int      dual_low;
  int      dual_high;
  bit      pair_old_ok;
  bit      pair_new_ok;
  bit      switched;
  int      switch_pair;
  longint  slice_first_cycle [SLICE_DEPTH];
  longint  slice_last_cycle [SLICE_DEPTH];
  real     slice_first_ns [SLICE_DEPTH];
  real     slice_last_ns [SLICE_DEPTH];

  // pixel sink
  int      ready_mode;
  int      ready_hold_at;
  int      ready_burst;

  // latency of timed packets
  bit      timed_active;
  int      timed_slice;
  longint  timed_start;
  longint  latency_bound;
  longint  latency_max;

  // monitors
  bit      core_monitor_on;
  bit      reg_monitor_on;
  bit      prev_pix_valid;
  bit      prev_pix_ready;
  logic [19:0] prev_pix_data;
  bit      prev_pix_last;
  bit      prev_rst_n;
  bit      prev_reg_ack;
  bit      prev_reg_req;
  int      core_reset_reg_cycles;

  // register port
  bit      reg_busy;
  logic [31:0] luma_shadow [16];
  logic [31:0] chroma_shadow [16];

  // Clocks

  initial begin : core_clock
    period_ns = 12.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    cycle = 0;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      cycle = cycle + 1;
      #(period_ns / 4.0);
      ->clk_drive;
      #(period_ns / 4.0);
      clk = 1'b0;
      #(period_ns / 4.0);
      ->clk_sample;
      #(period_ns / 4.0);
    end
  end

  // The register clock starts at an odd offset, so that its edges walk
  // across the core clock period instead of repeating one phase.
  initial begin : register_clock
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 4.0);
      ->reg_drive;
      #(REG_PERIOD_NS / 4.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 4.0);
      ->reg_sample;
      #(REG_PERIOD_NS / 4.0);
    end
  end

  // Reporting

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    end
    $finish;
    // $finish ends the run at the end of this time step, so the calling
    // process must not go on printing
    forever @(clk_sample);
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Watchdogs: a limit on the whole run, and one on the gap between pixel
  // beats while the bench is waiting for them, so that a hang ends early.
  always @(clk_sample) begin
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles, %0d of %0d beats checked", cycle, out_ptr, out_count));
      finish_run();
    end
    if (out_ptr != progress_ptr || !waiting_for_beats) begin
      progress_ptr = out_ptr;
      progress_cycle = cycle;
    end else if (cycle - progress_cycle > longint'(PROGRESS_LIMIT)) begin
      fail($sformatf("watchdog: no pixel beat for %0d cycles, %0d of %0d beats checked, %0d of %0d input beats accepted", PROGRESS_LIMIT, out_ptr, out_count, in_ptr, in_count));
      finish_run();
    end
  end

  // Stimulus and expected data

  task automatic load_case();
    int handle;
    string base;
    base = {"tests/cases/", test_name};
    handle = $fopen({base, "_par.hex"}, "r");
    if (handle == 0) begin
      fail({"missing case files for run ", test_name});
      finish_run();
    end
    $fclose(handle);
    $readmemh({base, "_par.hex"}, par);
    in_count = par[PAR_IN_BEATS];
    out_count = par[PAR_OUT_BEATS];
    if (in_count > IN_DEPTH || out_count > OUT_DEPTH || par[PAR_PACKETS] > SLICE_DEPTH) begin
      fail("case larger than the bench memories");
      finish_run();
    end
    $readmemh({base, "_in.hex"}, in_mem, 0, in_count - 1);
    $readmemh({base, "_out.hex"}, out_mem, 0, out_count - 1);
    handle = $fopen({base, "_alt.hex"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh({base, "_alt.hex"}, alt_mem, 0, out_count - 1);
    end
    random_state = par[PAR_SEED];
    cycle_limit = longint'(par[PAR_LIMIT_CYCLES]);

    // slice boundaries in the expected stream
    slice_count = 0;
    for (int index = 0; index < out_count; index++) begin
      if (index == 0 || out_mem[index - 1][20]) begin
        slice_start[slice_count] = index;
        slice_count = slice_count + 1;
      end
    end
    if (slice_count != par[PAR_PACKETS]) begin
      fail($sformatf("expected stream holds %0d slices, case has %0d packets", slice_count, par[PAR_PACKETS]));
    end

    // packet boundaries in the input stream
    begin
      int packets;
      packets = 0;
      for (int index = 0; index < in_count; index++) begin
        if (in_mem[index][FIRST_BIT] && packets < SLICE_DEPTH) begin
          packet_start[packets] = index;
          packets = packets + 1;
        end
      end
      packet_start[packets] = in_count;
    end
  endtask

  // Input driver
  //
  // Beats are offered at a quarter period after the rising edge and the
  // handshake is judged at three quarters, so neither side of the edge
  // races with the design, including a netlist with a zero-delay clock tree.

  always @(clk_drive) begin
    logic [95:0] word;
    logic [31:0] noise;
    if (!in_offered && in_ptr < in_stop && in_ptr < in_count) begin
      word = in_mem[in_ptr];
      if (in_gap > 0) begin
        in_gap = in_gap - 1;
      end else if (!word[SYNC_BIT] || slices_done >= in_packets_done) begin
        in_offered = 1'b1;
      end
    end

    if (in_offered) begin
      word = in_mem[in_ptr];
      s_axis_tvalid = 1'b1;
      s_axis_tdata = word[63:0];
      s_axis_tkeep = word[TKEEP_LSB +: 8];
      s_axis_tlast = word[TLAST_BIT];
      s_axis_tuser = word[TUSER_LSB +: 3];
    end else begin
      // idle lanes carry noise, which the block must ignore
      noise = next_random();
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {noise, next_random()};
      s_axis_tkeep = noise[7:0];
      s_axis_tlast = noise[8];
      s_axis_tuser = noise[11:9];
    end

    case (ready_mode)
      READY_HIGH: pix_ready = 1'b1;
      READY_RANDOM: begin
        if (ready_burst > 0) begin
          ready_burst = ready_burst - 1;
          pix_ready = 1'b0;
        end else if (next_random() % 8 == 0) begin
          ready_burst = int'(next_random() % 16);
          pix_ready = 1'b0;
        end else begin
          pix_ready = 1'b1;
        end
      end
      default: pix_ready = 1'b0;
    endcase
    if (ready_hold_at >= 0 && out_ptr == ready_hold_at) begin
      pix_ready = 1'b0;
    end
  end

  task automatic accept_beat();
    logic [95:0] word;
    word = in_mem[in_ptr];
    if (word[FIRST_BIT]) begin
      in_packets_started = in_packets_started + 1;
      in_timed_packet = word[TIMED_BIT];
    end
    if (word[TLAST_BIT]) begin
      if (in_timed_packet) begin
        timed_active = 1'b1;
        timed_slice = in_packets_done;
        timed_start = cycle;
      end
      in_packets_done = in_packets_done + 1;
      in_beat_in_packet = 0;
    end else begin
      in_beat_in_packet = in_beat_in_packet + 1;
    end
    in_ptr = in_ptr + 1;
    in_offered = 1'b0;
    in_gap = (in_ptr < in_count) ? int'(in_mem[in_ptr][GAP_LSB +: 8]) : 0;
  endtask

  // Output checker

  task automatic take_beat();
    logic [20:0] got;
    logic [20:0] want;
    logic [20:0] other;
    int slice;
    got = {pix_last, pix_data};
    if (out_ptr >= out_count) begin
      fail($sformatf("beat %0d beyond the %0d expected: %06h", out_ptr, out_count, got));
      return;
    end
    want = out_mem[out_ptr][20:0];
    slice = slices_done;
    if (out_ptr >= dual_low && out_ptr < dual_high) begin
      // old or new matrix entry, each block pair wholly one of them, and
      // no pair returns to the old entry once a pair has used the new one
      other = alt_mem[out_ptr][20:0];
      if ((out_ptr - dual_low) % 64 == 0) begin
        pair_old_ok = 1'b1;
        pair_new_ok = 1'b1;
      end
      pair_old_ok = pair_old_ok && got == want;
      pair_new_ok = pair_new_ok && got == other;
      if (!pair_old_ok && !pair_new_ok) begin
        fail($sformatf("slice %0d beat %0d: %06h is neither the old (%06h) nor the new (%06h) matrix result, or the pair mixes them", slice, out_ptr - slice_start[slice], got, want, other));
      end else if (switched && !pair_new_ok) begin
        fail($sformatf("slice %0d beat %0d: old matrix entry used after pair %0d had the new one", slice, out_ptr - slice_start[slice], switch_pair));
      end
      if ((out_ptr - dual_low) % 64 == 63 && !pair_old_ok && !switched) begin
        switched = 1'b1;
        switch_pair = (out_ptr - dual_low) / 64;
      end
    end else if (got != want) begin
      fail($sformatf("slice %0d beat %0d (stream beat %0d): got data %05h last %0b, expected data %05h last %0b", slice, out_ptr - slice_start[slice], out_ptr, got[19:0], got[20], want[19:0], want[20]));
    end

    if (slice < SLICE_DEPTH && out_ptr == slice_start[slice]) begin
      slice_first_cycle[slice] = cycle;
      slice_first_ns[slice] = $realtime;
    end
    out_ptr = out_ptr + 1;
    if (want[20]) begin
      slice_last_cycle[slice] = cycle;
      slice_last_ns[slice] = $realtime;
      slices_done = slices_done + 1;
      if (timed_active && timed_slice == slice) begin
        timed_active = 1'b0;
        if (cycle - timed_start > latency_max) begin
          latency_max = cycle - timed_start;
        end
        if (cycle - timed_start > latency_bound) begin
          fail($sformatf("slice %0d left %0d cycles after its tlast, bound %0d", slice, cycle - timed_start, latency_bound));
        end
      end
    end
  endtask

  // Handshakes and port monitors

  always @(clk_sample) begin
    if (core_monitor_on) begin
      if ($isunknown({s_axis_tready, pix_valid})) begin
        fail("s_axis_tready or pix_valid unknown");
      end
      if (pix_valid && $isunknown({pix_data, pix_last})) begin
        fail("pix_data or pix_last unknown while pix_valid");
      end
      if (!rst_n && s_axis_tready) begin
        fail("s_axis_tready high during the core reset");
      end
      if (!rst_n && pix_valid) begin
        fail("pix_valid high during the core reset");
      end
      if (rst_n && prev_rst_n && prev_pix_valid && !prev_pix_ready) begin
        if (!pix_valid) begin
          fail("pix_valid fell before its beat was taken");
        end else if (pix_data != prev_pix_data || pix_last != prev_pix_last) begin
          fail($sformatf("pixel beat changed while stalled: %06h to %06h", {prev_pix_last, prev_pix_data}, {pix_last, pix_data}));
        end
      end
    end

    if (s_axis_tvalid && s_axis_tready) begin
      accept_beat();
    end
    if (pix_valid && pix_ready) begin
      take_beat();
    end

    prev_pix_valid = pix_valid;
    prev_pix_ready = pix_ready;
    prev_pix_data = pix_data;
    prev_pix_last = pix_last;
    prev_rst_n = rst_n;
  end

  always @(reg_sample) begin
    if (!rst_n) begin
      core_reset_reg_cycles = core_reset_reg_cycles + 1;
    end else begin
      core_reset_reg_cycles = 0;
    end
    if (reg_monitor_on) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end
      if (!reg_rst_n && reg_ack) begin
        fail("reg_ack high during the register port reset");
      end
      // an acknowledge already on its way through the synchronizer may
      // still arrive just after the core reset starts
      if (reg_ack && !prev_reg_ack && core_reset_reg_cycles > 3) begin
        fail("reg_ack rose while the core was in reset");
      end
      if (reg_ack && !prev_reg_ack && !prev_reg_req) begin
        fail("reg_ack rose with no request");
      end
    end
    prev_reg_ack = reg_ack;
    prev_reg_req = reg_req;
  end

  // Register master

  // Raises reg_req with the fields and waits for reg_ack
  task automatic request(input logic write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(reg_drive);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(reg_sample);
      waited = waited + 1;
    end while (!reg_ack && waited < REG_TIMEOUT);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for an access to address %02h (write %0b)", address, write));
    end
  endtask

  // After reg_req falls: reg_ack must follow, and the port is free again
  task automatic end_access(input logic [7:0] address);
    int waited;
    waited = 0;
    while (reg_ack && waited < REG_TIMEOUT) begin
      @(reg_sample);
      waited = waited + 1;
    end
    if (reg_ack) begin
      fail($sformatf("reg_ack stayed high after reg_req fell, address %02h", address));
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    logic [31:0] noise;
    wait (!reg_busy);
    reg_busy = 1'b1;
    waited = 0;
    while (reg_ack) begin
      @(reg_sample);
      waited = waited + 1;
      if (waited > REG_TIMEOUT) begin
        fail("reg_ack stuck high before a request");
        break;
      end
    end

    request(write, address, data);
    read_data = reg_rdata;

    // the held fields may change once reg_req is low
    @(reg_drive);
    noise = next_random();
    reg_req = 1'b0;
    reg_we = noise[0];
    reg_addr = noise[15:8];
    reg_wdata = next_random();
    end_access(address);
  endtask

  // An access raised `quiet` register cycles after the previous reg_ack
  // fell, whose request fields change to other values one cycle after the
  // cycle in which it starts. With every_cycle set they change again in
  // every later cycle until reg_ack, to random values after the first change.
  task automatic reg_access_changing(input int quiet, input logic write, input logic [7:0] address, input logic [31:0] data,
                                     input logic other_write, input logic [7:0] other_address, input logic [31:0] other_data,
                                     input bit every_cycle, output logic [31:0] read_data);
    int waited;
    wait (!reg_busy);
    reg_busy = 1'b1;
    while (reg_ack) begin
      @(reg_sample);
    end
    repeat (quiet) @(reg_drive);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    @(reg_drive);
    reg_we = other_write;
    reg_addr = other_address;
    reg_wdata = other_data;
    waited = 0;
    while (!reg_ack && waited < REG_TIMEOUT) begin
      @(reg_sample);
      waited = waited + 1;
      if (!reg_ack && every_cycle) begin
        @(reg_drive);
        reg_we = next_random() % 2 == 1;
        reg_addr = 8'(next_random());
        reg_wdata = next_random();
      end
    end
    read_data = reg_rdata;
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for an access to address %02h whose fields changed", address));
    end
    @(reg_drive);
    reg_req = 1'b0;
    end_access(address);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: address %02h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic load_matrices();
    for (int word = 0; word < 16; word++) begin
      reg_write(ADDR_LUMA_QM + 8'(word), par[PAR_LUMA_QM + word]);
      luma_shadow[word] = par[PAR_LUMA_QM + word];
    end
    for (int word = 0; word < 16; word++) begin
      reg_write(ADDR_CHROMA_QM + 8'(word), par[PAR_CHROMA_QM + word]);
      chroma_shadow[word] = par[PAR_CHROMA_QM + word];
    end
  endtask

  task automatic check_matrices(input string what);
    for (int word = 0; word < 16; word++) begin
      reg_expect(ADDR_LUMA_QM + 8'(word), luma_shadow[word], what);
    end
    for (int word = 0; word < 16; word++) begin
      reg_expect(ADDR_CHROMA_QM + 8'(word), chroma_shadow[word], what);
    end
  endtask

  task automatic reset_shadows();
    for (int word = 0; word < 16; word++) begin
      luma_shadow[word] = QM_RESET;
      chroma_shadow[word] = QM_RESET;
    end
  endtask

  // Flow tasks

  function automatic int slices_between(input int low, input int high);
    int count;
    count = 0;
    for (int slice = 0; slice < slice_count; slice++) begin
      if (slice_start[slice] >= low && slice_start[slice] < high) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(clk_sample);
  endtask

  task automatic wait_beats(input int target, input int timeout, input string what);
    int waited;
    waited = 0;
    waiting_for_beats = 1'b1;
    while (out_ptr < target && waited < timeout) begin
      @(clk_sample);
      waited = waited + 1;
    end
    waiting_for_beats = 1'b0;
    if (out_ptr < target) begin
      fail($sformatf("%s: %0d of %0d beats after %0d cycles", what, out_ptr, target, timeout));
      finish_run();
    end
  endtask

  // Waits for s_axis_tready after a core reset release and checks that the
  // buffer clear kept it low for the stated time.
  task automatic check_clear(input longint release_cycle, input string what);
    longint waited;
    while (!s_axis_tready && cycle - release_cycle <= 4 * CLEAR_MAX_CYCLES) begin
      @(clk_sample);
    end
    waited = cycle - release_cycle;
    if (!s_axis_tready) begin
      fail($sformatf("%s: s_axis_tready still low %0d cycles after the reset", what, waited));
      finish_run();
    end
    if (waited < longint'(CLEAR_MIN_CYCLES) || waited > longint'(CLEAR_MAX_CYCLES)) begin
      fail($sformatf("%s: s_axis_tready rose %0d cycles after rst_n, expected %0d to %0d", what, waited, CLEAR_MIN_CYCLES, CLEAR_MAX_CYCLES));
    end
    $display("BENCH INFO %s: s_axis_tready rose %0d cycles after rst_n", what, waited);
  endtask

  // Ends a run: every expected beat taken, then nothing more for a while.
  task automatic drain(input string what);
    wait_beats(out_count, int'(cycle_limit), what);
    ready_mode = READY_HIGH;
    ready_hold_at = -1;
    wait_cycles(200);
    if (in_ptr != in_count) begin
      fail($sformatf("%s: %0d of %0d input beats accepted", what, in_ptr, in_count));
    end
  endtask

  task automatic expect_slices(input int count, input string what);
    reg_expect(ADDR_SLICES, 32'(count), what);
  endtask

  // Power-up: both resets from time zero, the register port first. With
  // status_pending a STATUS read is raised while the core is still in reset;
  // it must complete once the clear has started.
  task automatic power_up(input bit status_pending);
    longint release_cycle;
    logic [31:0] data;
    #(6.0 * REG_PERIOD_NS + 3.1);
    reg_monitor_on = 1'b1;
    reg_rst_n = 1'b1;
    wait_cycles(4);
    core_monitor_on = 1'b1;
    if (status_pending) begin
      fork
        begin
          reg_read(ADDR_STATUS, data);
          if (data !== STATUS_CLEARING) begin
            fail($sformatf("STATUS reads %08h during the clear after reset, expected %08h", data, STATUS_CLEARING));
          end
        end
      join_none
      #(8.0 * REG_PERIOD_NS);
      if (!reg_req || reg_ack) begin
        fail("request raised during the core reset is not pending");
      end
    end
    @(clk_drive);
    #(1.7);
    rst_n = 1'b1;
    release_cycle = cycle;
    check_clear(release_cycle, "power-up");
    wait (!reg_busy);
  endtask

  // Runs

  task automatic run_workload();
    int first_slice;
    int end_slice;
    int beats;
    longint cycles;
    real throughput;
    real overall;
    real idle_start;

    in_stop = in_count;
    ready_mode = READY_HIGH;
    wait_beats(out_count, int'(cycle_limit), "workload");

    first_slice = par[PAR_EXTRA + 0];
    end_slice = par[PAR_EXTRA + 1];
    if (end_slice < slice_count) begin
      beats = slice_start[end_slice] - slice_start[first_slice];
    end else begin
      beats = out_count - slice_start[first_slice];
    end
    cycles = slice_last_cycle[end_slice - 1] - slice_first_cycle[first_slice] + 1;
    throughput = 2.0 * real'(beats) / (real'(cycles) * period_ns / 1000.0);
    cycles = slice_last_cycle[slice_count - 1] - slice_first_cycle[0] + 1;
    overall = 2.0 * real'(out_count) / (real'(cycles) * period_ns / 1000.0);
    $display("BENCH INFO slices %0d to %0d: %0d beats in %0d cycles, all slices %0.2f Msample/s", first_slice, end_slice - 1, beats, slice_last_cycle[end_slice - 1] - slice_first_cycle[first_slice] + 1, overall);
    $display("FIGURE throughput_msps %0.2f", throughput);
    $display("FIGURE load_start_ns %0.1f", slice_first_ns[first_slice]);
    $display("FIGURE load_end_ns %0.1f", slice_last_ns[end_slice - 1]);
    if (throughput < THROUGHPUT_GOAL) begin
      fail($sformatf("throughput %0.2f Msample/s is below %0.1f", throughput, THROUGHPUT_GOAL));
    end

    // idle window: clock running, no slices, no register traffic
    wait_cycles(80);
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    #(5000.0);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (pix_valid) begin
      fail("pix_valid high in the idle window");
    end

    drain("workload");
    expect_slices(slice_count, "workload SLICES");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the workload");
  endtask

  task automatic run_stream(input int mode, input string what);
    if (par[PAR_FLAGS][0]) begin
      load_matrices();
    end
    latency_bound = longint'(par[PAR_EXTRA + 0]);
    if (latency_bound == 0) begin
      latency_bound = cycle_limit;
    end
    ready_mode = mode;
    in_stop = in_count;
    drain(what);
    expect_slices(slice_count, {what, " SLICES"});
    reg_expect(ADDR_STATUS, 32'h0, {what, " STATUS"});
    if (latency_max > 0) begin
      $display("BENCH INFO %s: longest tlast to last beat %0d cycles, bound %0d", what, latency_max, latency_bound);
    end
  endtask

  task automatic run_quant();
    int victim_in;
    int after_in;
    int victim_out;
    int after_out;
    logic [7:0] address;
    logic [31:0] word;
    int base;
    int trigger;

    reset_shadows();
    reg_expect(ADDR_STATUS, 32'h0, "STATUS before the matrix load");
    check_matrices("matrix reset value");
    load_matrices();
    check_matrices("matrix read-back");

    in_stop = par[PAR_EXTRA + 0];
    wait_beats(par[PAR_EXTRA + 2], int'(cycle_limit), "slices on the loaded matrices");

    for (int round = 0; round < 2; round++) begin
      base = PAR_EXTRA + 7 * round;
      victim_in = par[base + 0];
      after_in = par[base + 1];
      victim_out = par[base + 2];
      after_out = par[base + 3];
      address = par[base + 4][7:0];
      word = par[base + 5];
      trigger = par[base + 6];

      // the write lands while the victim slice's pairs of the changed matrix
      // are being read
      dual_low = victim_out;
      dual_high = after_out;
      switched = 1'b0;
      switch_pair = -1;
      in_stop = after_in;
      wait_beats(victim_out + trigger, int'(cycle_limit), "victim slice");
      reg_write(address, word);
      if (address >= ADDR_CHROMA_QM) begin
        chroma_shadow[address[3:0]] = word;
      end else begin
        luma_shadow[address[3:0]] = word;
      end

      // every slice sent after the write uses the new entry
      in_stop = (round == 0) ? par[PAR_EXTRA + 7] : in_count;
      wait_beats((round == 0) ? par[PAR_EXTRA + 9] : out_count, int'(cycle_limit), "slices after the matrix write");
      if (switched) begin
        $display("BENCH INFO write to %02h took effect at pair %0d of the victim slice", address, switch_pair);
      end else begin
        $display("BENCH INFO write to %02h: victim slice wholly on one matrix", address);
      end
    end

    drain("quant");
    check_matrices("matrix read-back after the traffic");
    expect_slices(slice_count, "quant SLICES");
  endtask

  task automatic run_registers();
    logic [7:0] unmapped [16];
    unmapped = '{8'h04, 8'h05, 8'h07, 8'h0F, 8'h10, 8'h20, 8'h3F, 8'h60,
                 8'h61, 8'h7F, 8'h80, 8'hA5, 8'hC0, 8'hC1, 8'hF0, 8'hFF};

    reg_expect(ADDR_STATUS, 32'h0, "STATUS once the clear is over");
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL reset value");
    expect_slices(0, "SLICES reset value");
    reset_shadows();
    check_matrices("matrix reset value");

    // read-only and reserved bits
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after writing ones (revision A)");
    reg_write(ADDR_CONTROL, 32'h0000_0001);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after writing LEVEL_RULE");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    reg_write(ADDR_SLICES, 32'hFFFF_FFFF);
    expect_slices(0, "SLICES after a write");

    // matrices
    load_matrices();
    check_matrices("matrix read-back");

    // unmapped addresses
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF ^ 32'(unmapped[index]));
      reg_expect(unmapped[index], 32'h0, "unmapped address");
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after unmapped writes");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after unmapped writes");
    check_matrices("matrices after unmapped writes");

    // fields taken in the cycle in which the access starts
    check_field_capture();

    // BUSY from the first beat accepted
    in_stop = 1;
    while (in_ptr < 1) begin
      @(clk_sample);
    end
    wait_cycles(4);
    reg_expect(ADDR_STATUS, STATUS_BUSY, "STATUS after the first beat");

    // BUSY until the last beat of every accepted slice is taken
    ready_hold_at = par[PAR_EXTRA + 1] - 1;
    in_stop = in_count;
    wait_beats(ready_hold_at, int'(cycle_limit), "first slice");
    while (in_ptr < in_count) begin
      @(clk_sample);
    end
    wait_cycles(64);
    if (!pix_valid) begin
      fail("last beat of the first slice not offered while pix_ready is low");
    end
    reg_expect(ADDR_STATUS, STATUS_BUSY, "STATUS with the last beat held");
    expect_slices(0, "SLICES with the last beat held");
    ready_hold_at = par[PAR_EXTRA + 3] - 1;
    wait_beats(ready_hold_at, int'(cycle_limit), "second slice");
    wait_cycles(16);
    reg_expect(ADDR_STATUS, STATUS_BUSY, "STATUS with the second slice inside");
    expect_slices(1, "SLICES after the first slice");
    ready_hold_at = -1;
    drain("registers");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after the traffic");
    expect_slices(2, "SLICES after the traffic");
  endtask

  // Accesses whose request fields change after the start. Only the first
  // address and value may take effect, so every register is read back. The
  // register clock walks through five phases of the core clock, so each
  // round starts its accesses one register cycle later.
  task automatic check_field_capture();
    logic [31:0] data;
    logic [31:0] mark;

    for (int quiet = 5; quiet < 10; quiet++) begin
      mark = {4{8'(quiet)}};
      reg_access_changing(quiet, 1'b1, 8'h45, 32'hA5C3_1E78 ^ mark, 1'b0, 8'h5A, 32'h3C5A_E187, 1'b0, data);
      luma_shadow[5] = 32'hA5C3_1E78 ^ mark;
      reg_access_changing(quiet, 1'b1, 8'h4C, 32'h1357_9BDF ^ mark, 1'b1, 8'h53, 32'h2468_ACE0 ^ mark, 1'b0, data);
      luma_shadow[12] = 32'h1357_9BDF ^ mark;
      reg_access_changing(quiet, 1'b0, 8'h5A, 32'h0F0F_0F0F, 1'b1, 8'h45, 32'h7777_1111 ^ mark, 1'b0, data);
      if (data !== chroma_shadow[10]) begin
        fail($sformatf("read of 5a whose fields changed to a write gives %08h, expected %08h", data, chroma_shadow[10]));
      end
      reg_access_changing(quiet, 1'b0, ADDR_ID, 32'h0, 1'b0, 8'h47, 32'h0, 1'b0, data);
      if (data !== ID_VALUE) begin
        fail($sformatf("read of ID whose address changed to 47 gives %08h", data));
      end
      reg_access_changing(quiet, 1'b1, 8'h58, 32'hC0DE_4B1D ^ mark, 1'b1, 8'h41, 32'h0BAD_F00D, 1'b1, data);
      chroma_shadow[8] = 32'hC0DE_4B1D ^ mark;
      reg_access_changing(quiet, 1'b0, 8'h58, 32'h0, 1'b1, 8'h4A, 32'hFACE_0FF5, 1'b1, data);
      if (data !== chroma_shadow[8]) begin
        fail($sformatf("read of 58 with fields changing every cycle gives %08h, expected %08h", data, chroma_shadow[8]));
      end
      check_all_registers($sformatf("round of accesses with changing fields, %0d quiet cycles", quiet));
    end

    // the slices expect the loaded matrices
    load_matrices();
    check_matrices("matrices reloaded");
  endtask

  task automatic check_all_registers(input string what);
    reg_expect(ADDR_ID, ID_VALUE, {"ID after a ", what});
    reg_expect(ADDR_CONTROL, 32'h0, {"CONTROL after a ", what});
    reg_expect(ADDR_STATUS, 32'h0, {"STATUS after a ", what});
    expect_slices(0, {"SLICES after a ", what});
    check_matrices({"matrices after a ", what});
  endtask

  // Pulses rst_n. The input source restarts at restart_in with a beat
  // already offered, and the expected stream continues at restart_out.
  task automatic core_reset_pulse(input int low_cycles, input int restart_in, input int restart_stop, input int restart_out);
    @(clk_drive);
    #(1.3);
    rst_n = 1'b0;
    restart_streams(restart_in, restart_stop, restart_out);
    repeat (low_cycles) @(clk_drive);
    #(2.9);
    rst_n = 1'b1;
  endtask

  // Stream positions after a core reset
  task automatic restart_streams(input int restart_in, input int restart_stop, input int restart_out);
    in_ptr = restart_in;
    in_stop = restart_stop;
    in_offered = 1'b0;
    in_gap = 0;
    in_beat_in_packet = 0;
    out_ptr = restart_out;
    slices_done = 0;
    for (int slice = 0; slice < slice_count; slice++) begin
      if (slice_start[slice] < restart_out) begin
        slices_done = slices_done + 1;
      end
    end
    in_packets_done = slices_done;
    in_packets_started = slices_done;
  endtask

  task automatic run_core_reset();
    int b_in;
    int b_out;
    int c_in;
    int c_out;
    int trigger;
    int waited;
    longint release_cycle;
    logic [31:0] data;
    bit pending_done;
    int sweep_first;
    logic [7:0] address;
    bit undone;
    bit early_release;
    int undone_count;
    int early_count;
    int rounds;

    b_in = par[PAR_EXTRA + 0];
    b_out = par[PAR_EXTRA + 1];
    c_in = par[PAR_EXTRA + 2];
    c_out = par[PAR_EXTRA + 3];
    trigger = par[PAR_EXTRA + 4];

    load_matrices();
    reg_write(ADDR_CONTROL, 32'h0000_0001);

    // first pulse: in the middle of a packet while samples are leaving
    in_stop = b_in;
    ready_mode = READY_HIGH;
    wait_beats(trigger, int'(cycle_limit), "traffic before the first reset");
    waited = 0;
    while (!(in_beat_in_packet > 0 && in_offered && pix_valid) && waited < 2000) begin
      @(clk_sample);
      waited = waited + 1;
    end

    // no stall inside a packet came up, so the source pauses in one
    if (waited >= 2000) begin
      while (in_beat_in_packet > 0) begin
        @(clk_sample);
      end
      in_stop = in_ptr + 2;
      waited = 0;
      while (!(in_ptr == in_stop && pix_valid) && waited < 20000) begin
        @(clk_sample);
        waited = waited + 1;
      end
      if (waited >= 20000) begin
        fail("could not place the reset inside a packet while pixels leave");
      end
    end
    $display("BENCH INFO first reset at beat %0d of a packet, %0d pixel beats out", in_beat_in_packet, out_ptr);

    // a read raised during the reset waits and completes after it
    pending_done = 1'b0;
    fork
      begin
        #(3.0);
        reg_read(ADDR_ID, data);
        if (data !== ID_VALUE) begin
          fail($sformatf("ID read across the core reset gives %08h", data));
        end
        pending_done = 1'b1;
      end
    join_none
    core_reset_pulse(12, b_in, c_in, b_out);
    release_cycle = cycle;
    reset_shadows();
    check_clear(release_cycle, "first reset");
    wait (pending_done);
    expect_slices(0, "SLICES after the core reset");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after the core reset");
    check_matrices("matrices after the core reset");
    wait_beats(c_out, int'(cycle_limit), "slices after the first reset");
    wait_cycles(100);
    expect_slices(slices_between(b_out, c_out), "SLICES after the first reset");

    // second pulse while idle, with an access in the first register cycle
    // after the release; third pulse during the clear that follows
    fork
      core_reset_pulse(3, c_in, in_count, c_out);
      begin
        wait (!rst_n);
        wait (rst_n);
        reg_expect(ADDR_STATUS, STATUS_CLEARING, "STATUS read right after the core reset");
      end
    join
    release_cycle = cycle;
    waited = 0;
    while (waited < 100) begin
      @(clk_sample);
      if (s_axis_tready) begin
        fail("s_axis_tready high during the clear");
      end
      waited = waited + 1;
    end
    sweep_first = int'(par[PAR_EXTRA + 6]);
    core_reset_pulse(2, c_in, packet_start[sweep_first], c_out);
    release_cycle = cycle;
    check_clear(release_cycle, "reset during the clear");
    wait_beats(slice_start[sweep_first], int'(cycle_limit), "slices after the last reset");
    wait_cycles(100);
    expect_slices(slices_between(c_out, slice_start[sweep_first]), "SLICES after the last reset");

    // reset sweep, each pulse cutting the slices that follow a check slice
    for (int pulse = 0; pulse < int'(par[PAR_EXTRA + 5]); pulse++) begin
      sweep_pulse(pulse, sweep_first + 3 * pulse);
    end
    ready_mode = READY_HIGH;
    drain("core_reset");
    expect_slices(slices_between(slice_start[sweep_first + 3 * int'(par[PAR_EXTRA + 5])], out_count), "SLICES after the reset sweep");

    // writes acknowledged just before a core reset, with reg_req held
    for (int round = 0; round < 12; round++) begin
      held_write_reset(round);
    end
    check_matrices("matrices after the held writes");

    // short resets swept across writes, from before the core performs them
    // until after reg_ack
    undone_count = 0;
    early_count = 0;
    rounds = 0;
    for (int step = 0; step < 28; step++) begin
      for (int pulse = 1; pulse <= 3; pulse++) begin
        address = ADDR_LUMA_QM + 8'((step * 3 + pulse) % 32);
        short_reset_write(address, 32'h88A6_52EE ^ 32'(step * 3 + pulse), 32'h88A6_52EE ^ 32'(step * 3 + pulse),
                          20.0 + 4.0 * step, pulse, undone, early_release);
        undone_count = undone_count + int'(undone);
        early_count = early_count + int'(undone && early_release);
        rounds = rounds + 1;
        if (step % 2 == 0) begin
          short_reset_write(ADDR_CONTROL, 32'h0000_0001, CONTROL_WRITABLE, 20.0 + 4.0 * step, pulse, undone, early_release);
          undone_count = undone_count + int'(undone);
          early_count = early_count + int'(undone && early_release);
          rounds = rounds + 1;
        end
      end
    end
    $display("BENCH INFO short core resets: %0d of %0d writes undone, %0d of them with the reset released before reg_ack",
             undone_count, rounds, early_count);
    if (early_count == 0 || undone_count == rounds) begin
      fail("the short reset sweep missed writes undone by a reset released before reg_ack, or pending writes");
    end
    check_matrices("matrices after the short resets");
  endtask

  // A matrix write whose reg_req the master keeps high after reg_ack, with
  // a core reset 0 to 5 register cycles after reg_ack rose. The reset must
  // leave the word at its reset value once reg_req falls.
  task automatic held_write_reset(input int round);
    logic [7:0] address;
    longint release_cycle;

    address = ADDR_LUMA_QM + 8'(round);
    wait (!reg_busy);
    reg_busy = 1'b1;
    request(1'b1, address, 32'h9234_5678 ^ 32'(round));

    repeat (round % 6) @(reg_sample);
    core_reset_pulse(2 + (round * 7) % 19, in_ptr, in_stop, out_ptr);
    release_cycle = cycle;
    reset_shadows();
    check_clear(release_cycle, $sformatf("held write %0d", round));

    @(reg_drive);
    reg_req = 1'b0;
    end_access(address);
    reg_expect(address, QM_RESET, $sformatf("word written %0d register cycles before a core reset, with reg_req held", round % 6));
  endtask

  // A write with a core reset of one to three core cycles that falls
  // fall_ns after the first register edge of the access. reg_req stays high
  // until s_axis_tready has risen. An access that reg_ack closes in the
  // first three register edges after the fall was performed before the
  // reset, so the reset undoes it. Any later reg_ack closes a request that
  // was still pending, and the write stays. undone tells which it was.
  task automatic short_reset_write(input logic [7:0] address, input logic [31:0] data, input logic [31:0] written,
                                   input real fall_ns, input int pulse, output bit undone, output bit early_release);
    int edges;
    int ack_edge;
    longint release_cycle;
    realtime release_time;
    realtime ack_time;
    logic [31:0] expected;

    wait (!reg_busy);
    reg_busy = 1'b1;
    while (reg_ack) begin
      @(reg_sample);
    end
    @(reg_drive);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    @(posedge reg_clk);
    #(fall_ns);
    rst_n = 1'b0;
    restart_streams(in_ptr, in_stop, out_ptr);
    reset_shadows();
    edges = 0;
    ack_edge = reg_ack ? 0 : -1;
    fork
      begin
        #(period_ns * pulse - 4.5);
        rst_n = 1'b1;
        release_cycle = cycle;
        release_time = $realtime;
      end
      while (ack_edge < 0 && edges < REG_TIMEOUT) begin
        @(posedge reg_clk);
        edges = edges + 1;
        #(1.0);
        if (reg_ack) begin
          ack_edge = edges;
          ack_time = $realtime;
        end
      end
    join
    if (ack_edge < 0) begin
      fail($sformatf("no reg_ack for a write with a core reset %.1f ns into it", fall_ns));
    end
    early_release = ack_edge > 0 && release_time < ack_time;
    check_clear(release_cycle, $sformatf("short reset %.1f ns into a write", fall_ns));

    @(reg_drive);
    reg_req = 1'b0;
    end_access(address);
    undone = ack_edge >= 0 && ack_edge <= 3;
    expected = undone ? ((address == ADDR_CONTROL) ? 32'h0 : QM_RESET) : written;
    reg_expect(address, expected, $sformatf("write with a %0d-cycle core reset %.1f ns into it, reg_ack at edge %0d of the reset",
                                            pulse, fall_ns, ack_edge));
    if (address[7:5] == 3'b010) begin
      if (address >= ADDR_CHROMA_QM) begin
        chroma_shadow[address[3:0]] = expected;
      end else begin
        luma_shadow[address[3:0]] = expected;
      end
    end
  endtask

  // One pulse of the reset sweep. The group's first slice is the first one
  // after the previous reset and must leave whole before the pulse; the
  // pulse then cuts the group's other two slices, and the source restarts
  // with the next group.
  task automatic sweep_pulse(input int pulse, input int check);
    logic [31:0] setting;
    bit decoding;
    int beat;
    int delay;
    int victim;
    int next;
    longint release_cycle;

    setting = par[PAR_EXTRA + 8 + pulse];
    decoding = setting[31];
    beat = int'(setting[29:16]);
    delay = int'(setting[15:0]);
    victim = check + 1;
    next = check + 3;
    ready_mode = setting[30] ? READY_RANDOM : READY_HIGH;

    if (decoding) begin
      in_stop = packet_start[victim];
      wait_beats(slice_start[victim], int'(cycle_limit), "check slice");
      in_stop = packet_start[next];
      while (in_ptr <= packet_start[victim]) begin
        @(clk_sample);
      end
    end else begin
      in_stop = packet_start[next];
      wait_beats(slice_start[victim] + beat, int'(cycle_limit), "check slice and the slice after it");
    end
    repeat (delay) @(clk_drive);

    // with the random sink, a beat is left waiting when the reset comes
    if (setting[30]) begin
      ready_mode = READY_LOW;
      wait_cycles(4);
    end
    $display("BENCH INFO sweep pulse %0d: %0d input beats and %0d pixel beats of the cut slices taken, pix_valid %0b, pix_ready %0b", pulse, in_ptr - packet_start[victim], out_ptr - slice_start[victim], pix_valid, pix_ready);
    if (out_ptr < slice_start[victim]) begin
      fail($sformatf("sweep pulse %0d: check slice incomplete", pulse));
    end

    core_reset_pulse(1 + pulse % 4, packet_start[next], packet_start[next + 1], slice_start[next]);
    release_cycle = cycle;
    check_clear(release_cycle, $sformatf("sweep pulse %0d", pulse));
  endtask

  task automatic run_reg_reset();
    logic [7:0] targets [4];
    logic [7:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int written;

    targets = '{8'h4E, 8'h5F, 8'h4F, 8'h5E};
    reset_shadows();
    written = 0;
    in_stop = in_count;
    ready_mode = READY_HIGH;
    wait_beats(64, int'(cycle_limit), "first pixels");

    for (int delay = 1; delay <= int'(par[PAR_EXTRA + 0]); delay++) begin
      address = targets[delay % 4];
      old_value = (address >= ADDR_CHROMA_QM) ? chroma_shadow[address[3:0]] : luma_shadow[address[3:0]];
      new_value = {8'(delay * 37 + 11), 8'(delay * 53 + 7), 8'(delay * 71 + 3), 8'(delay * 13 + 101)};
      if (new_value == old_value) begin
        new_value = new_value ^ 32'h0101_0101;
      end

      // write raised, then the register port reset a few core cycles later
      wait (!reg_busy && !reg_ack);
      @(reg_drive);
      reg_we = 1'b1;
      reg_addr = address;
      reg_wdata = new_value;
      reg_req = 1'b1;
      repeat (delay) @(clk_drive);
      #(0.7);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (3) @(reg_sample);
      #(3.0);
      reg_rst_n = 1'b1;

      // first access right after the release
      reg_read(address, data);
      if (data === new_value) begin
        written = written + 1;
      end else if (data !== old_value) begin
        fail($sformatf("address %02h reads %08h after a reset %0d cycles into its write, expected %08h or %08h", address, data, delay, old_value, new_value));
      end
      if (address >= ADDR_CHROMA_QM) begin
        chroma_shadow[address[3:0]] = data;
      end else begin
        luma_shadow[address[3:0]] = data;
      end
      reg_expect(ADDR_ID, ID_VALUE, "ID after a register port reset");
      reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a register port reset");
      check_matrices("matrices after a register port reset");
    end
    $display("BENCH INFO %0d of %0d interrupted writes were carried out", written, par[PAR_EXTRA + 0]);
    drain("reg_reset");
    expect_slices(slice_count, "reg_reset SLICES");
  endtask

  // Main sequence

  initial begin : main
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    s_axis_tdata = 64'h0;
    s_axis_tkeep = 8'h0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 3'h0;
    s_axis_tvalid = 1'b0;
    pix_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'h0;
    errors = 0;
    waiting_for_beats = 1'b0;
    progress_ptr = 0;
    progress_cycle = 0;
    random_state = 32'h1;
    cycle_limit = 0;
    in_ptr = 0;
    in_stop = 0;
    in_gap = 0;
    in_offered = 1'b0;
    in_packets_started = 0;
    in_packets_done = 0;
    in_beat_in_packet = 0;
    in_timed_packet = 1'b0;
    out_ptr = 0;
    slices_done = 0;
    dual_low = 0;
    dual_high = 0;
    pair_old_ok = 1'b1;
    pair_new_ok = 1'b1;
    switched = 1'b0;
    switch_pair = -1;
    ready_mode = READY_HIGH;
    ready_hold_at = -1;
    ready_burst = 0;
    timed_active = 1'b0;
    timed_slice = 0;
    timed_start = 0;
    latency_bound = 0;
    latency_max = 0;
    core_monitor_on = 1'b0;
    reg_monitor_on = 1'b0;
    prev_pix_valid = 1'b0;
    prev_pix_ready = 1'b0;
    prev_pix_data = 20'h0;
    prev_pix_last = 1'b0;
    prev_rst_n = 1'b0;
    prev_reg_ack = 1'b0;
    prev_reg_req = 1'b0;
    core_reset_reg_cycles = 0;
    reg_busy = 1'b0;
    reset_shadows();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
      finish_run();
    end
    load_case();
    $display("BENCH INFO run %s: %0d packets, %0d input beats, %0d output beats", test_name, par[PAR_PACKETS], in_count, out_count);

    power_up(test_name == "registers");
    case (test_name)
      "workload": run_workload();
      "stalls": run_stream(READY_RANDOM, "stalls");
      "sizes": run_stream(READY_HIGH, "sizes");
      "damaged": run_stream(READY_HIGH, "damaged");
      "quant": run_quant();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      default: fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule
