Clock tree with balanced branches
=================================

Run r04 left ``clk`` spread over 1.91 ns at ss and setup 6.5 ns short. This
run looked at why, on the placed design of run r03, and decided the clock
tree stage of commit 06615f4. Each trial started from the same
``3_place.odb`` and used the flow SDC at the slow and fast corners with
placement parasitics.

Cause
-----

The tree builder treats the unit and fine clock gates as sinks of the root
tree and builds a tree below each gate on its own. Its latency balancing
then put eight clock buffers (1.9 ns) ahead of engine 2's unit gate, which
made the whole engine late instead of early. The clock port's wire to the
root buffer crossed half the die undriven (0.36 pF, 1.53 ns edge, 2.0 ns
to the root buffer's output). The path to a FIFO flop of engine 2 read::

   1.18    1.18 ^ clk (in)
   0.82    2.00 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
   0.28    2.28 ^ delaybuf_288_clk/X (sky130_fd_sc_hd__clkbuf_16)
   ...                                  (eight delay buffers)
   0.53    5.58 ^ gen_engine[2].u_engine/u_clock_gate/u_gate/GCLK
   ...
   0.35    7.13 ^ gen_engine[2].u_engine/u_fifo/_12053_/GCLK
   0.01    8.07 ^ gen_engine[2].u_engine/u_fifo/memory[0][0]$_DFFE_PP_/CLK

The setup misses of run r04 were not on the enables. The worst ones started
at ``test_mode`` and ``scan_en``, whose input delay counts from the mean
clock arrival, and reached the clock gates through the reset bypass and the
test enables. Both ports are constant in each sign-off mode.

Fix
---

* ``clock_tree_synthesis -no_insertion_delay``, so the tree builder adds no
  latency buffers.
* A ``clkbuf_16`` beside each clock port (``flow/scripts/clock_balance.tcl``).
* Our own balancing after the tree. It walks the tree from the port and,
  wherever a whole branch is early against the latest sink, inserts clock
  delay buffers (0.85 and 0.60 ns at ss) and ``clkbuf_2`` stages (0.25 ns)
  at the branch's input pin. Three passes keep the first pass's target.
* The flow SDC holds ``test_mode`` at 0 and leaves out the setup paths from
  ``scan_en``.

The first trials placed the delay stages at the macro's origin when the
branch ended on an SRAM clock pin, which can lie 400 um away. Those stages
drove the wire 1.5 ns slower than estimated (spread 1.35 ns). They now sit
at the pin.

.. list-table::
   :header-rows: 1

   * - Trial
     - ``clk`` arrival at ss (ns)
     - At ff (ns)
     - Delay stages
   * - Tree as in run r04
     - 6.63 to 9.78
     - 2.64 to 3.77
     - 0
   * - ``-balance_levels``
     - 6.63 to 9.78
     - 2.64 to 3.77
     - 0
   * - ``-no_insertion_delay``
     - 3.25 to 8.70
     - 1.32 to 3.36
     - 0
   * - and the port buffer
     - 3.04 to 7.95
     - 1.27 to 3.13
     - 0
   * - and balancing, stages at the macro origin
     - 7.78 to 9.13
     - 3.01 to 3.65
     - 2,707
   * - and balancing, stages at the pin (commit 06615f4)
     - 7.82 to 8.15 (spread 0.32)
     - 3.02 to 3.24 (spread 0.22)
     - 1,823

After repair and legalization in the committed stage, worst setup at ss was
-0.090 ns on one endpoint and hold at ff -0.029 ns over 19 endpoints, with
1,823 delay stages and 47% utilization. A second hold repair after
legalization was added to the stage for that reason. ``reg_clk`` spreads
0.12 ns. The adaptation loops keep 2.53 to 2.89 ns.

These figures rest on placement parasitics and on the RTL before commit
8119cea. The figures of the routed design are in the later records.
