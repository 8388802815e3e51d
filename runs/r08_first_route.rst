First pass to global and detailed route
=======================================

``make finish FLOW_CORES=12`` from a clean clone of commit 3609909, continued
on the same build after commits e6e91db (met2 adjustment), da66981 (no
incremental repair at global route) and eaed214 (the stage report), each
of which changes only the global-route stage. The global-route stage's
database was written before its report stopped, so its SDC and report were
written afterwards from that database by a one-off script of the same
steps (the fix is in eaed214). Synthesis, floorplan, placement and the tree
ran once, from the clean clone.

Through the tree
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss (ns)
     - Hold at ff (ns)
     - ``clk`` spread at ss / ff (ns)
     - Notes
   * - Placement (ideal clocks)
     - -1.876, TNS -25.0
     - +0.052
     - 
     - IDCT column multipliers split by the centre-channel blockage
   * - Tree and repair (placement parasitics)
     - +0.009
     - +0.032
     - 0.341 / 0.195
     - 2,164 delay stages, insertion 8.0 ns at ss
   * - Global route (its parasitics)
     - -4.279, TNS -274 over 212 endpoints
     - -1.005 over 297 endpoints (slow -1.186)
     - 1.871 / 1.386
     - 0 overflow after 17 passes; 2,441 antenna diodes

The global route converged with no overflow (the met2 adjustment of 0.2
was the last change; see ``r07_global_route.rst``). Antenna repair with a
30% margin needed five rounds (2,129 violations, then 197, 46, 10 and 1).
IR drop at placement was 0.73% on VDD and 0.74% on VSS.

The project's own skew check (``scripts/clock_skew.tcl``) on the tree's
database, also on placement parasitics, gives a wider spread than the
stage report: 7.888 to 9.108 ns at ss (1.220 ns) and 0.534 ns at ff. The
flops agree with the stage report; the 18 SRAM clock pins come out 0.8 to
0.9 ns later (9.108 against 8.230 ns at ``gen_engine[3]`` buffer B's
``clk0``). The two measures of the SRAM pins' arrival were not reconciled,
and the balancing uses the stage report's, so the SRAM pins may be as late
as the own check says.

Clock tree on routed wires
--------------------------

The tree that was balanced to 0.34 ns on placement parasitics spreads
1.87 ns on global-route parasitics. 76 of its 5,210 cells see an input
edge over 0.5 ns at ss, up to 2.2 ns. The worst path shows why::

   clkbuf_4_2__f_clk          out 5.471 ns   at (938, 854) um, fanout 9
   gen_engine[2] unit gate    out 7.271 ns   at (950, 313) um, input edge 2.19 ns

That leaf net (``clknet_4_2__leaf_clk``) drives nine pins: three antenna
diodes, four delay stages that our balancing put at their branches' sinks,
the unit gate of engine 2 and one more stage. They lie from (883, 552) to
(1,582, 857) um, around and below the buffer macro of engine 2 that spans
x 928 to 1,611 um and y 432 to 849 um, so the clkbuf_16 drives an edge of
1.06 ns and its far pins see 2.2 ns.

With ``-no_insertion_delay`` the tree builder makes one tree of the 139
sinks of the root net (gates, SRAM clock pins and root flops), clustered by
the buffer's load alone. Its leaves drive sinks on both sides of a macro
row, and the wire that placement parasitics draw straight through the
416 um tall macro is routed round it. The macro clustering options have no
effect on this tree (a trial with ``-macro_clustering_max_diameter 150``
gave the same database byte for byte). Our balancing sees only placement
parasitics, so it cannot correct this. A trial of ``repair_clock_nets
-max_wire_length 250`` on the global-route database stopped with a
floating-point exception inside the resizer.

The fix to try next is to measure where it matters: drive every clock net
whose routed edge is slow with a buffer on its own side of the macro, and
balance again on global-route parasitics, before detailed routing.

The worst setup paths at global route end at the products of the IDCT
column pass (``u_idct/u_column/g_lane[1].product[2][*]``, -4.28 ns), whose
multiplier the centre-channel blockage split at placement (-1.88 ns
there). The worst hold paths are scan shift paths into the IDCT row pass
(``collect[*]`` scan inputs, -1.01 ns at ff). How much of each comes from
the clock and how much from the routed data wires was not taken apart.

A second trial, not committed, gave every clock load more than 300 um from
its driver a clock buffer of its own beside the driver (399 loads). The
spread on placement parasitics rose to 0.65 ns, and global route, with 1 m
more wire (8.99 m), ended with 267 overflowing edges.

Detailed route
--------------

Detailed routing started from the global route above (12 threads) and was
stopped after four passes (0 to 3), about an hour in, so no GDS and no
sign-off run came from it. Its violations fell slowly until the third pass,
and most were on met1:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - met1 shorts
     - met1 spacing
     - Time (min)
   * - 0
     - 112,920
     - 64,307
     - 15,760
     - 16
   * - 1
     - 73,665
     - 
     - 
     - 22
   * - 2
     - 69,295
     - 48,884
     - 11,926
     - 13
   * - 3
     - 17,303
     - 
     - 
     - 21

The router put 45% of the wire on met1 (2.74 of 6.09 m after pass 0) and
4.6% on met4 and met5 together. With an adjustment of 0.2, global route
planned 32% of met1's capacity for wires, and the detailed router then
found met1 taken by pin access as well. A higher met1 adjustment (0.45 to
0.6) keeps met1 for pin access and moves the long wires up to met3 and
met4, which are nearly empty. That is the first change for the next
route, together with the clock fix above, and global route must then
still converge in the channels. A trial global route of this run's tree
with met1 at 0.5 (met2 0.2, met3 to met5 0.1) did not converge within its
30 extra passes and was stopped, so the channels need more room, or fewer
delay stages and hold buffers in them, before met1 can be held back.
