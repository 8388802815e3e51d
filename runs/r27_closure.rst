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

Routed-database ECO stage
-------------------------

The ECO stage (``flow/scripts/eco.tcl`` ahead of the fillers) ran from
02:34 to 03:44 (1 h 10 min). Figures on the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at ss (ns)
     - Hold at ss / ff (ns)
     - Loops (ns)
   * - Routed database, before the stage
     - -0.086 (6 endpoints)
     - -0.152 (10) / -0.063 (19)
     - 1.367 / 1.370 / 1.411 / 1.211
   * - After round 1 and its route
     - +0.175
     - +0.117 / +0.055
     - 1.373 / 1.496 / 1.658 / 1.281
   * - After the mend and its route (final)
     - -0.005 (1 endpoint)
     - +0.115 / +0.056
     - 1.373 / 1.496 / 1.658 / 1.281

Round 1 repaired slew and capacitance on 630 signal nets (539 cells
resized, 82 buffers), the 172 loop registers to the 0.9 ns reserve, and
hold (8 buffers): 1,069 cells new or changed and 2,383 nets routed again.
Its route went from 13,613 violations to 0 in 20 passes, and one antenna
round left no net over the ratio (1,898 to 0 in 7 passes). The mend then
resized or buffered 14 slew nets (158 cells new or changed, 42 nets; route
381 to 0 in 4 passes), and no antenna repair was needed. Each route probe
named no pin without an access point. The worst clock-net edge stayed at
0.730 ns (none over 0.75 ns). The pin bands measured 29.0% at worst
(engine 2's buffer b, north) before the 5,075 guard blockages were removed
ahead of the fillers (FLW-0997). Fill, final report and GDS followed by
03:50.

``runs/r27_route.png`` is the final database (cells, and wires on met3 to
met5).

Sign-off, revision A
--------------------

``signoff run signoff/vdec.toml -j 8 --record`` on the final database,
from 03:50 to 04:33::

    SIGNOFF FAIL vdec (not signed off): 28 passed; failed: slack; open: electrical; not applicable: frozen, rebuilt, levels, record
    FAIL  slack      41 of 42 items passed
          fail setup/func/ss_100C_1v60: -0.006732 ns (at least 0), gen_engine[0].u_engine/phase[0]$_DFFE_PN0P_/Q to u_dequant__2098__split4/GATE; 1 of 33114 endpoints miss
    OPEN  electrical 17 of 19 items passed
          fail slew/func/ss_100C_1v60: 2 pins over; worst u_dequant/u_quant_matrix/_4128_/C 0.7567 ns (at most 0.75), u_dequant/u_quant_matrix/_4127_/Y 0.7567 ns

Every other check passes: lock, design, size, structure, bench (12 of 12,
144.18 Msample/s), coverage, antenna, equivalence, gate-level simulation,
grid, mutants (the four known survivors), crossings (8 of 8 on the routed
database), placement, macros, power (147.87 mW), corners, rtl,
constrained, exceptions, clocks (port skew 0.228 ns at ss, clock-pin slew
107.6 ps at tt), sdc, LVS, IR drop, routing, DRC, goals and faults. Hold
is +0.116 ns at ss, +0.085 ns at tt and +0.057 ns at ff; removal +0.557,
+0.377 and +0.256 ns.

Own checks on the final database: reset check, utilization, scan shift
(2,047 bits per chain), engine and IDCT pass proofs, loop reserve (1.467
ns against 0.9), pin bands (29.0% against 50%) and idle power (7.3%, 5.322
of 72.798 mW) pass. ``clock_skew`` fails: 0.766 ns at ss (7.586 ns at the
dequantizer's address registers to 8.351 ns at the dispatcher's far port
2 registers), 0.391 ns at ff, mean insertion 8.042 ns at ss.

The setup miss
~~~~~~~~~~~~~~

After the ECO stage's first round the stage read +0.175 ns. Its mend then
took the setup step first (no endpoint under 0.05 ns) and the slew step
after it, and the slew step split the net behind engine 0's ``_1945_``
(0.758 ns) with a buffer halfway, ``eco_mend34025`` (0.248 ns). That net
lies on the path from ``phase[0]`` across the die to the dequantizer's leaf
gate, so the stage ended at -0.005 ns and sign-off read -0.007 ns. On the
final database with sign-off's ss parasitics, the mend's setup step alone
(``vdec_mend::setup_step`` in a scratch session) resizes ``wire27829``,
``load_slew27135`` and ``u_dequant/u_reader/wire30648`` one size up and
reads +0.067 ns at that endpoint, before any route. Commit 2363d93 makes
the mend take the setup step again after the slew step; it has not run
inside a whole run.

The slew miss is a 3-pin net inside the quantization matrix,
``_4127_/Y`` to ``_4128_/C``, that the ECO stage's extraction read at or
under the mend's 0.72 ns bar, since the mend did not list it.

``make handoff HANDOFF_THREADS=3 -j 3`` then wrote revision A's views from
the final database in the clone; their read-back (netlist, tt SPEF and
functional SDC) found every driver with loads annotated, with a worst
slack at tt of +3.304 ns setup and +0.084 ns hold.

Revision B
----------

``make eco`` on revision A's final database started at 03:50 on 5 threads
beside revision A's checks. Its splice laid 5,104 pin band guard
blockages on the routed base, added 198 cells (22 spares used, 0 moved, 1
resized in place) and routed 415 nets again (1,738 violations to 0 in 8
passes). On the first route's extraction the four adaptation loops read
-0.303, -0.501, -0.825 and -0.256 ns; sizing on the route (15 cells)
took them to +0.153, -0.029, -0.145 and +0.055 ns. The route of the
sizing stopped once with DRT-1231 at
``u_dequant/u_quant_matrix/words[257]$_DFFE_PN0P_/RESET_B``; the route
probe took off the wires of its 6 nets and the route ended at 0. Antenna
repair then found 39, 4 and 2 nets over the ratio in three rounds, each
routed again to 0. At 06:00, when this record was written, the third
antenna round's route was running; the ECO's final database, its
``eco/timing.tcl`` loop figures, revision B's ``signoff run`` and its own
checks were still to come, and they are not part of this record.
