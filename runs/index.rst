Runs
====

One row per run of the flow that decided something. Slack is the worst at
ss_100C_1v60 (setup) or ff_n40C_1v95 (hold), with OCV and uncertainty.
Before the clock tree, clocks are ideal. Records of each run follow the
table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01 trial synthesis, ENGINES 3
     - d44d48c (``rtl/vdec.sv`` default 3, scratch)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 90,050
     - 2,525,119 incl. 7 macros
   * - r01 trial synthesis, ENGINES 4
     - d44d48c
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 103,072
     - 3,195,988 incl. 9 macros
   * - r02 placement, engine regions kept to detailed placement
     - RTL of d44d48c, flow scripts before 5d7ed7b
     - detailed placement failed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r03 placement
     - 5d7ed7b, again on 3d77431
     - global and detailed placement, scan
     - +0.289
     - 0
     - +0.050
     - 3 (trial global route)
     - not routed
     - 108,358 + 65,893 taps
     - 887,000 cells, 46% utilization

   * - r04 clock tree and global route
     - 85890bd
     - clock tree; global route stopped
     - -6.50 (after tree)
     - -552
     - +0.025
     - 69 to 94 edges, not converged
     - not routed
     - 
     - 
   * - r05 clock tree trials on the r03 placement
     - 06615f4
     - clock tree
     - -0.090
     - -0.090
     - -0.029
     - 
     - not routed
     - 
     - 47% utilization
   * - r06 revision B patch placed on the base floorplan
     - a548bf5 with ``eco/level_rule.patch``
     - placement
     - +0.147
     - 
     - 
     - 
     - not routed
     - 103,124 synthesized
     - 
   * - r07 global route, mouths of the transpose channels blocked
     - 11c989d
     - global route stopped
     - +0.146 (after tree)
     - 0
     - +0.030
     - 97 after 25 passes, not converged
     - not routed
     - 
     - 
   * - r07 global route, transpose channels blocked whole
     - 3dadb24
     - global route stopped
     - +0.065 (after tree)
     - 0
     - +0.030
     - 63 after 25 passes, not converged
     - not routed
     - 
     - 
   * - r08 first route
     - 3609909, global route of eaed214
     - detailed route stopped after 4 passes
     - -4.279 (global route)
     - -274
     - -1.005
     - 0
     - 17,303 router violations after pass 3
     - 103,057 synthesized
     - 3,557,487 incl. macros, 48% utilization
   * - r09 first whole ``make signoff``
     - 63836dc, clean clone
     - GDS and a whole signoff run: SIGNOFF FAIL, every miss listed
     - -5.297 (signoff, func ss)
     - -421 (signoff)
     - -2.229 (ss), -0.829 (ff)
     - 0
     - 1,438 router violations after nine passes; 336 in the GDS
     - 103,048 synthesized, 119,880 placed
     - 1,008,472 cells, 47.6% utilization
   * - r10 trial, side channels 120 um, met1 0.45
     - branch ``trial/wide-channels`` (before bbb7fca)
     - global route stopped
     - -0.024 (after tree)
     - 
     - +0.031
     - not converged
     - not routed
     - 
     - 
   * - r11 trial, side-channel mouths blocked, met1 0.3
     - bbb7fca on branch ``trial/wide-channels``
     - global route
     - -6.356 (global route)
     - -89
     - -0.720 (ff)
     - 0
     - not routed
     - 
     - 
   * - r12 trial, tree buffers beside their loads
     - 90eff83 on branch ``trial/wide-channels``
     - global route
     - -1.209 (global route)
     - -60
     - -0.117 (ff)
     - 0
     - not routed
     - 
     - 
   * - r13 trial configuration in main, scan-enable tree by location, router to 32 passes
     - 7c71058
     - GDS, whole signoff run
     - -0.611 (sign-off)
     - -6.92
     - -0.476 (ss), -0.112 (ff)
     - 0
     - 0 router violations; DRC and LVS clean at sign-off
     - 122,669 with 65,735 taps
     - 1,025,200 of cells
   * - r13 ECO trial (``flow/scripts/eco.tcl``) on r13's routed database
     - 9dad394 with VDEC_ECO_BALANCE=0, which is bb99d0d's default (stage run by hand)
     - routed ECO
     - +0.002 (flow's extraction)
     - 0
     - 0.000
     - 0
     - see the record
     - 
     - 
   * - r14 two-depth clock gating, trial placement (netlist of c6d390b), tree and global route
     - c7e2fe7 (tree), 6bd702b (global route)
     - global route
     - -0.954 (global route); +0.179 after the tree
     - -25.9
     - -0.337 (ss), -0.370 (ff)
     - 0
     - not routed
     - 
     - 
   * - r14 same placement, trunk clear of macros, obstruction-aware tree, SRAM pins padded at global route
     - 463ad47
     - global route
     - -0.904 (global route); +0.157 after the tree
     - -22.9
     - -0.431 (ss), -0.375 (ff)
     - 0
     - not routed
     - 
     - 
   * - r14 the flow of c7e2fe7 on the RTL of d8e1fe2
     - d8e1fe2 (RTL), c7e2fe7 (flow)
     - clock tree
     - +0.170 after the tree; +0.896 placed
     - 0
     - +0.151 (ss), +0.031 (ff)
     - 
     - not routed
     - 
     - 
   * - r15 ``make signoff`` on a fresh clone (closure run)
     - 4a1df23
     - detailed route (no violation after 32 passes); antenna repair when recorded
     - -0.808 (global route); +0.123 after the tree; +0.896 placed
     - -10.49 (global route)
     - -0.839 (ss), -0.564 (ff) at global route
     - 0
     - 0 after 32 passes
     - 128,763 at global route
     - 
   * - r15 clock trials on copies of r15's databases (settling; spine regrouped)
     - 13522f2, 7ccdb38
     - global route
     - -0.506; -0.894
     - -9.19; -12.84
     - +0.079 / -0.199; +0.045 / -0.039 (ss / ff)
     - 0
     - not routed
     - 
     - 
   * - r16 revision B ECO (``make eco``) on copies of r14's tree and r15's global route
     - 91d7d91 (scripts), 4a1df23 (r15)
     - ECO splice and legalization, not routed
     - +0.215 (r14 tree); +0.192 (r15 global route), placement estimates
     - 0
     - +0.263 (ff, new flops only)
     - 
     - not routed
     - 191 and 195 added, 70 and 77 moved
     - 
   * - r17 placement trials on copies of r15's floorplan: the placer's repair virtual, trees for nets of many loads
     - b8791cf (flow), d8e1fe2 (RTL)
     - placement
     - +0.962 placed; loops 1.803 to 2.207
     - 0
     - +0.053 (ff, before the tree)
     - 
     - not routed
     - 
     - 3,537,586 incl. 9 macros
   * - r18 ``make signoff`` on a fresh clone (closure run 2), ended by the machine's shutdown in the ECO stage
     - 9329846, then 7459004 from global route
     - detailed route and antenna repair (results lost)
     - -0.863 (global route)
     - -20.561 (global route)
     - -0.047 (ff, global route)
     - 0
     - not read
     - 
     - 
   * - r19 ``make signoff`` on a fresh clone (closure run 3, leaf buffers), SIGNOFF FAIL
     - 572c883
     - GDS, ``signoff run`` and own checks
     - -0.144 (sign-off)
     - -0.281 (sign-off)
     - -0.013 (ff, sign-off)
     - 0
     - clean (sign-off drc, lvs)
     - 119,747 final without taps
     - 1,050,700 cells; die 7,599,893
   * - r20 trial, a clock buffer per group of at most 16 registers, on r20's placement
     - e63ad08 (content), separate folder
     - tree and global route
     - -1.735 (global route, no repair there); +0.201 after the tree
     - -8.811
     - -0.225 (ff, global route)
     - 0
     - not routed
     - 
     - 
   * - r20 ``make signoff`` on a fresh clone (closure run 4, buffer groups, repair at global route, ECO on max/min extraction), SIGNOFF FAIL
     - 8893950 (cloned at e63ad08, brought to 8893950 before global route; see the record)
     - GDS, ``signoff run`` and own checks
     - -0.065 (sign-off)
     - -0.065 (sign-off)
     - -0.0075 (ff, sign-off)
     - 0
     - clean (sign-off drc, lvs); 2 antenna nets
     - 124,911 final without taps
     - 1,111,800 cells; die 7,599,893
   * - r20 revision B: ``make signoff-b`` on r20's final database (the first ECO on a routed base), SIGNOFF FAIL
     - 010a845 in r20's clone
     - ECO to GDS, ``signoff run signoff/vdec_eco.toml`` and own checks
     - -1.192 (sign-off, engine 0's loop)
     - -35.2 (sign-off)
     - -0.008 (ff, sign-off)
     - 0
     - clean (sign-off drc, lvs); 0 antenna nets
     - 239 added or moved (own count; 211 by sign-off's goal); 125,136 final without taps
     - same outline
   * - r21 trial, the two-round ECO stage on r20's routed database
     - 6eee615, separate folder
     - ECO stage, round 1 (round 2 stopped with RSZ-0074)
     - +0.132 (ECO extraction)
     - 0
     - -0.015 (ff, ECO extraction)
     - 
     - 0 antenna nets
     - 
     - 
   * - r21 ``make signoff`` on a fresh clone (closure run 5, one-round ECO stage with margins, loop reserve and antenna cuts), SIGNOFF FAIL
     - 1b6341d to the detailed route, 1466215 from the ECO stage
     - sign-off
     - +0.070
     - 0
     - -0.026 (tt), -0.021 (ff)
     - 0
     - clean (sign-off drc, lvs); 0 antenna nets
     - 101,239 netlist; 125,954 placed
     - die 7,599,893
   * - r21 revision B: ``make signoff-b`` on r21's final database, stopped in the ECO's detailed route (DRT-0352)
     - 1466215
     - ECO splice and incremental global route (overflow 1)
     - 
     - 
     - 
     - 1 (met3, incremental route)
     - not routed
     - 179 added, 22 spares, 0 moved
     - 
   * - r21 trial, the ECO stage without the clock-net split (commit 26ad9ed) on r21's routed database
     - 26ad9ed, separate folder
     - ECO stage (no fill, no sign-off)
     - +0.078 (ECO extraction)
     - 0
     - -0.020 (ss), +0.019 (ff), ECO extraction
     - 
     - 0 antenna nets
     - 
     - 
   * - r22 trial, long clock nets parted once into 800 um groups, on r21's placement
     - c429f24, separate folder
     - global route
     - +0.173 (global route)
     - 0
     - -0.023 (ff)
     - 0
     - not routed; worst clock edge 0.954 ns (5 pins over)
     - 
     - 
   * - r22 trial, long clock nets halved down to 1300 um (8 loads), on r21's placement
     - 3a3478e's parting with an 8-load bound, separate folder
     - global route
     - +0.040 (global route)
     - 0
     - -0.037 (ff)
     - 0
     - not routed; worst clock edge 0.707 ns (none over)
     - 
     - 
   * - r22 trial, revision B with antenna repair allowing congestion, on r21's final database
     - f021e11, separate folder
     - ECO to GDS, cell count and loop checks
     - -0.707 (loop, ECO extraction)
     - 
     - 
     - 
     - 0 antenna nets
     - 274 added, 0 moved
     - same outline
   * - r22 ``make signoff`` on a fresh clone (closure run 6, long clock nets halved at the tree stage, ECO stage without the clock-net split), SIGNOFF FAIL
     - f021e11 to placement, 3a3478e to the detailed route, 7cca4d8 from the ECO stage
     - sign-off (revision B stopped in its ECO)
     - -0.174
     - -0.340
     - +0.087 (ss), +0.090 (tt), +0.063 (ff)
     - 0
     - clean (sign-off drc, lvs); 0 antenna nets
     - 101,239 netlist; 125,631 placed
     - die 7,599,893
   * - r23 routed-database ECO stage alone, with the clock trim and the mend, on r22's routed database
     - 0206ff3 to 0442c26, separate folder
     - ECO stage's detailed route, stopped (stalled at 434 violations after DRT-1231)
     - 
     - 
     - 
     - 
     - not finished; spread 0.961 to 0.776 ns on the stage's extraction with the trim
     - 
     - 
   * - r24 ``make signoff`` on a fresh clone (closure run 7, the ECO stage with the mend and the route retry), stopped
     - 52dcd09 (020183d from 00:47, revision B's ECO only)
     - ECO stage's detailed route, stopped (stalled at about 11,000 violations after DRT-1231 and the retry)
     - -0.140 (routed, before the ECO stage)
     - -0.178
     - -0.174 (ss), -0.075 (ff), routed, before the ECO stage
     - 0
     - 1 violation after the flow's route; not finished
     - 
     - die 7,599,893
   * - r24 trial, revision B's ECO on r24's routed database (before the flow's ECO stage)
     - 020183d, separate folder
     - the ECO's first detailed route, stopped with DRT-1231 at words[165]'s RESET_B (as revision A's ECO stage); its retry was running when the session ended
     - 
     - 
     - 
     - 
     - not finished
     - 202 added, 22 spares used, 0 moved
     - same outline
   * - r24 study, the routed-database ECO stage alone and pin access alone on copies of r24's routed database
     - 550089a, separate folder
     - ECO stage's detailed route (stopped again with DRT-1231 at the same pin, no cell beside it changed); pin access alone passes
     - 
     - 
     - 
     - 
     - not finished
     - 1,103 new or changed (ECO stage)
     - same outline
   * - r24 study 2, the plain detailed route on copies of r24's routed database, unchanged and with one register's wires taken off
     - 550089a, separate folders, 4 or 7 threads
     - detailed route of one to three iterations: DRT-1231 at words[165]'s RESET_B with nothing changed; with the register's six nets unrouted in a new session, 57 violations after the first iteration and no stop
     - 
     - 
     - 
     - 
     - not finished
     - none changed
     - same outline
   * - r25 the routed-database ECO stage with the route probe and the steps after it, on a copy of r24's routed database
     - r24's database (52dcd09); ECO stage at a306054's scripts, later steps unchanged to c583f4d
     - final database and GDS; signoff run passed slack (all but the pending setup row, removed) and 13 other groups, LVS, routing and IR drop pass, DRC and electrical unfinished at the record; own clock spread 0.914 ns (FAIL), reset check and scan shift PASS
     - +0.120 (ECO stage's extraction, before the mend)
     - 0
     - +0.117 (ss), +0.062 (ff), same extraction
     - 0
     - 0 after the stage's route (16,053 to 0 in 30 passes), 0 antenna nets after two rounds
     - 1,103 new or changed (ECO stage)
     - same outline
   * - r26 trial of the pin band guard, on a placement of the RTL before bac2453
     - 7efb8b1 to global placement, the guard scripts of 56455df from detailed placement, 4 threads
     - global route; worst pin band 34.0% after detailed placement, 33.9% after the tree (35.2% without the guard), 31.0% after global route
     - +0.086 (global route)
     - 
     - -0.095 (ff, global route, 6 endpoints)
     - 0
     - 
     - 
     - same outline
   * - r26 the eighth closure run: the changed register bridge and the pin band guard
     - bac2453 to global placement, 56455df from detailed placement
     - detailed route; the run ended with its machine in the route after the flow's antenna repair
     - -0.012 (global route)
     - -0.012
     - -0.029 (ff, global route, 9 endpoints)
     - 0
     - 3 after the detailed route (87,511 to 3 in 32 passes); 228 antenna nets before the flow's repair
     - 
     - same outline
   * - r27 the ninth closure run: the changed register bridge and the pin band guard from a fresh clone
     - 25a35a7, every stage on 14 threads
     - sign-off of both revisions; revision A SIGNOFF FAIL (setup -0.0067 ns at 1 endpoint; slew 2 pins at 0.757 ns open)
     - -0.0067 (sign-off, ss)
     - -0.0067
     - +0.057 (sign-off, ff)
     - 0
     - 0 after the detailed route (86,015 to 0 in 23 passes, both antenna rounds to 0) and after the ECO stage; DRC and LVS clean
     - 101,234 in the netlist
     - 1.118 mm2 of cells, same outline
   * - r28 the routed-database ECO stage with the mend's second setup step and the steps after it, on a copy of r27's routed database; revision B's ECO on its final database
     - r27's database (25a35a7) to detailed route; ECO stage and later steps at ed8610b, 14 threads; revision B with 02b290d's eco/eco.mk
     - sign-off of revision A: SIGNOFF FAIL on the stale setup row alone (setup passes), slew 2 pins at 0.757 ns open; revision B SIGNOFF OPEN (27 passed, DRC and LVS clean; setup -0.277 ns, 139 slew pins, 1 antenna net open; 321 cells against 300), after a first start killed for want of memory
     - +0.0456 (sign-off, ss)
     - 0
     - +0.057 (sign-off, ff)
     - 0
     - 0 after each of the ECO stage's routes; DRC and LVS clean (revision A)
     - 101,234 in the netlist
     - 1.118 mm2 of cells, same outline
   * - r29 the routed-database ECO stage with the mend repeated on its own route and the steps after it, on a copy of r27's routed database
     - r27's database (25a35a7) to detailed route; ECO stage and later steps at 3bb905b, 14 threads
     - sign-off of revision A: SIGNOFF PASS (30 passed); own check clock_skew 0.766 ns FAIL, the other own checks pass; revision B not made on this base
     - +0.0643 (sign-off, ss)
     - 0
     - +0.057 (sign-off, ff)
     - 0
     - 0 after each of the ECO stage's routes (the mend's second pass 195 to 0, its antenna round 51 to 0); DRC and LVS clean
     - 101,234 in the netlist
     - 1.118 mm2 of cells, same outline
   * - r30 the tenth closure run: the register file that keeps its handshake through a core reset, the whole flow from a fresh clone
     - c0b2ecd, 14 threads
     - sign-off of revision A: SIGNOFF FAIL, electrical only (slew 0.7545 ns at 8 pins of the quantization matrix's gated clock net ``_3793_``); own check clock_skew 0.831 ns FAIL, the other own checks pass; revision B's ECO stopped during its routes
     - +0.0453 (sign-off, ss)
     - 0
     - +0.050 (sign-off, ff)
     - 0
     - 0 after the detailed route (87,052 to 0) and after each of the ECO stage's routes; DRC and LVS clean
     - 105,546 in the netlist
     - 1.117 mm2 of cells, same outline
   * - r31 the clock gate copies after the detailed route on r30's routed database, with the routed-database ECO stage and the steps after it
     - r30's database (c0b2ecd) to detailed route; the hook, the ECO stage and later steps at 3c483f7, 14 threads
     - sign-off of revision A: SIGNOFF PASS (29 passed), on its second run, once the pending row for r30's slew miss was gone; own check clock_skew 0.836 ns FAIL, the other own checks pass; revision B's ECO (4990311, 12 threads) on its final database: SIGNOFF OPEN (28 checks passed; slack and electrical open), setup -0.136 ns, slew 140 pins over, own checks loop_reserve and clock_skew FAIL
     - +0.0511 (sign-off, ss)
     - 0
     - +0.048 (sign-off, ff)
     - 0
     - 0 after the copies' route and after each of the ECO stage's routes; DRC and LVS clean
     - 101,224 in the netlist
     - 1.117 mm2 of cells, same outline

Records
-------

* ``r01_trial_synthesis.rst``
* ``r02_regions_detail_place.rst``
* ``r03_placement.rst``
* ``r04_clock_tree.rst``
* ``r05_clock_balance.rst``
* ``r06_eco_trial.rst``
* ``r07_global_route.rst``
* ``r08_first_route.rst``
* ``r09_first_signoff.rst``, the first whole make signoff, and ``r09_route.png``
* ``r10_wide_channels.rst``, trials r10 to r12 on the clock's routed spread
* ``r13_clean_route.rst``, the routed trial configuration in main, and ``r13_route.png``
* ``r14_clock_structure.rst``, clock gating at two fixed depths, through the tree and global route, and ``r14_tree.png``
* ``r15_closure.rst``, the closure run of commit 4a1df23
* ``r15_clock_routed.rst``, the core clock's spread on global-route wires, the tree settled at global route and the spine's tree kept on one side of the transpose macro
* ``r16_eco_trial.rst``, the revision B ECO on copies of the clock-tree and global-route databases
* ``r17_loop_slack.rst``, the adaptation loops' slack at placement since r13 and the trials on the placer's repair
* ``rtl_freeze.rst``, the frozen RTL and the outline that it fixes
* ``r18_closure.rst``, the second closure run, ended before a final database
* ``r19_closure.rst``, the third closure run (leaf buffers, commit 572c883), its sign-off verdict, and ``r19_route.png``
* ``r20_closure.rst``, the fourth closure run (a clock buffer per group of registers, commit 8893950), its trials, its sign-off verdict, and ``r20_route.png``
* ``r20_revision_b.rst``, revision B made by ECO on r20's routed database, its sign-off verdict and own checks
* ``r21_closure.rst``, the fifth closure run (the routed-database ECO stage with margins, loop reserve and antenna cuts, commit 1466215), its trial, its sign-off verdict, and ``r21_route.png``
* ``r22_closure.rst``, the sixth closure run (long clock nets halved at the tree stage, commit 3a3478e), its trials, and revision B on r21's base
* ``r23_eco_stage.rst``, the routed-database ECO stage with a clock trim and a mend, run alone on r22's routed database
* ``r24_closure.rst``, the seventh closure run, stopped in the routed-database ECO stage's route after DRT-1231, revision B's trial on its routed database, and the cause of the stop
* ``r25_eco_stage.rst``, the routed-database ECO stage with the route probe on r24's routed database, and the steps after it
* ``r26_closure.rst``, the eighth closure run (the register bridge of bac2453 and the pin band guard of 56455df), the guard's trial, and ``r26_grt.png``
* ``r27_closure.rst``, the ninth closure run (commit 25a35a7 from a fresh clone), both revisions' sign-off, and ``r27_route.png``
* ``r28_eco_stage.rst``, the routed-database ECO stage with the mend's second setup step on r27's routed database, revision A's sign-off, and revision B's ECO on its final database
* ``r29_eco_stage.rst``, the routed-database ECO stage with the mend repeated on its own route on r27's routed database, revision A's sign-off, and ``r29_route.png``
* ``r30_closure.rst``, the tenth closure run (commit c0b2ecd from a fresh clone), revision A's sign-off, the start of revision B's ECO, and ``r30_route.png``
* ``r31_clock_gates.rst``, the clock gate copies after the detailed route on r30's routed database, revision A's sign-off (SIGNOFF PASS), revision B's ECO and sign-off, ``r31_route.png`` and ``r31_revb_route.png``
