Run r25: the routed-database ECO stage with the route probe, on run r24's routed database
=========================================================================================

Run r24 (``runs/r24_closure.rst``) stopped in the routed-database ECO
stage's detailed route with DRT-1231 at
``u_dequant/u_quant_matrix/words[165]``'s ``RESET_B``. Its routed
database, ``5_2_route.odb``, was kept in the machine's cache. Run r25 ran
the ECO stage (``do-5_3_fillcell``) and the steps after it on a copy of
that folder, at 14 threads, from 03:55 UTC on 24 December. It is not a
whole ``make signoff``: synthesis to detailed route are run r24's, made
from commit 52dcd09.

The copy's flow scripts were those of commit 550089a, with
``flow/scripts/route_retry.tcl``, ``flow/scripts/eco.tcl`` and
``eco/splice.tcl`` as committed in a306054 (the route probe). Commit
6b8ca14, which only merges two copies of a procedure, was checked out
while the stage ran; the stage had already read its scripts. No script of
the steps after the stage changed between 550089a and c583f4d.

The route probe
---------------

The stage made the same repairs as in run r24, count for count: 664 nets
over the slew or capacitance limit less the margins (543 cells resized,
152 buffers), setup (10 buffers, 6 resized), 172 loop registers to the
0.9 ns reserve, 15 hold buffers; 1,103 cells new or changed and 2,274
nets to route again. Then::

    [WARNING FLW-0992] ECO: route probe 1 stopped with DRT-1231 at u_dequant/u_quant_matrix/words\[165\]$_DFFE_PN0P_/RESET_B; wires of 6 nets of those cells taken off
    [INFO FLW-0990] ECO: route probe 2 named no pin without an access point

Each probe took about 13 minutes (pin access and the first iterations).
The route itself then converged in the stage's session, where run r24's
retry had stalled at about 11,000::

    iteration   0      1     2     3    4    5    6    9    10   11   13 to 28   29
    violations  16053  4425  3586  688  215  177  167  149  65   21   1          0

It took 57 minutes, pin access included. The two antenna rounds' routes
went from 1,432 to 0 violations in seven passes and from 57 to 0. Antenna repair then found 32
nets over the ratio and inserted 69 diodes. The probe ahead of that
round's route named ``words[165]``'s ``RESET_B`` once more, although the
stage's route had just laid its nets anew; the probe ahead of the second
round named no pin. After two rounds no net was over the antenna ratio.
Commit c583f4d therefore takes the wires of cells that a probe named off
ahead of every later route in the same session, which saves that probe.

On the stage's extraction of the routed wires (max rules at ss, min at
ff), before the mend::

    Setup at slow (extracted): worst 0.120 ns, total 0.000 ns over 0 endpoints
    Hold at slow (extracted): worst 0.117 ns, total 0.000 ns over 0 endpoints
    Setup at fast (extracted): worst 4.218 ns, total 0.000 ns over 0 endpoints
    Hold at fast (extracted): worst 0.062 ns, total 0.000 ns over 0 endpoints
    Clock clk at slow: 15363 registers, arrival 6.790 to 8.161 ns (spread 1.371), mean 7.770 ns
    Clock net slew: worst 0.711 ns at u_dequant_u_quant_matrix__7617__leaf_buffer/A, 0 load pins over 0.75 ns
    Adaptation loop of gen_engine\[0\].u_engine at slow: slack 0.959 ns

(loops 0.959, 1.465, 1.373 and 1.154 ns). Setup at ss, which run r22's
sign-off failed at -0.174 ns, is met on this extraction with the stage's
margins. The spread in this summary is the stage's own, over registers;
the own check ``scripts/clock_skew.tcl`` measures on the final database.

The mend on the routed wires then put a buffer halfway on three nets over
0.72 ns (``scan_out[6]`` 0.737 ns, ``fanout15_trunk1_3_net`` 0.784 ns,
one of run r22's slew nets, and ``net33766`` 0.742 ns) and routed six nets
again.
After the mend's route, antenna repair found two nets over the ratio,
and one round (probe, which named no pin, and route) cleared them. The
stage ended at about 07:20 with no violation and no antenna net, and its
final summary on a new extraction is the one above, line for line.

The steps after it ran as ``do-5_route``, ``do-5_route.sdc``,
``do-6_1_fill``, ``do-6_1_fill.sdc``, ``do-6_final.sdc``, ``do-6_report``
and, once sign-off's first start had shown that they leave no GDS,
``do-gds`` (the flow's ``finish`` target runs all of them; called one by
one, the GDS step was left out at first). That first start of ``signoff
run`` was stopped before any of its results; it ran again on the GDS.
``runs/r25_route.png`` is the final database (cells, and the wires on
met3 to met5).

Sign-off and the own checks
---------------------------

``make signoff-checks SIGNOFF_CORES=12 FLOW_CORES=14
SIGNOFF_ARGS="--record"`` in the copy, with ``signoff run`` started again
alone (``make signoff-run SIGNOFF_CORES=10``) after the GDS.

At 08:24 UTC, when this record was written, ``signoff run`` had reported:

- slack: 42 of 43 items passed; the one failure is the pending list's
  ``vdec:slack`` row, which nothing under it fails any more, so setup
  and hold pass in both modes at every corner (run r22: -0.174 ns at ss).
  The row is removed from ``signoff/pending``;
- passed: lock, design, size, structure, bench (12 of 12), coverage,
  crossings, placement, equiv, antenna, gatesim, mutants, grid, corners,
  power, macros and rtl;
- by 08:29 also passed: ir, lvs (11 of 11) and routing (6 of 6);
- not yet reported: DRC (running) and the groups after it, electrical
  among them, so the ``vdec:electrical`` row stays.

Own checks: ``reset_x`` PASS; ``scan_shift`` PASS (2,047 bits a chain);
``clock_skew`` FAIL, 0.914 ns at ss (7.032 ns at the transpose macro's
clk0 to 7.945 ns at engine 2's buffer clk1) and 0.354 ns at ff; the other
five had not ended. The verdict, the record of ``runs/signoff.csv`` and
revision B's ECO on this database are not part of this record.
