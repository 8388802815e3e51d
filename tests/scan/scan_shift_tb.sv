`timescale 1ns / 1ps

// Scan shift bench of the vdec netlist, run by scripts/scan_shift_sim.sh
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_BITS = 32768;

  logic        clk;
  logic        reg_clk;
  logic [19:0] pix_data;
  logic        pix_valid;
  logic        pix_last;
  logic        s_axis_tready;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  vdec dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_clk       (reg_clk),
    .reg_rst_n     (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tkeep  (8'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (3'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_last      (pix_last),
    .pix_ready     (1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both domains shift on one 50 ns clock, rising at 25 ns
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #25;
      clk = ~clk;
      reg_clk = ~reg_clk;
    end
  end

  int          length [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  logic [MAX_BITS-1:0] pattern [CHAINS];
  int          given;
  int          bits;
  int          longest;
  int          seed;
  int          failed;

  initial begin
    failed = 0;
    longest = 0;
    seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("scan shift: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // The pattern is longer than every chain, so each one is flushed
    // completely and then compared over its whole pattern.
    bits = longest + 128;
    if (bits > MAX_BITS) begin
      $display("scan shift: chains of %0d flops exceed the bench's %0d bits", longest, MAX_BITS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < bits; bit_index++) begin
        pattern[chain][bit_index] = $random(seed);
      end
    end

    // Drive after the falling edge, sample 5 ns ahead of the rising edge.
    // Before rising edge m, scan_out of a chain of L flops shows bit m - L.
    scan_in = '0;
    for (int cycle = 0; cycle < longest + bits; cycle++) begin
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < bits ? pattern[chain][cycle] : 1'b0;
      end

      #15;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle - length[chain] < bits) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            if (mismatches[chain] < 3) begin
              $display("chain %0d: bit %0d came out as %b, %b went in", chain, cycle - length[chain],
                       scan_out[chain], pattern[chain][cycle - length[chain]]);
            end
            mismatches[chain]++;
          end
        end
      end
      #30;
    end

    // Results
    $display("chain  length  compared  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %8d  %10d", chain, length[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != bits) begin
        failed = 1;
      end
    end
    if (failed) begin
      $display("scan shift: FAIL");
    end else begin
      $display("scan shift: PASS (%0d bits per chain)", bits);
    end
    $finish;
  end

endmodule
