Run r30: one whole make signoff of commit c0b2ecd, the register file that keeps its handshake through a core reset
==================================================================================================================

Commit c0b2ecd changed the RTL after the freeze (design review case 25).
A short core reset that fell after the core had performed a write, but
before ``reg_ack``, cleared the core's request synchronizer and
``ack_level`` while the bridge still held its request, so after the release
the core performed the write again. Now ``u_regs.u_req_sync`` and
``ack_level`` take no core reset, and an access waits for the core reset's
release. The netlist changes in three flops and a few gates of
``vdec_regs``, so the whole flow ran again.

Run r30 is ``make signoff FLOW_CORES=14 SIGNOFF_CORES=8 REVB_CORES=6
SIGNOFF_ARGS=--record`` on a fresh clone of c0b2ecd, from 13:34 UTC on 25
December. Nothing else ran beside it except sign-off's function checks
(``make function`` on 4 cores, before the floorplan was done), ``make
function-b``, one ``signoff run --early`` on its placed database, and the layout picture and a query of one net on its final database.

Flow
----

============================  =======  ===============================
Step                          ended    note
============================  =======  ===============================
synthesis                     13:36    105,546 cells in the netlist
floorplan, placement          13:46    pin bands 29.4% at worst
clock tree                    13:52
global route                  14:02    setup +0.061 ns at ss
detailed route                15:28    87,052 to 0 violations
routed-database ECO stage     17:26    three mend passes
GDS                           17:30    5.76 m of wire
============================  =======  ===============================

The global route summary (max rules at ss)::

    Setup at slow (global_routing): worst 0.061 ns, total 0.000 ns over 0 endpoints
    Hold at slow (global_routing): worst -0.039 ns, total -0.039 ns over 1 endpoints
    Clock net slew: worst 0.633 ns at clock_delay_2658/A, 0 load pins over 0.75 ns

The ECO stage's round 1 repaired 610 nets over the slew or capacitance bar
and 172 loop registers, with 1,027 cells new or changed and 2,269 nets
routed again. The mend then ran three passes (11, 9 and 1 cells). The
third still changed one cell, so the stage warned that its route was not
judged again::

    [INFO FLW-0980] Mend: setup at u_dequant__2098__split4/GATE 0.049 -> 0.057 ns, 1 cells one or more sizes up: u_dequant/u_reader/wire30863
    [WARNING FLW-0998] ECO mend: pass 3 still changed 1 cells; their route is not judged again by the mend

Each pass also warned that a clock net was over its 0.72 ns bar::

    [WARNING FLW-0981] Mend: clock net u_dequant/u_quant_matrix/_3793_ over 0.720 ns left to the tree stage

The stage's own summary reads setup +0.048 ns at ss and that net at
0.754 ns. It had 0.633 ns after global route and 0.758 ns after the
detailed route, so the detailed route made it longer and the ECO stage left
it as it was. The net is the gated clock of the quantization matrix's
clock gate ``u_dequant/u_quant_matrix/_7637_``, an ``sdlclkp_4`` (the
largest size). Its seven loads are five ``clkbuf_2`` delay cells and two
``clkbuf_8`` leaf buffers, spread over about 180 x 170 um.

Sign-off, revision A
--------------------

``signoff run signoff/vdec.toml -j 8 --record`` ran from 17:30 to 18:12::

    SIGNOFF FAIL vdec (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, record

- Electrical: slew at ss is over at 8 pins of that net in both modes,
  worst ``clock_delay_2658/A`` 0.7545 ns and ``clock_delay_2661/A``
  0.7544 ns against 0.75. Capacitance and fanout pass, and tt and ff pass
  (worst slew 0.441 ns at tt).
- Setup at ss +0.0453 ns (``gen_engine[1].u_engine/phase[0]`` to the
  clock-gating check of ``u_dequant__2098__split4``), tt +3.132 ns, ff
  +4.158 ns; shift +19.941 ns at ss.
- Hold +0.182, +0.078 and +0.050 ns at ss, tt and ff; removal +0.757,
  +0.373 and +0.231 ns.
- Clocks: port skew 0.239 ns at ss, clock-pin slew 104.05 ps at tt.
- Crossings 8 of 8, with the register bridge entries' new reasons.
- Bench 12 of 12, gate-level simulation 16 of 16, coverage, mutants and
  equivalence pass. Throughput 144.18 Msample/s.
- Antenna 0 nets. DRC clean (236 rules). LVS clean (707,468 instances,
  123,655 nets and 202 ports).
- IR drop 0.221% VDD and 0.234% VSS. Power 148.0 mW at tt. Cells 101,220.
- Lock is not applicable in the clone, which has no locked limits beside
  it. The limits files are the committed ones.

The project's own checks on the final database::

    PASS reset_x, utilization, scan_shift (2047 bits per chain), engine_equiv, idct_equiv
    PASS loop_reserve: worst loop slack 1.482 ns, at least the 0.900 ns reserve
    PASS pin_bands: worst band 29.4% against 50%
    PASS idle_power: idle 5.267 mW is 7.2% of the load's 72.854 mW
    FAIL clock_skew: clk slow 6.926 to 7.757 ns, mean 7.423 ns, spread 0.831 ns > 0.7; fast spread 0.390 ns

========================  =========  =========
Figure                    run r29    run r30
========================  =========  =========
setup at ss (ns)          +0.064     +0.045
hold at ff (ns)           +0.057     +0.050
slew pins over at ss      0          8
clock spread at ss (ns)   0.766      0.831
mean insertion at ss      8.042      7.423
power at tt (mW)          147.9      148.0
========================  =========  =========

Run r29 was the earlier RTL, and only its ECO stage was run again on run
r27's route, so the two columns are not of one layout.

Revision B
----------

``make eco`` started on this final database beside revision A's checks.
Its splice put the ``CONTROL`` flop on the clock leaf and reset of
``u_regs/qm_we``, since ``ack_level`` has no reset now::

    ECO: CONTROL: 6 cells, flop on the clock leaf of u_regs/qm_we$_DFF_PN0_, read-back into rdata_hold[0]
    ECO: cells: 204 added, 21 spares used, 0 moved, 0 resized in place, 0 removed

The loops after its first route and sizing were 0.099, -0.095, 0.077 and
0.043 ns in engines 0 to 3. It was stopped at 18:23 during its routes,
because revision A's final database has to change for the slew miss and
revision B must then be made on the new one. Revision B has no result on
this RTL.

Not done
--------

- The clock net's slew is open. The ECO stage leaves clock nets to the
  tree stage, and this one grew only in the detailed route. A repair on the
  routed database that splits the gate's loads between it and a copy of the
  gate beside it would keep the latency close. It has not been written.
- Revision B's ECO and sign-off on this base.
- The hand-off views of this database were not written.
