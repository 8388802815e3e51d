Trial synthesis and the engine count
====================================

The first synthesis of the full RTL ran the project's flow (``make synth``,
``flow/scripts/synth.tcl``, slow-corner Liberty, hierarchical, fine clock
gates) at both values of ``ENGINES``. The sustained workload ran on the RTL in
Verilator at each value (``+test=workload``; the three-engine build used a
copy of ``rtl/vdec.sv`` with the default changed, since the bench overrides no
parameter).

.. list-table::
   :header-rows: 1

   * - ENGINES
     - Cells
     - Area incl. macros (um2)
     - Macros
     - Throughput (Msample/s)
   * - 3
     - 90,050
     - 2,525,119
     - 7
     - 104.27 (fails 125.4)
   * - 4
     - 103,072
     - 3,195,988
     - 9
     - 144.18

The throughput model (``model/throughput.py``) agrees: 101.0 and 138.5
Msample/s on its own 200-slice mix. With three engines every luma component
lands on engine 0, which then waits for its own drain, as the review
predicted. Three engines come nearer the planned 36,000 cells but miss the
throughput goal, so ``ENGINES`` stays at 4.

Both counts are far above the planned 36,000. By unit (ENGINES = 4):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Main contents
   * - Engine input FIFOs (4)
     - 32,744
     - 32 x 66 flops each and a 32-to-1 read mux, mapped by ABC's delay
       script into NAND trees
   * - IDCT
     - 39,229
     - 16 radix-4 Booth multipliers of 16 x 13 bits (29,312), two passes,
       output queue
   * - Engines without FIFOs (4)
     - 17,672
     - Adaptation loop and control
   * - Dequantizer
     - 9,835
     - Matrices (1,024 flops and the lookup), two multiplier lanes
   * - Dispatcher, registers, buffers
     - 3,592
     -

The planned size was an estimate before synthesis. The FIFO depth is set by
the throughput finding, and the multiplier count by exact sums at two
samples per cycle, so nothing is cut. The planned size is corrected to the
measured count. Plain ABC mapping of one FIFO gives 4,032 cells against 8,186,
which is the largest saving still open.
