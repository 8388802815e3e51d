Run r15: the core clock on global-route wires
=============================================

Run r15 is the flow of commit 4a1df23 from synthesis to global route. After
the tree the core clock is balanced on placement estimates (spread 0.430 ns
at ss, 0.198 ns at ff, own skew script), and on the global router's
estimates of the same tree it spreads to 1.696 ns at ss. This record finds
where the spread comes from and judges one fix at global route. Nothing
here is detail-routed or signed off.

Every figure below comes from a database of r15 (``4_cts.odb``,
``5_1_grt.odb``) or of a trial that starts from r15's ``4_cts.odb``, as
named in the tables. Arrivals are those of ``scripts/clock_skew.tcl`` (rising
edge, midway between early and late), which now takes the global router's
estimates on a database that has guides and no wires.

Cause
-----

``scripts/clock_growth.tcl`` times every pin of the ``clk`` tree on r15's
``5_1_grt.odb`` twice, once on placement estimates and once on global-route
estimates, so that the difference is the wires' alone, and
``scripts/clock_growth.py`` splits each sink's change along its path. The
sinks move by -0.141 ns (median), from -0.286 to +0.493 ns (5% to 95%).
Grouped by branch gate, whole branches move against each other:

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Change, median (5% to 95%)
     - Arrival on global route, median
   * - spine, east half
     - 1,963
     - +0.442 (+0.252 to +0.675) ns
     - 8.680 ns
   * - always enabled, west / east half
     - 383 / 293
     - -0.402 / -0.345 ns
     - 7.766 / 7.796 ns
   * - the other five halves
     - 12,724
     - -0.089 to -0.208 ns
     - 7.942 to 8.015 ns

The change does not lie in the leaf gates or their trees. Split by the
estimated length of each net of the tree, a stage (driver and net) changes
by about 0.01 ns on nets under 600 um (6,826 nets), and by 0.08 ns on
average, within -0.14 and +0.35 ns for nine in ten, on the 26 nets over
1,000 um. These are the trunk's spine net and the top nets of the branch
trees that the tree builder spreads across the die from each branch driver.

The spine's east half is late because of one net, which with its root
buffer adds 0.416 ns of the half's median 0.442 ns. Its branch gate and
driver stand at the middle of its leaf gates, west of the transpose macro
(1,832, 964 um), and the tree builder put the root of its tree east of the
macro (2,782, 1,323 um). The router takes that net round the north macro
row:

.. code-block:: text

   clk_trunk_u_branch_spine_u_gate_east_tree  2 pins, half-perimeter 1308 um
     routed 2801 um (met1/met2 1035, met3 994, met4 759, met5 14)
     capacitance 281 -> 481 fF, slew at the load 0.450 -> 1.014 ns at ss
     wire delay +0.341 ns, root buffer +0.075 ns at ss

The macros block met1 to met4, and the channel above the transpose macro
is full of IDCT logic, so the router goes round. The nets of the clock that
drive no sink keep 95% of their wire on met3 to met5, but this one and the
root net below it carry 2,170 of the 23,400 um that those nets have on met1
and met2, at 5.7 times met3's resistance. The always-enabled branch is early
because its long nets run north and south on met4, whose capacitance is 31%
below met3's, which the estimate assumes for every clock wire, and because
some of its leaf gates drive 150 to 190 um nets with 0.6 to 0.7 ns edges,
which gain most from a lighter load. Nets that drive sinks are routed
mostly on met1 and met2 (84% of their wire), since the router keeps the
clock's layers only for the nets that drive no sink, but they are short and
hardly change.

Directions that the data rule out:

* The estimate's layer. With ``set_wire_rc -clock -layers "met3 met4"``
  (met3 across, met4 up and down) the sinks move from +0.096 to +0.957 ns
  (5% to 95%) between that estimate and global route, a wider band than
  with met3 alone, because the detours and the met1/met2 runs stay.
* The tree builder's own knobs. The tree builder alone on r15's
  ``3_place.odb`` (trunk and gates as in the flow, no balancing) leaves 15
  nets over 1,000 um with the flow's arguments, and the same 15 with
  ``-distance_between_buffers 500``, with ``-distance_between_buffers 300
  -branching_point_buffers_distance 150`` or with
  ``-sink_clustering_max_diameter 200``. They are the nets from a branch's
  H-tree to its 8 to 16 leaf gates.

Fix
---

After antenna repair at global route, ``flow/scripts/post_global_route.tcl``
now settles the tree on the router's estimates, in three passes, each
routed incrementally before the next one measures
(``vdec_balance::settle`` in ``flow/scripts/clock_balance.tcl``). The target
is the registers' mean arrival, which the SDC's port budgets are counted
from. A branch that is early as a whole gets delay stages at its head. A
late branch loses delay stages from its head, down to the target, and
within a branch tree the parts that then become early get delay stages
further down. On the trunk a branch loses stages only while its earliest
sink stays within 0.12 ns of the target, because a trunk branch holds a
quarter of the sinks or more. The walk stops at the leaf gates. Antennas
are repaired once more afterwards, because a delay stage at the head of a
long net leaves the net ending at a small gate.

Results
-------

The trials run the global-route stage of the flow
(``make do-5_1_grt``) on a copy of r15's ``4_cts.odb``. The first (flow
scripts of commit aeac4cb) trimmed a branch only while all of its sinks
stayed within the threshold, and repaired no antennas after settling. The
second (commit 13522f2) is the flow as committed. Setup, hold and overflow
are the stage's own report on global-route estimates, and the spread and
mean are those of ``scripts/clock_skew.tcl`` over 15,363 registers and
SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - 
     - r15 ``4_cts.odb`` (placement)
     - r15 ``5_1_grt.odb``
     - first trial
     - second trial
   * - Spread at ss, all / 1% to 99%
     - 0.430 / 0.258 ns
     - 1.696 / 1.254 ns
     - 1.052 / 0.467 ns
     - 0.870 / 0.403 ns
   * - Spread at ff, all / 1% to 99%
     - 0.198 / 0.125 ns
     - 0.789 / 0.657 ns
     - 0.560 / 0.340 ns
     - 0.508 / 0.333 ns
   * - Mean arrival at ss / ff
     - 8.120 / 3.147 ns
     - 8.060 / 3.142 ns
     - 8.040 / 3.134 ns
     - 8.028 / 3.131 ns
   * - Setup at ss, worst / total
     - +0.123 ns
     - -0.808 / -10.488 ns (47)
     - -0.534 / -8.726 ns (44)
     - -0.506 / -9.190 ns (49)
   * - Hold at ss, worst / total
     - +0.120 ns
     - -0.839 / -35.988 ns (147)
     - +0.015 ns
     - +0.079 ns
   * - Hold at ff, worst / total
     - +0.030 ns
     - -0.564 / -125.661 ns (707)
     - -0.238 / -13.354 ns (154)
     - -0.199 / -12.012 ns (184)
   * - Delay stages on ``clk``
     - 3,350
     - 3,368
     - 3,633 (461 added, 196 removed)
     - 3,818 (567 added, 117 removed)
   * - Overflow, antenna nets left
     - 
     - 0, 2
     - 0, 21
     - 0, 0

The settling passes of the second trial report:

.. code-block:: text

   [INFO FLW-0963] Clock clk: 15363 sinks, latest at 9.108 ns, target 8.060 ns, 526 branches moved, 487 delay stages added and 60 removed
   [INFO FLW-0963] Clock clk: 15363 sinks, latest at 8.357 ns, target 8.060 ns, 128 branches moved, 80 delay stages added and 48 removed
   [INFO FLW-0963] Clock clk: 15363 sinks, latest at 8.315 ns, target 8.060 ns, 9 branches moved, 0 delay stages added and 9 removed

The branches' median arrivals at ss, 7.766 to 8.680 ns in r15's
``5_1_grt.odb``, lie between 7.988 ns (always enabled, east half) and
8.082 ns (spine, east half) in the second trial.

The spread still misses 0.7 ns at ss, set by a few sinks at either end.
The earliest is one register (``gen_engine[0].u_coef_buffer/init_done`` at
7.601 ns, 0.15 ns ahead of the next), which shares an always-enabled leaf
with an SRAM clock pin that its own delay stages hold at 8.108 ns. The pass
stops at the leaf gates, so it cannot part the two. The latest are
``u_dequant/capture`` registers at 8.45 to 8.47 ns, which were at most
8.315 ns when the last pass measured, before the second antenna repair and
its legalization. The worst setup path is now in engine 3
(``phase[2]`` to ``byte_select[10]``, -0.506 ns, -0.50 ns in r15 as well),
and the IDCT column pass, r15's worst at -0.808 ns, no longer fails. Setup
and hold at ff are left to the routed-database ECO.

What was not checked
--------------------

* The settled tree has not been detail-routed, extracted or signed off.
  Run r13's spread grew from 0.536 ns after the tree to 1.244 ns at
  sign-off, and how far the global router's estimates lie from the
  extracted wires was not measured here.
* The balance on global-route estimates follows small changes of place
  and route: between the last settling pass and the end of the stage the
  latest sinks moved from 8.315 to 8.471 ns.
* The settling adds 450 delay stages net, and the design area grows by
  2,395 um2 with them and the second repair's diodes. Their clock power
  and the idle power were not measured.
* The spine's east branch is late because of one detoured net. Moving its
  branch gate and driver next to its tree's root, or taking that net on
  trunk repeaters along a row clear of macros (as the trunk's legs are),
  would remove the cause rather than trim after it. The section below
  tries both.
* The tree's non-default rules stay off (GRT-0183). Whether a rule or a
  layer range that the router honours would keep the two detoured nets
  off met1 and met2 was not tried.
* A balance on the routed, extracted wires in a session of its own before
  the routed-database ECO (the disabled step in ``flow/scripts/eco.tcl``)
  was not tried.
* The settling runs at ss only. At ff it was not balanced on its own and
  only measured.
* ``scripts/clock_growth.tcl`` stops when the database or a Liberty file is
  missing, and ``scripts/clock_growth.py`` stops when a table is missing
  or a pin has no arrival (both seen to fail, with a missing database and
  a truncated table). The change to ``scripts/layout_parasitics.tcl`` was
  run on three global-route databases and one placement database. Its
  check for unannotated drivers was not seen to fail on a database with
  guides.

The spine's tree on one side of the transpose macro
---------------------------------------------------

The spine's east half held 157 leaf gates in two groups: 82 in the centre
column west of the transpose macro (x from 1,668 to 1,840 um) and 75 east
of it (x from 2,291 um). Their median put the branch gate and driver at
the macro's south-west corner, while the tree's root buffer stood east of
the macro (2,782, 1,322 um). Any tree
over both groups has to cross one of the two 80 um channels above and below
the macro, and in r15's global route both carry 76 to 100 met3 routes
across, so the router went round.

Two changes, both before the tree (``flow/scripts/pre_cts.tcl``):

* ``vdec_trunk::regroup_spine`` moves the spine's east leaves west of the
  transpose macro to the west half, whose tree reaches the centre column
  without crossing a macro. The east gate then stands at the middle of the
  east group, and its trunk leg passes below the macro, since the channel
  above it is the one that overflowed before (``pre_global_route.tcl``).
  The procedure stops the flow when the macro or either spine gate is
  missing (seen to fail with the transpose macro renamed in memory).
* ``vdec_clock::macro_leaves`` gives each SRAM clock pin that shares a
  leaf with registers a copy of that leaf gate (three pins in r15: the
  buffer macros' ``clk1`` beside ``init_done`` and ``slice_start``, and the
  transpose macro's ``clk0`` beside ``column_done``), so that balancing can
  part them.

The always-enabled branch's long nets on met4 (the second cause above) are
left to the settling at global route.

The trial runs the flow's tree and global-route stages (``make
do-4_1_cts`` and ``do-5_1_grt``, flow scripts of commit 7ccdb38) on a copy
of r15's ``3_place.odb``. Figures are from ``scripts/clock_skew.tcl`` and
the stages' own reports, as in the table above.

.. list-table::
   :header-rows: 1

   * - 
     - r15 ``5_1_grt.odb``
     - second trial (settled)
     - this trial, after the tree
     - this trial, global route
   * - Spread at ss, all / 1% to 99%
     - 1.696 / 1.253 ns
     - 0.870 / 0.403 ns
     - 0.356 / 0.248 ns
     - 0.639 / 0.348 ns
   * - Spread at ff, all / 1% to 99%
     - 0.789 / 0.656 ns
     - 0.508 / 0.333 ns
     - 0.184 / 0.122 ns
     - 0.308 / 0.145 ns
   * - Mean arrival at ss / ff
     - 8.060 / 3.142 ns
     - 8.028 / 3.131 ns
     - 7.390 / 2.864 ns
     - 7.258 / 2.818 ns
   * - Setup at ss, worst / total
     - -0.808 / -10.488 ns (47)
     - -0.506 / -9.190 ns (49)
     - +0.305 ns
     - -0.894 / -12.844 ns (58)
   * - Hold at ss
     - -0.839 ns
     - +0.079 ns
     - +0.073 ns
     - +0.045 ns
   * - Hold at ff, worst / total
     - -0.564 / -125.661 ns (707)
     - -0.199 / -12.012 ns (184)
     - +0.029 ns
     - -0.039 / -0.107 ns (6)
   * - Delay stages on ``clk``
     - 3,368
     - 3,818
     - 2,853 (both clocks)
     - 3,311
   * - Overflow, antenna nets left
     - 0, 2
     - 0, 0
     - 
     - 0, 0

Before balancing after the tree, the latest sink arrives at 7.391 ns at
ss (8.101 ns in r15), so the balancing adds about 500 fewer delay stages
and the mean insertion falls by 0.73 ns. On global-route estimates the
settling starts from a latest sink 0.52 ns after the target rather than
1.05 ns:

.. code-block:: text

   [INFO FLW-0963] Clock clk: 15363 sinks, latest at 7.803 ns, target 7.285 ns, 519 branches moved, 463 delay stages added and 66 removed
   [INFO FLW-0963] Clock clk: 15363 sinks, latest at 7.606 ns, target 7.285 ns, 137 branches moved, 98 delay stages added and 39 removed
   [INFO FLW-0963] Clock clk: 15363 sinks, latest at 7.614 ns, target 7.285 ns, 13 branches moved, 7 delay stages added and 6 removed

``scripts/clock_growth.tcl`` on the trial's ``5_1_grt.odb`` moves the
sinks from placement to global-route estimates by -0.132 ns (median),
from -0.282 to +0.127 ns (5% to 95%), where r15 ranged up to +0.493 ns.
The east driver's net now routes at its estimate. The detour is now on
the trunk leg ahead of the east gate, which the router took down the
centre channel, east along the bottom edge of the south macro row and up
between engine 3's two buffer macros:

.. code-block:: text

   clk_trunk_u_branch_spine_u_gate_east_tree     2 pins, half-perimeter 862 um
     routed 856 um (met3 573, met4 283), wire delay -0.001 ns
   clk_trunk_u_branch_spine_u_gate_east_down_1_net  half-perimeter 867 um
     routed 1994 um (met1/met2 338, met3 876, met4 697, met5 83)
     capacitance 186 -> 354 fF, wire delay +0.104 ns, +0.247 ns after the next repeater

A clkbuf_16 repeater drives that detour, and the edge at its load is
0.56 ns, where r15's driver net reached 1.01 ns. The spine's east half
now has a median of 7.318 ns against 7.234 to 7.285 ns for the other
seven halves. The register that shared a leaf with an SRAM pin
(``gen_engine[0].u_coef_buffer/init_done``) is at 7.206 ns, no longer the
earliest. The earliest sinks are IDCT row registers in the spine's west
half (6.974 ns), and the latest are IDCT row registers of the east half
(7.614 ns) and ``u_dequant/rd_addr_b[10]`` (7.517 ns).

Setup at ss is worse than in the settled trial. We timed the three worst
paths on both databases with the same estimates. The worst
(``u_idct/u_row/weight[2][3]`` to ``g_lane[1].product[2][25]``, -0.894 ns
here and -0.238 ns in the settled trial) sees the same clock skew in both,
within 0.04 ns. Its data path is 0.62 ns longer because one net on it
(``net13862``, from a placement buffer west of the transpose macro to one
east of it, 742 um half-perimeter, both ends where they were) was routed
2,249 um long, against 1,311 um in the settled trial. The second (IDCT
column pass, -0.685 against -0.448 ns) runs from the spine's east half to
a register of the centre column and loses 0.13 ns to skew and 0.10 ns to
its data path. The third (engine 3, -0.503 ns) is the settled trial's
worst and is unchanged. Hold at ff is nearly met, and the adaptation
loops at ss (+0.267, -0.001, -0.168, -0.314 ns) are within 0.08 ns of the
settled trial's.

Not checked in this trial:

* The two changes ran together in one trial, and their effects are told
  apart only by the nets and sinks above.
* The trunk leg's detour round the south macro row was not removed. Both
  channels past the transpose macro are full, so a leg through met5 over
  the macro or a branch driver fed from the south engine row would be the
  next things to try.
* The setup loss on ``net13862`` was not traced further. Whether the
  tree's buffers in the centre column crowd its route, or the router
  varies this much between runs, is open.
* The new leaf gates are made before the tree, after ``make flow-checks``
  reads ``3_place.odb``, so the clock-gate check
  (``scripts/check_clock_gates.tcl``) does not see them. Gate-level
  simulation, scan shift and idle power were not run on the trial's netlist.
* Nothing was detail-routed, extracted or signed off.
