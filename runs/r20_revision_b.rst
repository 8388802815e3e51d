Run r20, revision B: the level rule as an ECO on r20's routed database
=====================================================================

``make signoff-b FLOW_CORES=4 SIGNOFF_CORES=4 SIGNOFF_ARGS=--record`` in
run r20's clone, brought to commit 010a845 (which adds the target and
changes only the Makefile's sign-off targets), once revision A's final
database was written. It ran ``make eco`` on revision A's
``6_final.odb``, then ``signoff run signoff/vdec_eco.toml`` and every own
check in the patched copy ``build/revision_b/vdec``. This is the first
revision B made on a routed base.

The ECO
-------

From ``eco/flow/reports/sky130hd/vdec/eco/eco_splice.txt``:

- Each engine gets 42 cells of the rule, between the loop's nets (34 to 44
  pins moved), with ``level_rule_held`` on the clock leaf of
  ``comp_desc[0]``; ``CONTROL`` takes 6 cells, its flop on the leaf of
  ``u_regs/ack_level``. ``LEVEL_RULE`` crosses the core through a spine
  spare for each engine (1,786 to 2,746 um from the register file).
- Repair at margins of 0.3 and 0.15 ns; 15 base cells outside the engines
  that it resized got their size back.
- 197 cells added, 22 spares used, 14 moved, 12 resized in place, none
  removed. 469 nets routed again; the first route was clean, one round of
  antenna repair took 16 nets to 0, and the routing took 47 min on 4
  threads.
- ``scripts/eco_cells.tcl``: PASS, 225 added and 14 moved (239 of at most
  300), 12 resized in place, against 190,655 base cells.
- ``eco/timing.tcl`` (ss, 5% OCV, the ECO's extracted SPEF)::

      gen_engine[0].u_engine: loop slack -0.132 ns, byte_select[14] to byte_select[6]
      gen_engine[1].u_engine: loop slack 0.373 ns, dc_count[1] to byte_select[10]
      gen_engine[2].u_engine: loop slack 0.690 ns, dc_count[1] to byte_select[3]
      gen_engine[3].u_engine: loop slack 0.730 ns, byte_select[4] to byte_select[10]
      FAIL loop timing: worst loop slack -0.132 ns

So the adaptation loop after the ECO misses setup at ss with OCV in engine
0. Review case 15's measure: the base's reserve (``scripts/loop_reserve.tcl``
on revision A) was 0.822 / 1.046 / 1.437 / 1.465 ns in engines 0 to 3; the
ECO left -0.132 / 0.373 / 0.690 / 0.730 ns, so the rule's logic and its
wires cost 0.95, 0.67, 0.75 and 0.74 ns. The 0.9 ns reserve of the plan
would not have covered engine 0's 0.95 ns.

A weakness of that figure: the SPEF that the flow writes for the ECO's
database names the rule's cells under module paths that the timing
session does not find (``gen_engine[N].u_engine/u_level_rule/eco_M`` and
``u_regs/u_control/eco_M``, STA-1648 on 558 pins), so their wires are
not annotated in ``eco/timing.tcl`` and ``scripts/loop_reserve.tcl``. The
loop slack above leaves out the wires at those pins; sign-off's slack
check, which extracts the layout itself, is the figure that counts.
``scripts/clock_skew.tcl`` refuses such a database (below).

Sign-off and own checks
-----------------------

``signoff run signoff/vdec_eco.toml`` in the copy (4 threads, 50 min)::

    SIGNOFF FAIL vdec_eco (not signed off): 27 passed; failed: frozen, slack, electrical; not applicable: lock, rebuilt, levels, record

    FAIL  frozen      placement: 14 changes: gen_engine[0].u_engine.phase[1]$_DFFE_PN0P_ (was 812.82 1898.56 R0, is 822.94 1895.84 MX), ...
                      listed: 2 frozen.except names that match no change: eco_*, */eco_*
    FAIL  electrical  slew/func/ss_100C_1v60: 118 pins over; worst spare_engine2_10/A0 0.9811 ns (at most 0.75)
    FAIL  slack       setup/func/ss_100C_1v60: -1.1922 ns, gen_engine[0].u_engine/byte_select[14]$_DFFE_PN0P_/Q to
                      gen_engine[0].u_engine/byte_select[6]$_DFFE_PN0P_/D; 75 of 33042 endpoints miss, by 35.2 ns in all
                      hold/func/ff_n40C_1v95: -0.008072 ns, scan_in[3] to gen_engine[2].u_coef_buffer/sweep_addr[7]$_DFFE_PN0N_/SCD (and in shift)

Passed: DRC, routing, power (146 mW at tt on the workload), mutants,
faults, goals (throughput 144.18 Msample/s, die area, and eco_cells 211 of
at most 300 by sign-off's own count; the project's script counts 239),
design, size (101,509 cells), structure, crossings (9 of
9), bench (13 of 13, the ``level_rule`` run included), coverage, equiv
(the ECO's netlist against the patched RTL's synthesis), antenna (0 nets:
the ECO's reroute cleared revision A's two), placement, grid, LVS, macros,
gate-level simulation (18 of 18), parasitics, corners, constrained,
exceptions, IR drop, clocks (clock-pin slew and port skew), sdc and rtl.
The lock check is N/A in the copy, which has no locked limits beside it;
``make function-b`` compares them in the repository.

Sign-off's setup figure, -1.192 ns in engine 0's loop, is the one that
counts: with the wires of the ECO's cells extracted, the loop ends about
2.0 ns below the base's reserve of 0.822 ns (own script on revision A).
Which registers the other 74 endpoints are was not read. The eco_* entries
of ``[frozen]`` are removed in commit 064ced8; the 14 moved cells stay a
placement change.

Own checks in the copy (``build/revision_b/vdec/build/signoff_summary.txt``)::

    PASS reset_x (exit 0): reset x check: PASS
    FAIL clock_skew (exit 1): clock skew: FAIL: 611 drivers with loads have no parasitics
    PASS utilization (exit 0): utilization: PASS
    PASS scan_shift (exit 0): scan shift: PASS (2048 bits per chain)
    PASS engine_equiv (exit 0): PASS: vdec_engine equals vdec_engine_ref register by register
    PASS idct_equiv (exit 0): PASS: vdec_idct_pass equals vdec_idct_pass_ref at its ports, column and row pass
    FAIL loop_reserve (exit 1): FAIL loop reserve: worst loop slack -0.132 ns, below the 0.900 ns reserve
    FAIL idle_power (exit 1): idle power: FAIL: the activity or the power reports are incomplete
    FAIL eco_timing: the ECO's loop check (above)
    PASS eco_cells: 239 of at most 300

The clock spread and idle power checks stop on 611 drivers whose nets
carry no parasitics: their SPEF, extracted from the ECO's database, names
the ECO's cells as above. ``scripts/loop_reserve.tcl`` and
``eco/timing.tcl`` do not check for unannotated nets, so their -0.132 ns
stands without those wires; that is a weakness of the two scripts, listed
in the README. ``make handoff`` for revision B stopped at its SDC step on
the same names, so revision B has no hand-off views. The scan shift simulation passes with 2,048 bits per
chain, the new flops included. Cells: 125,136 final without taps.
