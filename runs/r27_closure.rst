Run r27: the ninth closure run, the changed register bridge and the pin band guard from a fresh clone
====================================================================================================

``make signoff FLOW_CORES=14 SIGNOFF_CORES=8 REVB_CORES=5
SIGNOFF_ARGS=--record`` on a fresh clone of commit 25a35a7, from an empty
build folder, started at 00:15 UTC on 25 December. The design is that of
run r26: the register bridge of commit bac2453 (design review cases 22
and 23) and the pin band guard of 56455df and 9a95e25 (case 24). Unlike
r26, every stage ran on one commit and on 14 threads, so its figures
differ from r26's from global placement on.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (end, UTC)
     - Setup at ss (ns)
     - Hold (ns)
     - Clock and loops
     - Worst pin band
   * - Placement (00:29)
     - +0.569
     - +0.051 ff (ideal clocks)
     - loops 2.243 / 2.302 / 2.408 / 1.842
     - 31.3% (engine 2's buffer b, north)
   * - Tree (placement estimates)
     - +0.076
     - +0.091 ss, +0.030 ff
     - spread 1.177 ns ss, 0.409 ns ff; mean 8.387 ns; worst clock edge 0.716 ns (none over 0.75); loops 2.141 / 2.115 / 2.104 / 1.855
     - 31.2%
   * - Global route (00:46)
     - -0.009 (2 endpoints)
     - -0.082 ss (3), -0.079 ff (7)
     - spread 1.098 ns ss, 0.345 ns ff; mean 8.249 ns; worst clock edge 0.718 ns (none over); loops 1.310 / 1.235 / 1.364 / 1.074
     - 29.5% (engine 2's buffer b, north)

The figures are the flow's stage summaries (``vdec_place_summary.txt``,
``vdec_cts_summary.txt``, ``vdec_grt_summary.txt`` and the
``vdec_*_pin_bands.txt`` reports). Detailed placement laid 5,075 guard
blockages over the bands' free sites (FLW-0996). Global route ended with
no overflow on any layer (22.2% of the resources used, 7.59 m of wire,
122,858 nets). The clock spread at ss stays over the 0.7 ns of the
``clock_skew`` check at every stage, as in every run since r19.

Detailed route
--------------

The detailed route ran on 14 threads from 00:46 and ended at 02:34 (1 h
49 min with the flow's two antenna rounds). The first route reached 0
violations after 23 passes (5.75 m of wire, 886,412 vias); the antenna
repair then found 241 nets over the ratio, whose diodes routed to 0 in 29
passes, and then 37, routed to 0 in 5 passes::

    pass         0      1      2      3      4     5     7     10   13   16  19  22
    violations   86015  51738  47534  11903  4694  2872  1341  558  160  44  7   0

    antenna round 1 (241 nets): 10857 4462 3801 1046 688 ... 8 6 6 0 (29 passes)
    antenna round 2 (37 nets):  1452 526 449 10 0
