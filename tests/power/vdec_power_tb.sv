`timescale 1ns / 1ps

// The project's bench, with a VCD of the design's cell pins over one window
module vdec_power_tb;

  vdec_tb bench ();

  string vcd_file;
  real   dump_from_ns;
  real   dump_to_ns;

  // The run stops at the end of the window, because Verilator ignores
  // $dumpoff. Level 2 takes the pins of every cell, which the power
  // analysis matches by instance name.
  initial begin
    if ($value$plusargs("vcd=%s", vcd_file) && $value$plusargs("dump_from_ns=%f", dump_from_ns)
        && $value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
      #(dump_from_ns);
      $dumpfile(vcd_file);
      $dumpvars(2, bench.dut);
      #(dump_to_ns - dump_from_ns);
      $display("POWER window %0.1f ns to %0.1f ns dumped", dump_from_ns, $realtime);
      $finish;
    end
  end

endmodule
