Run r28: the routed-database ECO stage with the mend's second setup step, on run r27's routed database, and both revisions' sign-off
==================================================================================================================================

Run r27 (``runs/r27_closure.rst``) ended with revision A's sign-off at
SIGNOFF FAIL on a setup miss of 0.0067 ns that the ECO stage's mend had
made with a slew buffer after its setup step. Commit 2363d93 makes the
mend take its setup step again after the slew step. That commit changes
only ``flow/scripts/eco_mend.tcl``, which the ECO stage reads; no input
of the stages up to detailed route changed between commit 25a35a7, from
which run r27 was made, and commit ed8610b.

Run r28 is therefore not a whole ``make signoff``: it is a fresh clone of
commit ed8610b whose build folder holds a copy of run r27's flow folder
with the ECO stage's outputs and everything after them removed
(``5_2_eco*``, ``5_3_*``, ``5_route*``, ``6_*``, the route probe's files,
and their logs and reports), so that synthesis to detailed route
(``5_2_route.odb``) are run r27's. From 06:20 UTC on 25 December, on 14
threads, it ran the flow's steps from the ECO stage on::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow NUM_CORES=14 LIB_FILES=... \
      do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

and then, as ``make signoff`` does after ``make finish``, ``make -j 2
signoff-checks signoff-b-eco FLOW_CORES=14 SIGNOFF_CORES=8 REVB_CORES=6
SIGNOFF_ARGS=--record`` and ``make signoff-b-checks SIGNOFF_CORES=14
SIGNOFF_ARGS=--record``.

Routed-database ECO stage
-------------------------

The stage ran from 06:20 to 07:18 (58 minutes) and repeated run r27's
first round count for count: 630 signal nets over the slew or capacitance
limit less the margins, the 172 loop registers to the 0.9 ns reserve,
1,069 cells new or changed and 2,383 nets routed again (13,613
violations to 0 in 20 passes), one antenna round (31 nets, 1,898
violations to 0 in 7 passes). After that round, on the stage's
extraction, setup read +0.175 ns at ss and hold +0.117 ns at ss and
+0.055 ns at ff, as in run r27.

The mend's slew step then resized or buffered 14 nets, and its second
setup step, new in this run, found the dequantizer's leaf gate behind
them and sized three buffers up::

    [INFO FLW-0980] Mend: setup at u_dequant__2098__split4/GATE -0.018 -> 0.055 ns, 3 cells one or more sizes up: wire27829 load_slew27135 u_dequant/u_reader/wire30648
    [INFO FLW-0985] ECO mend: 17 cells resized or added
    [INFO FLW-0942] ECO mend: 161 cells new or changed, 48 nets to route again

These are the three cells that the scratch session on run r27's final
database had named. The mend's route went from 506 violations to 0 in 4
passes, the route probe named no pin, and no net was over the antenna
ratio. The stage's final summary, on a new extraction (max rules at ss,
min at ff)::

    Setup at slow (extracted): worst 0.047 ns, total 0.000 ns over 0 endpoints
    Hold at slow (extracted): worst 0.115 ns, total 0.000 ns over 0 endpoints
    Setup at fast (extracted): worst 4.328 ns, total 0.000 ns over 0 endpoints
    Hold at fast (extracted): worst 0.056 ns, total 0.000 ns over 0 endpoints
    Clock clk at slow: 15363 registers, arrival 7.306 to 8.683 ns (spread 1.377), mean 8.216 ns
    Clock net slew: worst 0.730 ns at u_dequant_u_quant_matrix__7620__split1_leaf_buffer2/A, 0 load pins over 0.75 ns
    Adaptation loop of gen_engine\[0\].u_engine at slow: slack 1.373 ns

(loops 1.373, 1.496, 1.658 and 1.281 ns, as in run r27; run r27's stage
ended at -0.005 ns setup). The pin bands measured 29.0% at worst (engine
2's buffer b, north) before the 5,075 guard blockages were removed ahead
of the fillers. Fill, the final report and the GDS followed by 07:22
(5.76 m of wire, 891,471 vias).

Sign-off, revision A
--------------------

``signoff run signoff/vdec.toml -j 8 --record`` on the final database,
from 07:22 to 08:02::

    SIGNOFF FAIL vdec (not signed off): 28 passed; failed: slack; open: electrical; not applicable: frozen, rebuilt, levels, record
    FAIL  slack        42 of 43 items passed
          fail pending/*: nothing fails under the pending row vdec:slack: remove the row
    OPEN  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 2 pins over; worst u_dequant/u_quant_matrix/_4128_/C 0.7567 ns (at most 0.75), u_dequant/u_quant_matrix/_4127_/Y 0.7567 ns (at most 0.75)

Setup passes in both modes at every corner: +0.0456 ns at ss (the
same clock-gating check, ``gen_engine[0].u_engine/phase[0]`` to
``u_dequant__2098__split4/GATE``, that missed by 0.0067 ns in run r27),
+3.344 ns at tt and +4.275 ns at ff. Hold is +0.115, +0.085 and +0.057
ns; removal +0.557, +0.377 and +0.256 ns. The slack check failed only on
the stale ``vdec:slack`` row of ``signoff/pending``, which is removed.
Every other check passes as in run r27: lock, design, size (101,234
cells), structure, bench (12 of 12, 144.18 Msample/s), crossings (8 of
8), coverage, antenna, grid, equivalence, gate-level simulation, macros,
placement, mutants, power (147.87 mW), parasitics, corners, rtl,
exceptions, clocks (port skew 0.228 ns at ss, clock-pin slew 107.6 ps at
tt), constrained, sdc, LVS, IR drop (0.222% VDD, 0.235% VSS), routing,
DRC, goals and faults.

The slew miss
~~~~~~~~~~~~~

The two pins are the ends of ``u_dequant/u_quant_matrix/_0320_``, from
``_4127_`` (o21ai) to ``_4128_/C`` (nor3_2), about 46 um apart. The stage's
own extraction agrees with sign-off: on ``5_2_eco_3_slow.spef``, the
stage's final extraction, the net reads 0.7566 ns. The mend had seen it
on the extraction after round 1 (``5_2_eco_2_slow.spef``: 9.6 fF of wire,
0.828 ns behind o21ai_0) and resized the driver to o21ai_1, which it timed
at 0.493 ns on that wire. Neither cell moved, but the driver's pins
changed, so the mend's route made the net anew, and the new wire carried
18.5 fF: 0.757 ns. The mend timed nothing after its own route. Commit
3bb905b has the mend run again on a new extraction of its own route until
a pass changes nothing (at most three passes); run r29 runs it.

Own checks on the final database (``make signoff-checks``): reset check,
utilization, scan shift (2,047 bits per chain), engine and IDCT pass
proofs, loop reserve (1.467 ns against 0.9), pin bands (29.0% against
50%) and idle power (7.3%, 5.321 of 72.797 mW) pass. ``clock_skew``
fails as in run r27: 0.766 ns at ss (7.586 to 8.351 ns), 0.391 ns at ff,
mean insertion 8.042 ns at ss. The ECO stage's changes did not touch the
clock tree.

Revision B
----------

``make signoff-b-eco REVB_CORES=6`` ran ``make eco`` on revision A's
final database from 07:22, beside revision A's checks and, from 08:10,
beside run r29's ECO stage. The splice took 99 s, laid 5,104 pin band
guard blockages on the routed base, added 198 cells (22 spares used, 0
moved, 1 resized in place) and routed 415 nets again (1,751 violations to
0 in 8 passes). The four loops read -0.321, -0.502, -0.776 and -0.270 ns
on the first route's extraction; sizing on that route (11 cells, 38 nets)
took them to +0.146, -0.232, -0.133 and +0.142 ns. The route probe ahead
of the sizing's route stopped with DRT-1231 at
``u_dequant/u_quant_matrix/words[257]$_DFFE_PN0P_/RESET_B``, as in run
r27, and took the wires of its 6 nets off; that route and those of three
antenna rounds (42, 5 and 2 nets, 65, 37 and 21 diodes) ended at 0. One
net stayed over the antenna ratio after the third round. On the final
route the splice's extraction read the loops at +0.107, -0.276, +0.041
and +0.194 ns.

The ECO's last steps then stopped: under ``make signoff``'s ``-j 2`` the
jobserver reached the flow's make, which ran ``do-6_report`` and
``do-gds`` side by side, and the GDS step found no DEF. Commit 02b290d
runs them one after the other; with that ``eco/eco.mk``, ``make
signoff-b-eco`` ran the last steps again on the splice's database (it
stood, so the splice was not repeated) and wrote the GDS at about 10:00.
``make eco`` then stopped at its cell count (``eco_cells``: 321 added
against at most 300, which counts the 123 diodes beside the 198 cells),
so ``eco/timing.tcl`` did not run in it; run by hand on the final
database and the flow's SPEF, it reads the loops at 0.275, -0.023, 0.257
and 0.402 ns (FAIL).

``make signoff-b-checks SIGNOFF_CORES=8`` in the patched copy: its
``signoff run signoff/vdec_eco.toml`` was killed by the kernel for want of
memory at about 10:41, while run r29's sign-off and two DRC decks ran on
the machine. By then it had reported:

- passed: design, size, structure, bench (13 of 13), coverage, placement,
  crossings, equivalence, gate-level simulation, mutants, power,
  parasitics, corners and grid; lock and rebuilt not applicable;
- frozen: every item passes; the check failed only on the stale
  ``vdec_eco:frozen`` row of ``signoff/pending``, which is removed;
- slack (open): setup -0.277 ns at ss, 16 of 33,124 endpoints, worst
  ``gen_engine[1].u_engine/level_rule_held`` to ``byte_select[0]``; hold
  passes;
- electrical (open): slew 139 pins over at ss (worst 1.787 ns at
  ``spare_regs_5/A``), 5 at tt; capacitance 1 pin over at ss
  (``u_regs/u_control/level_rule``, 138.8 fF against 115.4);
- antenna (FAIL): 1 net, ``net31737`` on met5 at
  ``u_dispatch/gen_port[3].gen_far.far_data[42]``, ratio 6880.6 against
  6790.4.

DRC, LVS, IR drop, routing and the groups after them did not report in
that start. ``signoff/pending`` then took revision B's rows from this run
(commit dc64af8: the stale frozen row removed, an antenna row added), and
``make signoff-run SIGNOFF_CONFIG=signoff/vdec_eco.toml SIGNOFF_CORES=8
SIGNOFF_ARGS=--record`` ran again in the patched copy from 11:18 to 12:09::

    SIGNOFF OPEN vdec_eco (not signed off): 27 passed; open: antenna, slack, electrical; not applicable: lock, rebuilt, levels, record

with the same slack, electrical and antenna figures as above, and DRC,
LVS, IR drop (0.222% VDD, 0.235% VSS), routing, frozen, clocks and the
rest passing; hold +0.057 ns at ff, power 147.97 mW. Its figures are
revision B's rows of ``runs/signoff.csv``. The own checks: reset check,
utilization, scan shift (2,048 bits per chain), engine and IDCT pass
proofs, pin bands (29.0%) and idle power (7.3%, 5.327 of 72.902 mW) pass;
``clock_skew`` fails at 0.755 ns at ss (0.387 ns at ff), ``loop_reserve``
reads 0.018 ns against its 0.9 ns reserve, and ``eco_cells`` and
``eco_timing`` fail as above.
