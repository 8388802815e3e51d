Run r31: clock gate copies after the detailed route, on run r30's routed database
==================================================================================

Run r30 (``runs/r30_closure.rst``) failed sign-off on one gated clock net
alone: ``u_dequant/u_quant_matrix/_3793_``, the gated clock of the
quantization matrix's ``sdlclkp_4`` ``_7637_``, read 0.7545 ns at ss
against 0.75. It read 0.633 ns after global route and 0.758 ns after the
detailed route, and the routed-database ECO stage leaves clock nets to the
tree stage. Its seven loads (five ``clkbuf_2`` delay cells and two
``clkbuf_8`` leaf buffers) stand round the gate over about 180 x 170 um, so
moving the gate shortens nothing.

A copy of the gate, of the same size, beside it and on the same clock,
enable and scan enable nets, now takes the loads on one side of it
(``vdec_mend::clone_gate`` in ``flow/scripts/eco_mend.tcl``). No stage
comes in front of the loads, as a clock buffer would.

Trials
------

Both on copies of run r30's databases, with the commits' scripts.

1. Placement estimates on run r30's ``5_2_eco.odb`` (``estimate_parasitics
   -placement`` before and after two copies, for ``_3793_`` and its
   neighbour ``_3792_`` at 0.741 ns): the two nets' worst slew went from
   0.506 and 0.504 ns to 0.313 and 0.319 ns, and the copies' nets read
   0.236 and 0.228 ns. The registers left behind ``_3793_`` got their
   clock about 0.2 ns earlier at ss (7.818 to 8.038 ns before, 7.618 to
   7.847 ns after) and about 0.06 ns earlier at ff, and the worst hold from
   them at ff fell from +0.030 to -0.026 ns on these estimates. So the
   copies must be made before a hold repair that times them.
2. Commit 38fd70f made the copies inside the ECO stage's round 1, after its
   first extraction, routed them (``vdec_eco::place_and_route``), and made
   the global route and extraction again before the round's repairs. The
   copies and their route worked (the clock nets' worst slew at ss on the
   new extraction was 0.715 ns, at ``branch_always_always5_leaf_buffer2/A``),
   but the round's ``repair_design`` then stopped::

       [ERROR EST-0104] inconsistent parasitics state

   Small trials in a session of their own (placement estimates, and a
   global route with a legalization and an incremental route of the copies
   but no detailed route) did not stop, so the cause lies in the detailed
   route or the antenna repair inside the same session; it was not pinned
   down further.

So commit daadbab makes the copies in a hook after the detailed route
(``flow/scripts/post_detail_route.tcl``, ``POST_DETAIL_ROUTE_TCL``), with
the routed-database procedures moved to ``flow/scripts/eco_procs.tcl``. The
ECO stage then starts a session of its own on a database that holds them,
as it always has.

The run
-------

Run r31 is a clone of commit 3c483f7 with run r30's ``build/flow`` copied
in, the ECO stage's outputs and everything after them removed. The
detailed route's inputs are unchanged since run r30, so its database
stands. The hook ran alone on it (``flow/scripts/post_detail_route_alone.tcl``,
which runs the stage's hook and its last steps on a saved ``5_2_route.odb``
and keeps the old one as ``5_2_route_before_hook.odb``), then ``make
do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc
do-6_final.sdc do-6_report do-gds`` on 14 threads, from 20:11 to 22:28 UTC
on 25 December.

The hook (20:11 to 20:52), from ``vdec_clock_gates.txt``::

    clock net u_dequant/u_quant_matrix/_3793_ at 0.758 ns at ss: 3 of its loads on a copy of its gate
    clock net u_dequant/u_quant_matrix/_3792_ at 0.741 ns at ss: 3 of its loads on a copy of its gate

The route of the nine nets that changed ended at 0 violations (136 in its
first pass). The antenna check then found 6, 2 and 1 nets over the ratio
in three rounds, with 11, 2 and 1 diodes, and 0 after the third. On the
final database the copies ``eco_gate_u_dequant_u_quant_matrix__7637_`` and
``eco_gate_u_dequant_u_quant_matrix__7636_`` stand 11 um from their gates
and drive ``clock_delay_2657``, ``_2658`` and ``_2661``, and leaf buffers
3, 6 and 7 of ``_7636_``.

The ECO stage (20:52 to 22:24) read the clock nets at 0.715 ns at worst
with no pin over 0.75 ns, repaired 610 nets over the slew or capacitance
bar and 172 loop registers in round 1 (1,033 cells new or changed, 2,280
nets routed again), and mended 11 and 8 cells in two passes; the third
pass found nothing, and no clock net was over the mend's bar. Its summary
on the routed database::

    Setup at slow (extracted): worst 0.054 ns, total 0.000 ns over 0 endpoints
    Hold at fast (extracted): worst 0.048 ns, total 0.000 ns over 0 endpoints
    Clock net slew: worst 0.714 ns at branch_always_always5_leaf_buffer2/A, 0 load pins over 0.75 ns

Sign-off, revision A
--------------------

The first ``make signoff-checks FLOW_CORES=14 SIGNOFF_CORES=8
SIGNOFF_ARGS=--record`` (22:34 to 23:20) gave::

    SIGNOFF FAIL vdec (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, record
    FAIL  electrical   19 of 20 items passed, 900 s
            fail pending/*: nothing fails under the pending row vdec:electrical: remove the row

Electrical failed only because ``signoff/pending`` still held the row for
run r30's slew miss, and nothing failed under it. Commit 4aad963 removed
the row, and ``make signoff-run SIGNOFF_ARGS=--record`` ran sign-off again
on the same database, from 23:20:

::

    SIGNOFF PASS vdec: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    PASS  electrical   19 of 19 items passed, 884 s

- Electrical: no pin over at any corner. The worst slew at ss is 0.7197 ns
  at ``gen_engine[2].u_coef_buffer/u_buffer_b/u_macro/addr0[8]``; the
  clock nets are under it.
- Setup at ss +0.0511 ns (``gen_engine[1].u_engine/phase[0]`` to the
  clock-gating check of ``u_dequant__2098__split4``), tt +3.134 ns, ff
  +4.159 ns; shift +19.944 ns at ss.
- Hold +0.180, +0.077 and +0.048 ns at ss, tt and ff (the ff path ends at
  ``u_idct/u_output/entries[16][13]`` SCD); removal +0.773, +0.380 and
  +0.235 ns.
- Clocks: port skew 0.235 ns at ss, clock-pin slew 104.72 ps at tt.
- Crossings 8 of 8. Bench 12 of 12, gate-level simulation 16 of 16,
  coverage, mutants (the four survivors of ``doc/verification.rst``) and
  equivalence pass. Throughput 144.18 Msample/s.
- Antenna 0 nets. DRC clean (236 rules). LVS clean (707,469 instances,
  123,659 nets and 202 ports).
- IR drop 0.221% VDD and 0.234% VSS. Power 148.0 mW at tt. Cells 101,224.
- Lock is not applicable in the clone, which has no locked limits beside
  it. The limits files are the committed ones; in the working tree beside
  the locked limits, ``signoff run signoff/vdec.toml --only lock,design``
  passed lock (2 of 2) at commit 3908e0f.

``runs/signoff.csv`` is this second run's record.

========================  =========  =========
Figure                    run r30    run r31
========================  =========  =========
setup at ss (ns)          +0.045     +0.051
hold at ff (ns)           +0.050     +0.048
slew pins over at ss      8          0
clock spread at ss (ns)   0.831      0.836
mean insertion at ss      7.423      7.425
power at tt (mW)          148.0      148.0
cells                     101,220    101,224
========================  =========  =========

``make handoff`` then wrote revision A's views of this final database in the
clone (23:20 to 23:54; the views are build products and not committed).
Its read-back of the netlist, the tt SPEF and the functional SDC found no
driver with loads and no parasitics, and worst slack at tt +3.124 ns setup
and +0.078 ns hold.

The project's own checks (first run; they do not read ``signoff/pending``)::

    PASS reset_x, utilization, scan_shift (2047 bits per chain), engine_equiv, idct_equiv
    PASS loop_reserve: worst loop slack 1.451 ns, at least the 0.900 ns reserve
    PASS pin_bands: worst band 29.4% against 50%
    PASS idle_power: idle 5.268 mW is 7.2% of the load's 72.878 mW
    FAIL clock_skew: clk slow 6.928 to 7.764 ns, mean 7.425 ns, spread 0.836 ns > 0.7; fast spread 0.390 ns

Revision B
----------

``make signoff-b-eco REVB_CORES=6`` started on this final database at
22:34, beside revision A's checks. Its splice put the ``CONTROL`` flop on
the clock leaf of ``u_regs/qm_we`` and added 204 cells (21 spares used, 0
moved), as in run r30, and the loops on its first route read -0.323,
-0.390, -0.271 and -0.384 ns in engines 0 to 3 ahead of its loop sizing,
and 0.082, -0.112, 0.103 and 0.087 ns after it (13 cells resized, 39 nets
to route again). It was still in that route when the session's work was
landed, and a stop ends every run, so revision B has no final database or
sign-off on this base.

Not done
--------

- Revision B's ECO to a final database and its sign-off on this base.
- The clock spread at ss (0.836 ns against 0.7) and the mean insertion
  (7.425 ns against the plan's 4.5 to 5 ns) are as in run r30.
- The cause of EST-0104 inside one session was not found.
