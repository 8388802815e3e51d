Run r24: the seventh closure run, stopped in the routed-database ECO stage's route
================================================================================

``make signoff FLOW_CORES=14 SIGNOFF_CORES=8 REVB_CORES=5
SIGNOFF_ARGS="--record --release"`` on a fresh clone of commit 52dcd09,
from an empty build folder, started at 20:06 UTC on 23 December. Against
run r22 the flow differs only in the routed-database ECO stage
(``flow/scripts/eco.tcl``): the mend on the routed, extracted wires after
the stage's route (commit 0206ff3, tried alone in run r23), the tie cells
left free in the locked legalization (17e8534), the clock trim off by
default (b4f7210), and the detailed route run again after DRT-1231, from
``flow/scripts/route_retry.tcl`` (0442c26, shared with revision B's ECO in
52dcd09). At 00:47 the clone was brought to commit 020183d, which changes
only ``eco/splice.tcl`` (revision B's ECO), before revision B had started.

The run was stopped at 01:23 in the ECO stage's detailed route, which had
stalled at about 11,000 violations (below). It reached no final database
and no sign-off verdict, and revision B's ECO in it never started. Its
logs were kept in the machine's cache, outside the repository.

Stages
------

Synthesis, placement, the tree stage and global route gave run r22's
figures to the last digit at 14 threads (placement and tree summaries
equal line for line), so the flow repeats itself up to global route on the
same inputs and thread count. The detailed route did not: run r22's read
setup -0.263 ns and hold -0.309 ns at ss on the extracted wires, run r24's
-0.140 ns and -0.174 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss (ns)
     - Hold (ns)
     - Clock and loops
   * - Placement
     - +0.962
     - +0.053 ff (ideal clocks)
     - loops 1.803 / 2.207 / 2.146 / 2.066
   * - Tree (placement estimates)
     - +0.271
     - +0.094 ss, +0.031 ff
     - spread 1.070 ns ss, 0.361 ns ff; mean 7.999 ns; worst clock edge 0.757 ns (2 pins over); loops 1.515 / 2.071 / 2.049 / 1.683
   * - Global route
     - +0.028
     - -0.027 ss (1), -0.078 ff (23)
     - spread 1.273 ns ss, 0.476 ns ff; mean 7.858 ns; worst clock edge 0.793 ns (2 pins over); loops 0.607 / 1.219 / 1.250 / 0.879
   * - Routed, extracted (max / min rules), before the ECO stage
     - -0.140 (2)
     - -0.174 ss (22), -0.075 ff (16)
     - spread 1.376 ns ss, 0.384 ns ff (registers); mean 7.781 ns; worst clock edge 0.711 ns (none over); loops 0.551 / 1.470 / 1.489 / 1.030

The spreads in this table are the flow's stage summaries over registers,
on the stage's own estimates; ``scripts/clock_skew.tcl`` was not run, since
no final database was reached.

The detailed route took 3 h 25 min on 14 threads (1 h 39 min in run r22)
and ended with one violation and four nets over the antenna ratio, which
the ECO stage is there to clear.

The ECO stage's route
---------------------

The stage repaired 664 nets over the slew or capacitance limit less the
margins (543 cells resized, 152 buffers), setup (10 buffers, 6 resized),
the loop registers to the 0.9 ns reserve (172 registers) and hold (15
buffers), and legalized with unchanged cells locked, without a failure:
1,103 cells new or changed and 2,274 nets to route again. Its detailed
route then stopped at once::

    [ERROR DRT-1231] Pin u_dequant/u_quant_matrix/words\[165\]$_DFFE_PN0P_/RESET_B does not have access point
    [WARNING FLW-0987] ECO: detailed route stopped with DRT-1231 (1 cells named in the log); wires of 6 nets on 1 cells taken off, route 1 of 3 again

The retry took off the wires of the register's six nets (its D net of 18
pins, Q, the reset net ``fanout1_leaf_17_net`` of 28 pins, the scan
enable net ``scan_enable_leaf_45_net`` of 31 pins, the scan input and its
leaf clock net) and ran the route again in the same session. That route
did not converge::

    iteration   0      1      2      3      4      5      6
    violations  26965  15337  14498  11600  11127  11089  11079

    Viol/Layer        mcon   met1    via   met2   met3   via3   met4   via4   met5
    Metal Spacing        0    773      0    506    243      0     58      0      6
    Short                1   5219      2   2577   1240      7    372     25     38

and the run was stopped at its seventh pass, since at three minutes a pass
the remaining 25 passes could not have cleared it.

This is the third stop of this kind. Each names the ``RESET_B`` pin of an
unchanged sdfrtp_1 register:

- revision B's splice on run r22's base: ``u_regs/in_flight[0]``, with no
  new cell beside it (before the retry existed);
- run r23's ECO stage on run r22's routed database, with the clock trim:
  ``u_dequant/u_quant_matrix/words[272]``; after the retry the route
  stalled at 434 violations;
- run r24's ECO stage, without the trim:
  ``u_dequant/u_quant_matrix/words[165]``; after the retry the route
  stalled at about 11,000.

The retry in the same session is therefore not a fix: two of two tries
stalled. Why taking off six nets' wires leaves 27,000 violations in the
next route's first pass was not found.

The stop, studied after the run
-------------------------------

Commit 550089a writes the stage's database ahead of each detailed route.
Four things were then run on copies of run r24's ``5_2_route.odb``, in
separate folders:

- The ECO stage alone (commit 550089a, 14 threads) gave the same repairs
  and counts (1,103 cells new or changed, 2,274 nets) and stopped with
  DRT-1231 at the same pin, so the stop repeats.
- In the database that it wrote ahead of the route, no cell within 8 um
  across and 3 um up or down of ``words[165]`` is new, moved or resized
  (the same 32 cells, masters, places and orientations as in
  ``5_2_route.odb``), and all six of the register's nets keep their wires:
  none of them is among the nets that the stage routes again.
- Revision B's splice on the same routed database (below), whose new
  cells lie in the engines, the register file and the spine, stopped with
  DRT-1231 at the same pin, ``u_dequant/u_quant_matrix/words[165]``'s
  ``RESET_B``.
- The router's pin access alone (``pin_access``, 8 threads) on the
  unchanged ``5_2_route.odb`` finished without DRT-1231 (71,732 groups).

So the stop does not come from a new cell beside the pin or from a change
to the register's nets: it comes with the detailed route on this routed
database after an incremental global route, whatever the changes are and
wherever they lie. The flow's own route of the same design, which starts
from global routes without wires, found access for the pin.

The cause, found in the next session
------------------------------------

Four more routes ran on copies of the same databases, each in an openroad
session of its own with 4 or 7 threads and one or three iterations
(``-droute_end_iter``):

.. list-table::
   :header-rows: 1

   * - Database and commands
     - Result
   * - ``5_2_route.odb`` unchanged: ``detailed_route`` alone
     - DRT-1231 at ``words[165]``'s ``RESET_B`` at 70% of the first
       iteration, with no violation before it
   * - ``5_2_route.odb`` unchanged: ``global_route``, then an empty
       ``-start_incremental`` / ``-end_incremental``, then
       ``detailed_route``
     - DRT-1231 at the same pin
   * - The ECO stage's ``5_2_eco_before_route_round_1.odb``:
       ``detailed_route`` alone
     - DRT-1231 at the same pin after 7,764 violations (the stage's
       changes)
   * - ``5_2_route.odb`` with the wires of the register's six nets taken
       off in the new session, then ``detailed_route``
     - passes the pin; 57 violations after the first iteration, no
       DRT-1231 in it
   * - The same with the wires of three more nets over the cell taken off
       (two met2 nets and a met3 clock net)
     - passes the pin; 81 violations after the first iteration

So the routed database cannot be routed again as it stands, with no
change at all: the stop belongs to the router on this database, not to
any ECO. The register's reset net, ``fanout1_leaf_17_net``, reaches the
pin only on met1, along the pin's own met1 bar (wire ends at x 238.050
and 241.270 um on y 1130.670 um, inside the bar from 237.825 to 241.555
um), with no via in the pin; met2 wires of two other nets cross above it.
The likely reading is that the new route's pin access, made with those
wires in place, leaves no access point where that wire meets the pin;
the router's own code was not read (its source is not on this machine),
so this stays a reading of the shapes, not a finding. Pin access on
the routed database reports 4 standard-cell pins without an access point,
as it did in the flow's own route, so its summary does not show this.

The retry, which took off the same six nets' wires in the session of the
stopped route, started from 26,965 violations where the new session
started from 57, so the stopped route leaves the session in a state that
the next route does not recover from. Commit a306054 therefore runs one
iteration of the route as a probe in a session of its own on a written
copy, takes off the wires of each cell that the probe names, probes
again, and only then routes in the stage's session; the retry stays
behind it.

Revision B on run r24's routed database
---------------------------------------

A trial of ``make eco`` (3 threads, separate folder, commit 020183d) on a
copy of run r24's ``5_2_route.odb`` (before the flow's ECO stage, so
without the stage's repairs and fill) first stopped in the placement
check: ``branch_always_always35_tie``, a base tie cell, already sat inside
the tie cells' padding on that database (DPL-0011, with no cell moved).
Commit 020183d gives the padding to the ECO's new cells only. With it the
splice placed 202 new cells and 22 spares, moved none, resized one in
place, and started its first detailed route on 418 nets. That route
stopped with DRT-1231 at ``u_dequant/u_quant_matrix/words[165]``'s
``RESET_B``, the pin of revision A's ECO stage, far from every cell that
the ECO adds; the retry took off that register's six nets and routed
again. The trial ended with the session in that route, before any loop
figure.

What stays open
---------------

- Revision A: no final database, so nothing of run r22's sign-off (SIGNOFF
  FAIL) is superseded; the mend has still not run inside a whole run.
- The detailed route of both ECOs on run r24's routed database stopped
  with DRT-1231 at ``words[165]``'s ``RESET_B``; the cause (above) is the
  router on the routed database itself, and the route probe of commit
  a306054 takes off that register's wires ahead of the route.
- Revision B: no ECO on this base; the loop figures stay those of the ECO
  on run r21's base.
- ``signoff run --release`` did not run on either revision.
