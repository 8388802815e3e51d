Run r17: the adaptation loops' slack at placement
==================================================

Each engine's adaptation loop (``bit_pointer``, ``byte_select``,
``bit_select`` and the limited values, through ``u_codeword``) had 2.000 to
2.263 ns of setup slack at placement in run r13 (RTL of 8119cea, flow of
7c71058) and only 0.911 to 1.354 ns in run r15 (RTL of d8e1fe2, flow of
4a1df23). Revision B adds logic to this loop, and the routed base must keep
0.9 ns for it (``scripts/loop_reserve.tcl``), so we looked for the lost
nanosecond. Every slack below is from ``flow/scripts/report_place.tcl`` or
from OpenSTA on the same database, slow corner, placement parasitics. The
trials ran on copies of run r15's ``2_floorplan.odb``, through the ORFS
steps ``3_1`` to ``3_5``, on 2 or 3 threads.

Cause
-----

Synthesis is not the cause. With pin loads only, the loops of the
synthesized netlists (``1_synth.odb``) have 5.869 to 5.892 ns in r13 and
5.880 to 6.015 ns in r15, the codeword units have 2,246 and 2,275 cells
(engines 1 to 3), and the placed units have the same mix of drive strengths
(engine 1: 1,819 and 1,855 cells of size 1, 311 and 302 of size 2, 106 and
113 of size 4). The placement SDC is the same file and the engine regions
are the same boxes in both runs. The loss comes from placement. With pin
loads only, the placed loops have 4.786 to 5.084 ns in r13 and 4.388 to
4.797 ns in r15, 0.07 to 0.57 ns less, from the buffers and sizes that
placement left on the paths. The wires take 2.77 to 2.95 ns in r13 and 3.03
to 3.88 ns in r15, 0.15 to 1.10 ns more.

The worst r15 paths run through buffers that the timing-driven placer's
own repair inserted and kept, and that sit outside their engine's region.
In engine 1, ``place14741`` is placed at y = 1757.12 um, 71 um below the
region, and drives the 13 loads of the codeword's ``window[29]``::

   0.42    5.07 v gen_engine[1].u_engine/u_codeword/_3228_/Y (sky130_fd_sc_hd__nand2_2)
   0.59    5.65 v place14741/X (sky130_fd_sc_hd__buf_4)

A buffer on a net that leaves a module of the engine, such as
``window[29]``, is named at the top level, and the step that moved the
placer's buffers back into their engine's group (FLW-0959, 2,909 buffers in
r15) only took buffers named inside the engine. The placer pushes cells of
no group out of the engine regions, and the loop cells were drawn after
them. Counting the placer's buffers that connect to one engine alone, 23 to
31 per engine lay outside their region after global placement in r13 and
112 to 154 in r15, and the codeword cells' 5% to 95% spread in x went from
289 and 339 um (engines 1 and 3) to 422 and 393 um. Run r13 got off lightly
by chance. Its top-level placement diverged and went back to an earlier
snapshot, in which most of its kept buffers were still inside the regions::

   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  415 overflow: 0.126 HPWL: 3451506476

Moving 301 of r15's top-level buffers to the median of their cells in
r15's placed database (not legalized) gained only 0.10 and 0.24 ns in
engines 1 and 2, because the loop cells had already spread.

Trials
------

Trial A made the placer's repair virtual (``GPL_KEEP_OVERFLOW = 0``), so
it only reweights nets and keeps no buffer. The loops came back to r13's
level, which confirms the cause, but ``repair_design`` then buffered the
high-fanout nets on the placed core as chains: the core reset reached the
engines through 30 ``buf_8`` stages (11.57 ns), the FIFO read pointers
through chains of 16 and more, and 399 endpoints failed, 335 of them
behind the reset::

   gen_engine_1_u_engine_u_fifo__12034__split10/GATE (sky130_fd_sc_hd__sdlclkp_1)   11.68   13.64   -1.96 (VIOLATED)

Trial B kept the repair of the second timing-driven pass (overflow 0.195,
``GPL_KEEP_OVERFLOW = 0.3``) and moved the top-level buffers into the
groups as well (521 of them). Engines 0 and 2 gained about 0.5 ns, but
engines 1 and 3 stayed below 1.05 ns, with seven buffers of that pass on
each worst path, and the placer diverged and went back to iteration 415 at
overflow 0.203. It was not taken.

Trial C is the fix in commit b8791cf (its comments were written after the
trial). The repair is virtual, as in trial A, and after global placement
every net of more than 64 loads gets a buffer tree split by location
(``fanout_trees`` in ``flow/scripts/post_global_place.tcl``, the method of
the scan enable tree). The step for the placer's buffers is gone, since
the placer keeps none::

   [INFO FLW-0961] Fanout trees: 101 nets of more than 64 loads, 1369 buffers.

Its global placement is that of trial A, so the codeword cells spread 348
and 379 um in x (engines 1 and 3) again, and the loops keep their gain. On
trial C's ``3_place.odb``, ``check_floorplan.tcl`` (all targets met, nine
chains), ``check_clock_gates.tcl``, the three ``check_flow.tcl`` runs of
``make flow-checks`` and the scan shift simulation (2,047 bits through each
of the nine chains) pass. The worst static IR drop at placement is 9.6 mV
on VDD (r15: 9.9 mV). Three pins are over the slew limit at placement
(``scan_out[4]`` at 0.94 ns and two SRAM address pins at 0.75 ns), against
two in r15 (``scan_out[5]`` and ``scan_out[2]``).

.. list-table::
   :header-rows: 1

   * - Figure at placement
     - r13
     - r15
     - Trial A
     - Trial B
     - Trial C
   * - Loop slack, engine 0 / 1 / 2 / 3 (ns)
     - 2.077 / 2.263 / 2.132 / 2.000
     - 1.354 / 0.922 / 1.215 / 0.911
     - 1.864 / 2.201 / 2.130 / 2.055
     - 1.832 / 1.042 / 1.782 / 0.941
     - 1.803 / 2.207 / 2.146 / 2.066
   * - Loop slack from the loop, ``phase`` and ``dc_count`` (ns)
     - 
     - 1.354 / 0.922 / 1.215 / 0.911
     - 
     - 
     - 1.803 / 1.468 / 2.085 / 1.851
   * - Median slack of the loop endpoints (ns)
     - 3.30 / 3.30 / 3.27 / 3.17
     - 2.21 / 2.12 / 2.66 / 1.85
     - 3.00 / 3.20 / 3.36 / 2.99
     - 2.63 / 2.64 / 3.18 / 2.69
     - 3.08 / 3.17 / 3.38 / 3.02
   * - Loop slack with pin loads only (ns)
     - 4.961 / 5.035 / 5.084 / 4.786
     - 4.388 / 4.797 / 4.578 / 4.713
     - 4.661 / 4.792 / 4.735 / 4.790
     - 4.563 / 4.623 / 4.638 / 4.505
     - 4.661 / 4.792 / 4.735 / 4.790
   * - Worst setup slack, whole design (ns)
     - -0.216
     - +0.896
     - -1.958
     - +0.882
     - +0.962
   * - Total negative setup slack (ns)
     - -0.216
     - 0
     - -378.228
     - 0
     - 0
   * - Worst hold slack before the tree, ff (ns)
     - +0.050
     - +0.051
     - +0.053
     - +0.051
     - +0.053
   * - Buffers from ``repair_design`` after global placement
     - 1,340
     - 1,838
     - 7,843
     - 1,210
     - 6,467
   * - Design area, with macros (um2)
     - 3,457,828
     - 3,515,639
     - 3,549,002
     - 3,501,534
     - 3,537,586

Not checked
-----------

The reserve that counts is on the routed base. Trial C's placement has not
been through the clock tree, global route or routing, so
``loop_reserve.tcl``, hold after the tree and sign-off were not run on it.
In r13 the loop registers went from 2.000 to 2.263 ns at placement to 1.263
to 1.571 ns routed, about 0.7 ns. On that basis trial C would keep about
0.8 ns in engine 1 from ``phase[1]`` (1.468 ns at placement), below the 0.9
ns reserve. The paths from ``phase`` and ``dc_count`` were short of it on
r13's routed base as well (0.822 ns in engine 1, run r16).

Gate-level simulation was not run on the new placement. The limit of 64
loads was set once and not varied. The trees are split by location alone,
not by slack, and they cover timing-critical mux selects of the FIFOs as
well. The wires still take 2.6 to 2.9 ns of each loop, as in r13.

Trials A (3 threads) and C (2 threads) ended global placement at the same
iteration, overflow and HPWL (475, 0.0999, 2.916e6), and their first
timing-driven pass saw the same HPWL as r15's on 10 threads (2,995,749,728),
but we did not show that the whole placement is independent of the thread
count.
