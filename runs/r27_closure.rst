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
