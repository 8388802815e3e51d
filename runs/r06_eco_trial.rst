Revision B on the base floorplan
================================

The adaptation loop must keep a reserve for the select that revision B adds
to it. To size that reserve, the patched RTL (``eco/level_rule.patch`` on
commit a548bf5) was synthesized and placed with the base flow scripts, and
its loop slack compared with that of the base placed the same way (both
without the channel blockages of commit 11c989d). The patched bench passes
all nine runs, coverage and mutants (26 of 30, 19 of 20).

.. list-table::
   :header-rows: 1

   * - Engine
     - Base loop slack at ss, placed (ns)
     - Patched (ns)
     - Change (ns)
   * - 0
     - 2.795
     - 2.671
     - -0.124
   * - 1
     - 2.876
     - 2.763
     - -0.113
   * - 2
     - 2.863
     - 2.386
     - -0.477
   * - 3
     - 2.317
     - 2.689
     - +0.372

The worst engine improves (2.317 to 2.386 ns), and the worst patched path,
in engine 2, runs through the window rotate and the first-one detect, not
through the new select. The changes of both signs come from placement,
since a new synthesis restructures the whole loop. The patched design has
67 more cells (103,124), which is within synthesis noise too, so this run
does not estimate the ECO's cell count either.

We therefore keep the plan's reserve of 0.9 ns. It covers the largest loss
seen here (0.48 ns) with 0.4 ns of margin, and the select's own delay (0.7
to 0.9 ns at ss by the plan's estimate). The reserve is checked on the
routed base by ``scripts/loop_reserve.tcl``, and again once the ECO itself
is made as a script on the routed database.

Not run: gate-level simulation of the patched netlist, global routing and
the ECO on the routed base.
