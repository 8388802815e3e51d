Run r18: the second closure run
===============================

The run did not finish: its machine was shut down during the fill stage's
routed-database ECO (hold repair), after detailed routing and antenna
repair had written ``5_2_route.odb``, and its build folder was lost with
it. It has no final database, no ``signoff run`` and no own checks. Its
figures below are those read from its logs while it ran. Run r19 was made
instead (``r19_closure.rst``).

``make signoff FLOW_CORES=14 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` on a
fresh clone of commit 9329846, from an empty build folder, started at 04:34
UTC. It is the first run through detailed routing of the flow with the
loop fix of run r17 (``GPL_KEEP_OVERFLOW = 0`` and buffer trees for nets of
more than 64 loads), the settling of the tree at global route and the
regrouped spine with SRAM leaves of their own (``runs/r15_clock_routed.rst``).

The global-route stage stopped at 05:19 (see below). Its cause was fixed in
commit af5ceb4, the clone was brought to that commit, and ``make signoff``
was started again in the same build folder at 05:27. Make resumed at the
global-route stage from the tree's database; the stages before it read
none of the changed file (``flow/scripts/post_global_route.tcl``). Commit
7459004 (``flow/scripts/eco.tcl``, read by the fill stage after detailed
routing) was pulled into the clone at 05:56, while the detailed router ran.
So the run is that of commit 7459004 for every stage from global route on.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss (ns)
     - Hold (ns)
     - Other
   * - Placement
     - +0.593
     - +0.052 (ff, ideal clocks)
     - loops 1.849 / 2.244 / 2.122 / 1.962 ns (engines 0 to 3)
   * - Tree (placement parasitics)
     - +0.149
     - +0.156 ss, +0.030 ff
     - mean arrival 7.864 ns at ss and 3.043 ns at ff; loops 1.623 /
       1.832 / 1.912 / 1.617 ns
   * - Global route
     - -0.863 (92 endpoints, -20.561 total)
     - +0.061 ss, -0.047 ff (24 endpoints, -0.439 total)
     - no overflow; core spread 0.547 ns at ss and 0.267 ns at ff
       (``scripts/clock_skew.tcl`` on the router's estimates, limit 0.7);
       mean arrival 7.671 / 2.973 ns; loops 0.513 / 1.206 / 0.900 /
       0.712 ns; 12 SRAM clock pins padded; 2 antenna nets left

The stage figures come from the flow's own reports
(``vdec_place_summary.txt``, ``vdec_cts_summary.txt``,
``vdec_grt_summary.txt``) and the clock spread from
``scripts/clock_skew.tcl`` on a copy of ``5_1_grt.odb``. The loop figures
of the stage reports start at the loop registers alone;
``scripts/loop_reserve.tcl`` also starts at ``phase`` and ``dc_count``.

Run times on 14 threads: synthesis 2 min 43 s, floorplan 46 s, placement
14 min 40 s, the tree 9 min 21 s, global route 18 min 59 s.

The global-route stage's first stop
------------------------------------

The first settling pass after global route added 613 delay stages and
removed 65, and the router's incremental mode then stopped the stage::

    [INFO FLW-0963] Clock clk: 15363 sinks, latest at 8.088 ns, target 7.687 ns, 666 branches moved, 613 delay stages added and 65 removed
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

With ``-verbose`` the incremental mode's report shows the fault: met5's
demand went from 6,447 to 71,548, about met4's own demand, and one edge
had an overflow of 65,534, where no other layer had any. The whole route
that the stage now makes after the three passes had no overflow on any
layer. Since commit af5ceb4 the passes route incrementally allowing
congestion, and the stage routes the whole design again after them, so
that an overflow still stops it there. The routed-database ECO and
revision B's splice, which also end an incremental route, allow congestion
there since commit 7459004 and leave the router's report in the log; the
detailed router then judges the wires.

Setup at global route
---------------------

The worst paths are clock-gating checks: enables of the dequantizer's and
quantization matrix's leaf gates, from engine 0's ``phase[1]`` and the
reader's ``word`` registers, through about 3 ns of wire buffers across the
core (``vdec_grt_timing.rpt``)::

    Startpoint: gen_engine[0].u_engine/phase[1]$_DFFE_PN0P_
    Endpoint: u_dequant__2098__split3
              (rising clock gating-check end-point clocked by clk)
                             5.96   18.46   clock network delay (propagated)
                                    -0.86   slack (VIOLATED)

The launching register's clock arrives at 8.10 ns and the gate's at
5.96 ns. A table of the 60 worst gating endpoints (an analysis script run
on a copy of ``5_1_grt.odb``, not committed) shows the same for every
one: the gate's clock arrives 1.0 to 1.3 ns before its own registers',
since the tree builder put two levels of ``clkbuf_16`` below every leaf
gate, even one of eight registers::

    u_dequant__2098__split3 sdlclkp_1
      clkbuf_0_u_dequant__2098__split3_clock clkbuf_16
        clock_delay_2309 clkbuf_2
          clkbuf_1_1__f_u_dequant__2098__split3_clock clkbuf_16
        clkbuf_1_0__f_u_dequant__2098__split3_clock clkbuf_16
       sinks: 8 registers

All 1,834 leaf gates of the placed design drive 32 registers or fewer
(1,347 of them 8 or fewer).

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time (14 threads)
     - r15, for comparison (10 threads)
   * - 0
     - 89,436
     - 14 min 5 s
     - 95,210, 21 min 35 s
   * - 1
     - 54,728
     - 13 min 51 s
     - 58,108, 19 min 52 s
   * - 2 to 10
     - 49,237; 13,301; 4,538; 2,760; 1,334; 528; 186; 158; 104
     - 
     - 

Detailed routing and antenna repair ended at about 09:18 UTC (3 h 23 min
on 14 threads); the pass counts after the tenth were not read before the
machine was shut down.
