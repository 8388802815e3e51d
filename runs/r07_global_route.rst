Global route after the balanced tree
====================================

Two runs of the whole flow from a clean clone (``make finish``) stopped in
global routing. Both reached the tree with timing met (setup +0.146 and
+0.065 ns, hold +0.030 ns at ff, ``clk`` spread 0.35 and 0.38 ns at ss),
so the cause lay in the floorplan. The flow's router runs 30 extra passes
and, when overflow is left, disables the non-default rule of one clock net
and starts again. We stopped each run once its second round had climbed
back over 800 overflow.

Overflow by region, from the router's congestion reports
(``reports/.../congestion-N.rpt``):

.. list-table::
   :header-rows: 1

   * - Run
     - Soft blockages
     - Overflow after 5, 10, 20, 25 passes
     - Where the last overflow sat
   * - Commit 11c989d
     - mouths of the two transpose channels
     - 52,000 (at 5), 4,467, 125, 97
     - middle of the channel above the transpose macro (43), where the
       placer had put a row-pass lane of the IDCT, and the lower centre
       channel's outer mouth (26)
   * - Commit 3dadb24
     - both transpose channels whole
     - 52,207, 3,899, 82, 63
     - outer mouth of the lower centre channel (44 vertical), where the
       output stage sits and the far engines' FIFO writes pass

A line of the second report::

   violation type: Vertical congestion
     srcs: net:comp_desc[60] net:comp_desc[63] net:fifo_tag[19] ...
     comment: capacity:16 usage:17 overflow:1
     bbox = (1752.6, 434.7) - (1759.5, 441.6)

The trial route of the placement without a tree (run by the congestion
study behind commit 11c989d) had converged, but the tree adds 5,128 clock
nets, about 2,700 delay stages and 500 hold buffers. Commit 3609909 adds
soft blockages over the outer mouths of both centre channels (60 um inside,
25 um beyond the end), which moves the output stage and the dispatcher's
last cells out of the mouths.

The placed setup slack of these runs was -0.90 and -0.81 ns, on the
multipliers of the IDCT row pass that the whole-channel blockage splits.
The repair after the tree, with its 0.15 ns margin, met setup in both.
