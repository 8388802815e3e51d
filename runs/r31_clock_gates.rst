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
22:34 on 25 December, beside revision A's checks, and was still routing
when that session's work was landed; a stop ends every run. On 26 December
it was made again in the same clone, pulled to commit 4990311 (documents
and run records only since 3c483f7), with the partial ECO folder removed:
``make signoff-b-eco REVB_CORES=12`` from 01:09 to 02:39 UTC, alone on the
machine.

The ECO, from ``eco_splice.log``:

- The splice put the ``CONTROL`` flop on the clock leaf of
  ``u_regs/qm_we`` and added 204 cells (21 spares used, 0 moved), and its
  repairs at margins of 0.3 and 0.15 ns set 4 spares back to their width,
  as in the stopped run.
- ``LEVEL_RULE`` reaches the engines through a repeater or a spine spare,
  813 to 1,728 um from the register file.
- The loops on its first route read -0.323, -0.390, -0.271 and -0.384 ns
  in engines 0 to 3, and 0.082, -0.112, 0.103 and 0.087 ns after the loop
  sizing (13 cells resized, 39 nets routed again).
- Three antenna rounds (24, 3 and 2 nets) left no net over the ratio, and
  on the stage's own slow extraction of the route the loops read 0.023,
  -0.136, 0.090 and 0.084 ns. The routes took 3,986 s.

``make eco``'s own checks::

    PASS eco cells: 288 added, 0 moved, 0 removed (288 of at most 300), 1 resized in place, 191551 base cells
    PASS loop timing: worst loop slack 0.099 ns

The loop check (``eco/timing.tcl``) reads the flow's ``6_final.spef``. On
it engine 1's loop from ``phase[1]`` to ``byte_select[14]`` reads +0.099
ns, while sign-off and the stage's own slow extraction read the same path
at -0.136 ns. Path by path, sign-off's launch clock arrives 0.186 ns later
(8.041 against 7.855 ns) and its data path takes 0.212 ns longer (11.364
against 11.152 ns), about 2% in all, with the same uncertainty and a like
reconvergence credit (0.523 against 0.511 ns). So the own loop check, and
``loop_reserve`` on the same file, are optimistic by about 0.24 ns on this
path. This is listed in the README's open items and in the
``vdec_eco:slack`` row of ``signoff/pending``.

Sign-off, revision B
--------------------

``make signoff-b-checks SIGNOFF_CORES=14`` (02:40 to 03:34) gave::

    SIGNOFF FAIL vdec_eco (not signed off): 27 passed; failed: antenna, record; open: slack, electrical; not applicable: lock, rebuilt, levels
    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row vdec_eco:antenna: remove the row
    FAIL  record       20 of 22 items passed
            fail eco_cells: 204, recorded as 198 (within 3.96)
            fail excepted_endpoints: 4740, recorded as 4728 (within 0.02)

Antenna failed only because ``signoff/pending`` still held the row for
run r28's antenna miss: no net breaks the rule. Record failed because
``runs/signoff.csv`` still held run r28's revision B figures. Commit
b5ce8f2 removed the antenna row and gave the other rows run r31's figures,
and ``signoff-run SIGNOFF_ARGS=--record`` ran sign-off again on the same
database in the patched copy, from 03:37 to 04:15::

    SIGNOFF OPEN vdec_eco (not signed off): 28 passed; open: slack, electrical; not applicable: lock, rebuilt, levels, record

``runs/signoff.csv``'s revision B rows are this second run's record; the
figures below are the same in both runs.

- Setup at ss -0.136 ns, 4 of 33,107 endpoints (0.448 ns in all), all in
  engine 1's adaptation loop (``phase[1]`` through the level rule's
  ``eco_38`` and ``eco_37`` to ``byte_select``); tt +3.133 ns, ff +4.159
  ns; shift +19.947 ns at ss. Open under ``vdec_eco:slack``.
- Hold +0.180, +0.075 and +0.050 ns at ss, tt and ff; removal +0.773,
  +0.382 and +0.236 ns.
- Electrical: slew 140 pins over at ss, worst 2.61 ns at
  ``u_regs/u_control/eco_5/B1``; 42 at tt (1.405 ns) and 28 at ff (0.969
  ns). Capacitance 3 pins over at ss: ``u_regs/u_control/level_rule`` Q
  187.7 fF against 115.4 fF, ``u_regs/_479_`` Y 88.3 against 48.5 fF and
  ``u_regs/u_control/eco_5`` X 104.3 against 98.9 fF. The ``CONTROL``
  flop (an ``sdfrtp_1``) stands at x = 959 um beside ``qm_we`` on its
  clock leaf; its net reaches the read-back gate ``eco_5``, a ``buf_2``
  and a ``mux2_1`` spare at x = 328 to 374 um, and ``qm_we``'s scan
  input, and carries 23 of the antenna rounds' diodes. ``eco_5`` also
  takes the read-back ``nand4_1`` ``_479_``, which stands at x = 78 um.
  The ECO repairs slew on placement estimates before its routes and
  antenna rounds, and nothing repairs these nets after them. Open under
  ``vdec_eco:electrical``.
- Clocks: port skew 0.235 ns at ss, clock-pin slew 106.88 ps at tt.
- Antenna 0 nets. DRC clean (236 rules). LVS clean. Frozen: 204 cells
  added, 0 removed, 1 resized, 0 moved, 875 nets routed again.
- Crossings 8 of 8. Bench, gate-level simulation (18 of 18), coverage
  (100% lines, 99.8% branches), mutants (28 of 30 and 19 of 20) and
  equivalence pass. Throughput 144.18 Msample/s.
- IR drop 0.221% VDD and 0.234% VSS. Power 148.1 mW at tt. Cells 101,554
  (sign-off's count).

The project's own checks on revision B's final database::

    PASS reset_x, utilization, scan_shift (2048 bits per chain), engine_equiv, idct_equiv
    PASS pin_bands: worst band 29.4% against 50%
    PASS idle_power: idle 5.280 mW is 7.2% of the load's 72.990 mW
    FAIL loop_reserve: worst loop slack 0.099 ns, below the 0.900 ns reserve
    FAIL clock_skew: clk slow 6.933 to 7.774 ns, mean 7.433 ns, spread 0.841 ns > 0.7; fast spread 0.392 ns

========================  ==============  ==============
Figure                    r28's ECO       r31's ECO
========================  ==============  ==============
setup at ss (ns)          -0.277 (16)     -0.136 (4)
hold at ff (ns)           +0.057          +0.050
slew pins over at ss      139             140
worst slew at ss (ns)     1.787           2.61
antenna nets over         1               0
cells added (eco_cells)   321             288
clock spread at ss (ns)   0.755           0.841
========================  ==============  ==============

``make handoff HANDOFF_REVISION=b`` then wrote revision B's views of this
final database in the clone (03:36 to 03:44, on 3 threads; not committed).
Its read-back of the netlist (126,104 instances, 200 ports), the tt SPEF
and the functional SDC found no driver with loads and no parasitics, and
worst slack at tt +3.136 ns setup and +0.077 ns hold. ``r31_revb_route.png``
is revision B's final database, drawn as revision A's.

Not done
--------

- Revision B fails sign-off on slack (engine 1's loop, -0.136 ns) and
  electrical (the ``LEVEL_RULE`` net and the read-back cell ``_479_``),
  and the own checks ``loop_reserve`` and ``clock_skew``.
- The own loop checks read the flow's extraction, about 0.24 ns more
  optimistic than sign-off's on engine 1's loop.
- The clock spread at ss (0.836 ns against 0.7) and the mean insertion
  (7.425 ns against the plan's 4.5 to 5 ns) are as in run r30.
- The cause of EST-0104 inside one session was not found.
