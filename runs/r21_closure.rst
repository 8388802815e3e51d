Run r21: the fifth closure run, with the routed-database ECO stage in two rounds
===============================================================================

``make signoff FLOW_CORES=14 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` on a
fresh clone of commit 1b6341d, from an empty build folder, started at 23:58
UTC. During its detailed route the clone was brought to commit 6eee615
(the two-round ECO stage). That stage stopped in a trial (below), so the
run was stopped at the start of its fill-cell stage, brought to 9e4cc2b
and started again with the same command; make went on from
``5_2_route.odb``. That ECO stage (two rounds) left 12 nets without wires
(below), which the loop reserve check found, so the run was stopped again
during revision A's checks, brought to commit 1466215 (one round), its
outputs after ``5_2_route.odb`` deleted, and started again with the same
command. Every stage up to the detailed route therefore ran on the content
of 1b6341d, and the ECO stage and everything after it on 1466215, which
also carries the revision-B ECO changes (``eco/splice.tcl``) and the loop
checks that fail on unannotated wires (``eco/timing.tcl``,
``scripts/loop_reserve.tcl``).

The run does not repeat run r20, although the flow's inputs and the thread
count (14) are the same. Global placement already differs (HPWL 2.901e6
against 2.916e6 um at its last iteration, 475), and the stages after it
drift apart: setup after placement +0.218 ns against +0.962, mean clock
arrival at ss after the tree 7.998 ns against 7.450. So the flow is not
reproducible between two clones, which this record lists as a weakness.

The ECO stage
-------------

Run r20 left, after its one-round ECO stage, one setup endpoint
(-0.065 ns), one hold endpoint at ff (-0.0075 ns), 48 slew pins and two
nets over the antenna ratio. The causes found in its database:

- The fill-cell stage receives neither ``SETUP_SLACK_MARGIN`` nor
  ``HOLD_SLACK_MARGIN`` from the flow's settings, so the stage's repairs ran
  without margins (its log shows ``repair_timing -setup`` and ``-hold``
  without them). Hold stopped at +1 ps on the stage's estimates.
- The slew list skipped port pins (``scan_out[6]``, 0.860 ns), since the
  stage looked each pin up with ``get_pins`` only.
- 46 of the 48 pins are on two clock nets of the always-enabled branch,
  ``clknet_2_1_0_..._always_u_gate_east_tree`` (a clkbuf_16 whose ten loads
  spread over 770 x 770 um, with 31 antenna diodes) and its neighbour.
  repair_design does not touch clock nets.
- The two antenna nets carry 44 and 23 diodes and still break the ratio
  (``net30986``: 9,408.75 against 8,338.04 on met3). The router refuses more
  diodes on them (GRT-0243), so more rounds alone would not help.

Commits 6eee615 and 9e4cc2b make the stage two rounds of: extraction at
ss and ff, slew and capacitance on signal and port nets over the limit less
20%, a clock buffer for the far loads (and their diodes) of a clock net over
the limit itself, a buffer cutting each net left over the antenna ratio,
setup repair with the loop registers held to the 0.9 ns reserve (a pin
clock uncertainty of 0.375 + 0.75 ns on their clock pins), hold repair, a
delay cell for each hold endpoint still short of the margin, legalization
with unchanged cells locked, and an incremental route with up to three
antenna rounds. The margins are set in the stage (0.15 ns setup, 0.03 ns
hold).

A trial on run r20's routed database (6 threads) took four starts:

- insert_buffer crashed in odb's name maker on the hierarchical database
  unless given a name, and with SIGFPE in the legalizer when called after
  a global route and before any repair_design; both are avoided now.
- With the 0.6 ns bar for clock nets too, 37 clock nets were found, most of
  them leaf nets of one to four registers, so clock nets are judged at the
  limit itself (2 nets).
- A step that delayed the registers arriving more than 0.6 ns before the
  latest one was tried and left out: after the clock buffer the latest
  arrival rose from 7.637 to 7.881 ns, and the step would have delayed
  10,622 registers on 3,463 clock nets.
- Round 1 then gave setup +0.132 ns, hold at ss +0.065 ns and at ff
  -0.015 ns (3 endpoints), no antenna net (27, 4, 2, 0 over three rounds),
  no clock net over 0.75 ns, and engine 0's loop at 0.881 ns against
  0.699 after r20's stage. Round 2 stopped in repair_design with RSZ-0074
  on a global route made anew after the first detailed route, so commit
  9e4cc2b estimates round 2's changes from placement.

The run's second start (two rounds, commit 9e4cc2b, 14 threads, 44 min):

.. list-table:: ECO stage, slow corner with maximum RC and fast with minimum RC, flow SDC
   :header-rows: 1

   * - Figure
     - Before
     - After round 1
     - After round 2
   * - Setup at ss (ns)
     - -0.278 (9)
     - +0.076
     - +0.050
   * - Hold at ss (ns)
     - -0.139 (2)
     - +0.146
     - +0.066
   * - Hold at ff (ns)
     - -0.063 (39)
     - -0.019 (13)
     - -0.037 (13)
   * - Loop slack, engine 0 (ns)
     - 0.327
     - 1.011
     - 0.997
   * - Clock clk at ss, arrival (ns)
     - 6.818 to 8.061
     - 6.866 to 8.565
     - 6.786 to 8.966
   * - Nets over the antenna ratio
     -
     - 0
     - 0

Round 1 repaired 605 signal nets (523 cells resized, 73 buffers), split
three clock nets of the always-enabled branch (7, 1 and 2 far loads),
repaired 63 setup endpoints and inserted 6 hold buffers for 126 hold
endpoints; 1,872 nets were routed again. Round 2 found the same three
clock nets over the limit and split them again (2, 1 and 1 loads),
inserted 15 hold buffers, and routed 171 nets. No hold endpoint was short
of the margin on the stage's estimates, so no delay cell was placed.

Three things went wrong. Round 2's repairs made 12 nets (its clock
buffers' and hold buffers' outputs, for example ``eco_split33933``) that
never got a wire: the router's incremental mode started after them, and
with no global route made anew the router did not know them. Sign-off
would have read them as opens; ``scripts/loop_reserve.tcl`` failed on them
("12 drivers with loads have no parasitics"), so commit 1466215 keeps one
round and the stage ran again. The clock buffers did not bring those nets under
the limit, and they made the branch's latest registers later by 0.9 ns
(8.061 to 8.966 ns at ss), which the clock spread check pays for. And hold
at ff, met on the estimates, misses on the extracted wires at 13
endpoints: the estimates of the rerouted nets and clocks are not the
routed ones. The clock-net split should go, and the always-enabled
branch's level-2 nets need shorter wires in the tree stage itself.

The run's third start (one round, commit 1466215, 14 threads, 47 min for
the stage) gave the "after round 1" column again: setup +0.076 ns at ss,
hold +0.146 ns at ss and -0.019 ns at ff (13 endpoints) on the stage's own
extraction, no antenna net, and engine 0's loop at 1.011 ns.

Sign-off and own checks
-----------------------

``signoff run signoff/vdec.toml -j 8 --record`` (48 min)::

    SIGNOFF FAIL vdec (not signed off): 26 passed; failed: antenna, clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, record

    FAIL  antenna      fail pending/*: nothing fails under the pending row vdec:antenna: remove the row
    OPEN  electrical   slew/func/ss_100C_1v60: 58 pins over; worst eco_split33807/A 1.005 ns (at most 0.75), ANTENNA_2771/DIODE 1.005 ns
    OPEN  slack        hold/func/tt_025C_1v80: -0.026192 ns, u_dequant/u_quant_matrix/words[655]$_DFFE_PN0P_/Q to u_regs/slices[18]$_DFF_PN0_/SCD; 2 of 32069 endpoints miss
                       hold/func/ff_n40C_1v95: -0.021 ns, same path; 13 of 32069 endpoints miss, by 0.1191 ns in all (and the same in shift)
    FAIL  clocks       port_skew/func/ss_100C_1v60/clk: 0.79155 ns (at most 0.5), u_dispatch/slice_start$_DFF_PN0_/CLK at 8.552, mean 7.76

The antenna rule passes on every net; the check failed only on its
pending row, which is removed. Setup passes at every corner and in both
modes (+0.070 ns at ss). DRC, LVS, routing, IR drop (0.233%), power
(147.8 mW), bench (144.18 Msample/s), coverage, mutants, equivalence and
gate-level simulation pass; clock-pin slew is 107 ps at tt.

.. list-table:: Revision A, run r20 against run r21
   :header-rows: 1

   * - Figure
     - r20
     - r21
   * - Setup at ss (ns)
     - -0.065 (1)
     - +0.070
   * - Hold at tt / ff (ns)
     - +0.010 / -0.0075 (1)
     - -0.026 (2) / -0.021 (13)
   * - Slew pins over 0.75 ns at ss
     - 48 (worst 0.860)
     - 58 (worst 1.005)
   * - Nets over the antenna ratio
     - 2
     - 0
   * - Port skew at ss (ns)
     - 0.273
     - 0.792
   * - Clock spread at ss (own, ns)
     - 0.825
     - 1.042
   * - Loop reserve (own, ns)
     - 0.822
     - 1.248
   * - Idle power (own)
     - 6.7%
     - 6.7%

Own checks: reset check, utilization, scan shift (2,047 bits per chain),
engine proof, IDCT pass proof, loop reserve (1.248 ns, PASS) and idle
power (4.871 of 72.656 mW, 6.7%, PASS) pass; the clock spread fails at
1.042 ns at ss (7.180 to 8.222 ns, mean 7.573), 0.515 ns at ff.

The loop figures, the antenna rule and setup are what the new stage
gained. The slew, port skew and clock spread misses come from its clock
buffers, which sit on the always-enabled branch whose registers they made
later; ``u_dispatch/slice_start`` and the worst slew pin are behind them,
and the hold misses end at registers of the same branch (``u_regs``). The
next run takes the clock-net split out and shortens those level-2 clock
nets in the tree stage, where their length comes from.

Revision B
----------

``make signoff-b`` then ran in the same clone (commit 1466215, which
carries the ECO's module instances for new paths, the repair that leaves
base cells alone, and the loop checks that fail on unannotated wires).
The splice found every point, added 179 cells, used 22 spares and moved no
base cell (``eco_splice.txt``), and the incremental global route of its
375 nets ended with an overflow of 1 on met3. The detailed route then
stopped::

    [WARNING GRT-0115] Global routing finished with congestion.
    [ERROR DRT-0352] Input route guides are congested.

So ``make eco`` wrote no final database, and ``signoff run
signoff/vdec_eco.toml`` and the own checks in the patched copy failed for
want of it (SIGNOFF FAIL, 5 passed: lock, design, bench and others that
need no layout; the bench gave 144.18 Msample/s again). The same ECO script
on run r20's base, made while this run went on, routed without overflow
and gave 209 cells added and 0 moved, every wire annotated in the flow's
SPEF, and loop slack of -0.999, -1.248, -0.374 and -0.861 ns in engines 0
to 3 (``eco/timing.tcl``). Revision B therefore has no sign-off from this
run. The ECO's incremental global route needs to clear its overflow (more
congestion iterations, or a retry with the overflowing net's guides
widened) before its detailed route starts.

Trial without the clock-net split
---------------------------------

Commit 26ad9ed takes the clock-net split out of the ECO stage. Its stage
alone was run in a separate folder on this run's ``5_2_route.odb``
(6 threads, 63 min), with the stage's own extraction (max RC at ss, min RC
at ff, flow SDC):

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (with the split)
     - Trial (without it)
   * - Setup at ss (ns)
     - +0.076
     - +0.078
   * - Hold at ss (ns)
     - +0.146
     - -0.020 (2 endpoints)
   * - Hold at ff (ns)
     - -0.019 (13)
     - +0.019
   * - Clock clk at ss, arrival (ns)
     - 6.866 to 8.565
     - 6.819 to 8.114
   * - Loop slack, engine 0 (ns)
     - 1.011
     - 1.023
   * - Nets over the antenna ratio
     - 0
     - 0

The latest arrival falls back by 0.45 ns and hold at ff is met, which
bears out the split as the cause of r21's hold, port skew and spread
misses. ``scripts/clock_skew.tcl`` on the trial's ``5_2_eco.odb`` (before
the fill cells, which carry no clock) gives a spread of 0.664 ns at ss
(7.187 to 7.851 ns, mean 7.573) and 0.386 ns at ff, within the 0.7 ns
target. Two hold endpoints at ss now miss on the stage's estimate. No
sign-off was run on the trial, so its slew and port skew are not known,
and the always-enabled branch's long clock nets are expected over the
slew limit again, as in run r20.
