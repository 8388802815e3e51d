Placement with scan at 80 MHz
=============================

``make place`` on commit 5d7ed7b: synthesis (1:48), floorplan, grid and taps
(35 s), global placement with scan stitching (6:19), repair (0:37) and
detailed placement (1:57). The placed design (``runs/place.png``) has the
engines above and below the two macro rows, the dispatcher between engines 0
and 1 under the bitstream pins, and the capture registers, dequantizer and
IDCT along the spine. The transpose macro sits east of the centre channels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 3350.18 x 2233.12 um, 44.76% utilization at the floorplan, 45.9% placed
   * - Cells
     - 108,358 placed (0.887 mm2), 65,893 taps, 9 macros; 15,081 scan flops,
       326 clock gates, 102 spares
   * - Worst setup slack, ss
     - +0.289 ns, TNS 0 (ideal clocks)
   * - Worst hold slack, ff
     - +0.050 ns (ideal clocks)
   * - Adaptation loop slack
     - 2.686, 2.677, 2.790 and 2.991 ns for engines 0 to 3
   * - Static IR drop
     - VDD 0.67%, VSS 0.69% (default activity, 290 mW, macros at 4 mW)
   * - Scan
     - 8 chains of 1,875 flops on clk, one of 81 on reg_clk

From ``build/flow/reports/sky130hd/vdec/base/vdec_place_summary.txt``::

   Worst setup slack (slow corner): 0.289 ns
   Total negative setup slack: 0.000 ns
   Worst hold slack, before the clock tree (fast corner): 0.050 ns
   Adaptation loop of gen_engine\[0\].u_engine: slack 2.686 ns

The top setup paths are the IDCT row pass's multiplier products
(``u_idct/u_row/g_lane[*].product[*]``), 0.29 to 0.35 ns.

Run r02 kept the engine regions and the partial blockages at the macro pin
edges through detailed placement. The detailed placer treats a partial
blockage as hard and could not fit the buffers that repair had added among
the region members, so it failed after 10 minutes. Both are now removed
before detailed placement, and only the 5 um keep-out protects the macro pin
edges during clock tree synthesis. That weakness is open.

The first grid dropped 1.94% at the south centre after placement, close to
the 2% limit. met5 was widened to 3.2 um every 27.2 um, and 4.8 um over the
spine, which gave the figures above.

A trial global route (nothing written back) left 3 overflowing edges, 2 on
met1 and 1 on met3, in the 80 um gap between the transpose macro and the
macro above it, crowded with IDCT multipliers. Usage was 18% overall. This is
open for the routing stage.

The same flow on commit 3d77431, from a clean clone with an empty home
folder as CI runs it, gave the same figures to the last digit, and ``make
scan-shift`` on that placed netlist shifted 2,003 bits through each of the
nine chains with no mismatch (465 s in Icarus). The CI script took 21 minutes
and passed all seven of its checks.

Not checked at this stage: the clock tree, routing, extracted timing, hold
after the tree, and the IR drop at the workload's activity.
