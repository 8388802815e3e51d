Run r26: the eighth closure run, the first of the changed register bridge and the pin band guard
==============================================================================================

``make signoff FLOW_CORES=14 SIGNOFF_CORES=8 REVB_CORES=5
SIGNOFF_ARGS=--record`` on a fresh clone, from an empty build folder.
Synthesis, floorplan and placement ran from 19:37 UTC on 24 December on
commit bac2453 (``make place FLOW_CORES=10``), which changes the register
bridge (design review cases 22 and 23). At 20:46 the clone was brought to
commit 56455df, which adds the pin band guard after detailed placement
(case 24). The outputs of detailed placement were deleted and make went on
from ``3_4_place_resized.odb``, so detailed placement and every later stage
ran on 56455df. The only change before detailed placement between the two
commits is a comment in ``flow/scripts/tapcell.tcl`` and
``flow/scripts/pre_detail_place.tcl``; the saved databases of synthesis to
placement were given new dates in their old order so that make did not
redo them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss (ns)
     - Hold (ns)
     - Clock and loops
     - Worst pin band
   * - Placement (global at bac2453 on 10 threads, detailed at 56455df on 14)
     - +0.402
     - +0.052 ff (ideal clocks)
     - loops 1.963 / 2.356 / 2.259 / 2.102
     - 32.9% (transpose macro, north)
   * - Tree (placement estimates)
     - +0.112
     - +0.163 ss, +0.030 ff
     - spread 1.119 ns ss, 0.329 ns ff; mean 8.028 ns; worst clock edge 0.742 ns (none over); loops 1.730 / 2.040 / 1.984 / 1.898
     - 32.5%
   * - Global route
     - -0.012 (1)
     - +0.151 ss, -0.029 ff (9)
     - spread 1.071 ns ss, 0.383 ns ff; mean 7.876 ns; worst clock edge 0.668 ns (none over); loops 1.061 / 1.152 / 1.096 / 0.993
     - 30.9% (engine 2's buffer b, north)

Global route ended with no overflow on any layer (22.3% of the resources
used, 7.61 m of wire). Against run r24 at the same stage (setup +0.028 ns,
hold -0.078 ns at ff over 23 endpoints, spread 1.273 ns, worst clock edge
0.793 ns with 2 pins over, loops 0.607 to 1.250 ns) the clock spread and
edge are lower and the loops higher, so the detailed route was let start.

The figures are the flow's stage summaries (``vdec_place_summary.txt``,
``vdec_cts_summary.txt`` and the ``vdec_*_pin_bands.txt`` reports). Detailed
placement laid 5,148 guard blockages over the bands' free sites.

``runs/r26_grt.png`` shows the global-route database (cells and macros,
no wires yet). The bands beside the macros' long edges stay visibly thinner
than the rows around them.

Checks of the current design
----------------------------

On the placed database of this run, ``make flow-checks`` passes (the
floorplan check finds the bands' partial blockages on the floorplan and the
guard blockages on the placed database), ``signoff run --early`` passes 5
of 5, and ``signoff run --only crossings``, with ``files.odb`` pointed at
``3_place.odb`` in a scratch configuration, passes 8 of 8 crossing entries.
The bench (12 of 12), coverage and mutants pass on bac2453, and revision
B's bench passes 13 of 13 (``make function-b``).

Trial of the guard
------------------

Before this run the guard was tried at 4 threads on a placement of commit
7efb8b1 (the RTL before bac2453), with detailed placement run again with
the guard, then the tree and global route. Without the guard the tree
reproduced run r24's tree figures exactly (setup +0.271 ns, hold +0.094 ns,
spread 1.070 ns), so the differences come from the guard.

.. list-table::
   :header-rows: 1

   * - Band density, worst of 18
     - Global placement
     - Detailed placement
     - Tree
     - Global route
   * - Without the guard
     - 14.6%
     - 34.0%
     - 35.2%
     -
   * - With the guard
     - 14.6%
     - 34.0%
     - 33.9%
     - 31.0%

Legalization, not the tree, fills the bands: the transpose macro's south
band goes from 0.8% after global placement to 34.0% after detailed
placement, and the tree without the guard added 1 to 2.6 points. With the
guard the tree gave setup +0.173 ns (against +0.271) and hold at ss
+0.056 ns (against +0.094), and global route setup +0.086 ns, hold
-0.074 ns at ss and -0.095 ns at ff, with the worst clock-net edge at
0.929 ns (5 pins over 0.75 ns, at ``clock_delay_96/A``); whether the guard
causes that edge was not found out. No legalization failed, and all 5,168
guard blockages were still there after global route. Removing them and
placing fillers on the tree database filled the bands' rows completely.
Detailed route, the ECO stage and revision B's splice on a routed base did
not run with the guard in that trial.

Detailed route
--------------

The detailed route ran 32 iterations on 14 threads in 2 h 25 min and
ended with 3 violations, 5.79 m of wire and 871,404 vias::

    iteration   0      1      2      3      4     5     7     10   14 to 16  17   20  25  31
    violations  87511  51831  48377  12702  4187  2863  1570  499  146       429  11  7   3

The flow's antenna repair after it then found 228 nets over the ratio
(GRT-0012), and its route after the diodes was running when this record
was written.

Not finished
------------

The run ended during the route after the flow's antenna repair, when the
machine it ran on was shut down, and its build folder was lost with it.
It has no routed and extracted timing, final database or sign-off verdict,
and revision B's ECO did not start. Run r27 (``r27_closure.rst``) is the
same design from a fresh clone.
