Run r15: the first closure run on the two-depth clock gating
============================================================

``make signoff FLOW_CORES=10 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` on a
fresh clone of commit 4a1df23, from an empty build folder. It is the first
run through detailed routing since r13, and the first of the RTL of commit
d8e1fe2 (branch gates in the RTL, registered IDCT inputs, ECO splice
wires) with the flow of the clock restructure (``runs/r14_clock_structure.rst``).
It started at 22:01 UTC.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss (ns)
     - Hold (ns)
     - Other
   * - Placement
     - +0.896
     - +0.051 (ff, ideal clocks)
     - loops 0.91 to 1.35 ns
   * - Tree (placement parasitics)
     - +0.123
     - +0.120 ss, +0.030 ff
     - 3,367 delay stages; mean arrival 8.119 ns at ss and 3.146 ns at ff;
       loops 0.70 to 1.13 ns
   * - Global route
     - -0.808 (47 endpoints, -10.49 total)
     - -0.839 ss (147), -0.564 ff (707)
     - no overflow; core spread 1.696 ns at ss and 0.789 ns at ff
       (``scripts/clock_skew.tcl`` on the router's estimates); 16 SRAM clock
       pins padded; loops -0.30 to +0.20 ns
   * - Detailed route
     - not measured yet
     -
     - no violation after 32 passes (95,210 after the first, 4 h 10 min);
       302 antenna nets before the first repair; the first repair's
       reroute had 75 violations left after 5 passes when the run ended

The stage figures come from the flow's own reports
(``vdec_place_summary.txt``, ``vdec_cts_summary.txt``,
``vdec_grt_summary.txt``) and, at global route, from the run record of the
clock on global-route wires (``runs/r15_clock_routed.rst``), which took
r15's databases apart stage by stage.

Run times on 10 threads: synthesis 2 min 41 s, floorplan 40 s, placement
14 min, the tree 9 min 11 s, global route 19 min 18 s.

Detailed routing
----------------

The router started higher than in r13 (95,210 violations after the first
pass against 81,333) and was slower to converge (166 after 13 passes
against 87). The late violations were shorts and spacing on met1 inside the
engines' codeword logic, at the south engines (y under 200 um) and at x of
about 200, 1,800 and 2,000 um. It reached zero at the 32nd and last pass::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO GRT-0012] Found 302 antenna violations.

The first antenna repair's reroute went from 14,130 violations to 75 in
five passes (45 minutes) and stood there when the run was ended at
03:54 UTC, before ``5_2_route.odb`` was written. So the run has no routed
database, no extraction, no routed-database ECO stage and no sign-off. Its
placement, tree and global route are reproduced by the flow of commit
4a1df23 and are the databases of the trials in ``runs/r15_clock_routed.rst``
and ``runs/r17_loop_slack.rst``.

What it decided
---------------

* Detailed routing of this floorplan on 10 threads takes about four hours
  to reach no violation, and each antenna round close to an hour, against
  2 h 46 min for all of r13's routing. The late violations sit in the
  engines' codeword logic, the same cells whose spread cost the loops their
  slack (``runs/r17_loop_slack.rst``).
* A whole ``make signoff`` does not fit beside other work in less than
  about seven hours on this machine: the next closure run has to start
  first, with every fix judged at placement and global route already in.
* Not measured here: setup, hold, removal, clock-pin slew, port skew, slew
  and antennas on routed wires, the routed clock spread and the loop
  reserve. The flow has changed since (settling at global route, the
  regrouped spine, trees for large fan-out nets with the placer's repair
  kept virtual), so the next run measures them on that flow.
