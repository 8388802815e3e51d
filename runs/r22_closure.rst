Run r22: the sixth closure run, with the long clock nets halved at the tree stage
================================================================================

``make signoff FLOW_CORES=14 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` on a
fresh clone of commit f021e11, from an empty build folder, started at 07:15
UTC. Its global route read 0.870 ns at the clock nets (below), so the run
was stopped there at 07:50, brought to commit 3a3478e, its outputs from the
tree stage on deleted, and started again with the same command; make went
on from ``3_place.odb``. The two commits differ only in
``flow/scripts/clock_balance.tcl`` and ``flow/scripts/post_cts.tcl``,
which only the tree stage reads, so synthesis, floorplan and placement ran
on the content of 3a3478e as well as f021e11, and every stage from the
tree on ran on 3a3478e.

The routed-database ECO stage then stopped in its placement check
(DPL-0033): after the legalization with unchanged cells locked, a new cell
abutted the locked tie cell ``branch_always_always35_tie`` inside its
padding (DPL-0011). Commit 7cca4d8 legalizes again with every cell free
when that check fails. The clone was brought to it and the same command
started again at 11:36; make went on from ``5_2_route.odb``, and the ECO
stage and everything after it ran on 7cca4d8.

Against run r21 it changes four things:

- The tree stage halves the tree builder's long clock nets (below).
- The routed-database ECO stage no longer splits clock nets (26ad9ed).
- That stage repairs hold to 0.08 ns instead of 0.03 ns.
- Antenna repair in that stage and in revision B's ECO passes
  ``-allow_congestion``.

The long clock nets
-------------------

A trial of the ECO stage without its clock-net split, on run r21's routed
database (record of run r21), left 51 clock load pins over 0.75 ns at ss
on the extracted wires, the worst at 1.414 ns::

    clock_delay_2912/A                      0.75    1.41   -0.66 (VIOLATED)
    clkload2/A                              0.75    1.10   -0.35 (VIOLATED)
    clkbuf_2_0_0_clk_trunk_u_branch_always_u_gate_tree/X    0.75    0.88   -0.13 (VIOLATED)

They are the last nets of the always-enabled branch's tree. That branch
has 49 leaf gates west of the spine (38 east) spread over the die's
height, and the tree builder stops at 15 sinks a net, so
``clknet_2_2_0_clk_trunk_u_branch_always_u_gate_tree`` drove 23 loads over
x 51 to 1,631 um and y 1,226 to 1,787 um from one clkbuf_16. The stage
reports now give the worst edge at the clock nets' loads, so the tree can
be judged at global route.

Three ways of parting those nets were tried at the tree stage and global
route on run r21's placement (8 to 14 threads, separate folder):

.. list-table::
   :header-rows: 1

   * - Parting (tree stage)
     - Buffers
     - Balancing target at ss (ns)
     - Setup at ss, global route (ns)
     - Worst clock edge, global route (ns)
   * - none (run r21)
     - 0
     - 7.984
     - -0.039
     - not reported
   * - halves down to 900 um, every net
     - 70 on 17 nets
     - 8.792
     - stopped at the tree
     -
   * - once, into groups of at most 800 um, nets of 8 loads over 1400 um
     - 29 on 6 nets
     - 8.285
     - +0.173
     - 0.954 (5 pins over 0.75)
   * - halves down to 1300 um, nets of 8 loads
     - 18 on 6 nets
     - 8.347
     - +0.040
     - 0.707 (none over)

Halving every net to 900 um put up to three more stages in front of the
branch's spare registers, and the balancing delayed the whole clock to
them. The one-level parting left the driver's own net as long as before,
with nine loads. Commit 3a3478e takes the halving at 1300 um and lowers
the bound to 6 loads, since the 0.707 ns net (the east branch's
``clknet_2_3_0``) has seven.

Revision B on run r21's base
----------------------------

With ``repair_antennas -allow_congestion``, ``make eco`` on run r21's
final database (5 threads, separate folder, commit f021e11's content)
routed to GDS. The detailed route after the first antenna round, which
stopped run r21's revision B with DRT-0352, went through, and three rounds
left no net over the ratio::

    cells: 179 added, 22 spares used, 0 moved, 1 resized in place, 0 removed
    antenna repair rounds: 3, nets still over the ratio: 0
    PASS eco cells: 274 added, 0 moved, 0 removed (274 of at most 300), 1 resized in place
    FAIL loop timing: worst loop slack -0.707 ns

The loops read -0.446, -0.045, -0.707 and -0.370 ns (engines 0 to 3) on
the ECO's extracted SPEF, against 1.248, 1.558, 1.446 and 1.644 ns in run
r21's loop reserve check on the base, so the rule costs them 1.6 to 2.2 ns
here. The route took 64 minutes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss (ns)
     - Hold (ns)
     - Clock and loops
   * - Tree (placement estimates)
     - +0.271
     - +0.094 ss, +0.031 ff
     - 6 nets halved by 20 buffers; balancing target 7.982 ns; mean 7.999 ns; loops 1.515 / 2.071 / 2.049 / 1.683
   * - Global route
     - +0.038
     - -0.027 ss (1), -0.078 ff (23)
     - worst clock edge 0.793 ns (2 pins over); mean 7.857 ns; loops 0.607 / 1.220 / 1.250 / 0.879
   * - Routed, extracted (max / min rules), before the ECO stage
     - -0.263 (4)
     - -0.309 ss (22), -0.073 ff (25)
     - worst clock edge 0.738 ns (none over); mean 7.807 ns; loops 0.583 / 1.484 / 1.464 / 1.075
   * - After the routed-database ECO stage
     - -0.174 (2)
     - +0.089 ss, +0.062 ff
     - worst clock edge 0.738 ns (none over); loops 0.988 / 1.516 / 1.353 / 1.156

The first tree stage, on f021e11 (one-level parting), read setup -0.039 ns
and a worst clock edge of 0.870 ns (6 pins over) at global route, which is
why the run was restarted there.

The detailed route took 1 h 39 min on 14 threads and ended with one short
on met2 between two nets of engine 1's codeword unit, which the ECO stage's
route cleared. The ECO stage repaired 657 nets over the slew or
capacitance limit less the margins (535 cells resized, 149 buffers), 27
setup endpoints (9 buffers, 7 resized) and hold with 31 buffers, moved or
changed 955 cells, routed 2,290 nets again with no violation, and left no
net over the antenna ratio after three rounds (47 min in all).

Two clock-gating checks of the dequantizer's leaf gate ``_2107_`` miss by
0.174 ns at ss after the ECO stage's route, where the stage's repair had
met them before it. The path runs from engine 3's ``phase[0]`` across the
die through 20 buffers and the dequantizer's read select into the gate's
enable, and the leaf gate is clocked 1.2 ns before the registers (6.91
against 8.10 ns)::

    gen_engine[3].u_engine/phase[0]$_DFFE_PN0P_/Q   8.95
    u_dequant/u_reader/_176_/Y                      14.24
    rebuffer33801/X (sky130_fd_sc_hd__buf_4)        18.19
    u_dequant__2107__split2/GATE                    19.09   required 18.92, slack -0.17

Sign-off
--------

The flow reached GDS at 12:26 UTC (ECO stage 47 min, fill and finish
4 min). ``signoff run signoff/vdec.toml`` on the final database::

    SIGNOFF FAIL vdec (not signed off): 27 passed; failed: clocks; open: slack, electrical
    FAIL  clocks     16 of 17 items passed; pending/*: nothing fails under the pending row vdec:clocks: remove the row
    OPEN  slack      setup/func/ss_100C_1v60: -0.1743 ns, gen_engine[3].u_engine/phase[0]$_DFFE_PN0P_/Q to u_dequant__2107__split2/GATE; 2 of 33032 endpoints miss
    OPEN  electrical slew/func/ss_100C_1v60: 6 pins over; worst fanout15_leaf_18/A 0.9439 ns (at most 0.75), ANTENNA_2548/DIODE 0.9438 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r21
     - Run r22
   * - Setup at ss / tt / ff (ns)
     - +0.070 / +3.472 / +4.361
     - -0.174 (2) / +3.220 / +4.209
   * - Hold at ss / tt / ff (ns)
     - +0.143 / -0.026 (2) / -0.021 (13)
     - +0.087 / +0.090 / +0.063
   * - Removal at ss / tt / ff (ns)
     - passes
     - +0.635 / +0.250 / +0.123
   * - Port skew at ss (ns)
     - 0.792 (1 over)
     - 0.367
   * - Clock-pin slew at tt (ps)
     - 107
     - 104
   * - Slew pins over 0.75 ns at ss
     - 58, worst 1.005 ns (clock)
     - 6, worst 0.944 ns (signal; clock worst 0.738)
   * - Own clock spread at ss / ff (ns)
     - 1.042 / 0.515
     - 0.903 / 0.348
   * - Loop reserve (ns)
     - 1.248
     - 1.165
   * - Idle power
     - 6.7%
     - 7.4% (5.327 of 72.315 mW)
   * - Power, IR drop
     - 147.8 mW, 0.233%
     - 147.4 mW, 0.227% VDD / 0.240% VSS

Antenna, DRC, LVS, routing, IR, power, bench (144.18 Msample/s),
coverage, mutants, equivalence, gate-level simulation and crossings pass.
The own checks pass except the clock spread: reset check, scan shift
(2,047 bits per chain), engine and IDCT pass proofs, loop reserve,
utilization and idle power. The clocks failure is the pending row itself,
which is removed. ``make handoff`` wrote revision A's views in the clone,
and their read-back found every driver annotated (worst slack at tt
+3.230 ns setup, +0.091 ns hold).

The spread at ss runs from 7.046 ns at the transpose macro's ``clk0`` and
7.11 ns at the IDCT row pass's even sums to 7.949 ns at engine 2's
coefficient buffer ``clk1`` and 7.84 to 7.86 ns at the dispatcher's far
registers, which sit on the always-enabled branch that the tree stage
halved. The six slew pins are on ``fanout15_trunk1_3_net``, a buf_16
driving three leaf buffers and a buffer over about 1,000 um, which gained
two antenna diodes in the ECO stage's antenna rounds, after that stage's
slew repair.

Revision B (``make signoff-b``) started on the final database at 13:13
and was stopped during its ECO at the end of the session, so this run
gives revision B no figures.
