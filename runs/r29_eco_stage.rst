Run r29: the routed-database ECO stage with the mend repeated on its own route, on run r27's routed database
==============================================================================================================

Run r28 (``runs/r28_eco_stage.rst``) left revision A with one open
sign-off item: slew of 0.757 ns at the two pins of
``u_dequant/u_quant_matrix/_0320_``, a net that the mend's larger driver
had brought to 0.493 ns on its old wire and whose new route then carried
twice the capacitance. Commit 3bb905b has the mend run again on a new
extraction of its own route until a pass changes nothing (at most three
passes). It changes only ``flow/scripts/eco.tcl``, which the ECO stage
reads.

Run r29 is made as run r28 was: a fresh clone of commit 3bb905b whose
build folder holds a copy of run r27's flow folder up to detailed route
(``5_2_route.odb``, commit 25a35a7), from which the ECO stage and the
steps after it ran on 14 threads from 08:10 UTC on 25 December
(``do-5_3_fillcell`` to ``do-gds``, as in run r28), and then ``make
signoff-checks FLOW_CORES=14 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record``. Run
r28's revision B ECO ran on 6 threads beside it, so the machine carried
about 20 threads on 15 cores and the stage took longer than in run r28.

Routed-database ECO stage
-------------------------

Round 1 and the mend's first pass repeated run r28's count for count (630
nets, 172 loop registers, 1,069 cells and 2,383 nets; the mend's 17 cells,
among them the three buffers of its second setup step, and 48 nets). The
second pass, on a new extraction of the first pass's route::

    [INFO FLW-0980] Mend: setup at u_dequant__2098__split4/GATE 0.047 -> 0.064 ns, 1 cells one or more sizes up: load_slew27135
    [INFO FLW-0983] Mend: slew on u_dequant/u_quant_matrix/_0320_ 0.757 -> 0.472 ns, driver sky130_fd_sc_hd__o21ai_1 to sky130_fd_sc_hd__o21ai_2
    [INFO FLW-0985] ECO mend pass 2: 2 cells resized or added

Its route made 6 nets anew (195 violations to 0 in 6 passes), and one
antenna round followed (1 net; 51 to 0 in 4 passes). The third pass found
nothing to change::

    [INFO FLW-0985] ECO mend pass 3: 0 cells resized or added

The stage's final summary (max rules at ss, min at ff)::

    Setup at slow (extracted): worst 0.065 ns, total 0.000 ns over 0 endpoints
    Hold at slow (extracted): worst 0.116 ns, total 0.000 ns over 0 endpoints
    Setup at fast (extracted): worst 4.328 ns, total 0.000 ns over 0 endpoints
    Hold at fast (extracted): worst 0.056 ns, total 0.000 ns over 0 endpoints
    Clock clk at slow: 15363 registers, arrival 7.306 to 8.683 ns (spread 1.377), mean 8.216 ns
    Clock net slew: worst 0.730 ns at u_dequant_u_quant_matrix__7620__split1_leaf_buffer2/A, 0 load pins over 0.75 ns

with the loops at 1.373, 1.496, 1.658 and 1.281 ns. The mend left one
clock net over its 0.72 ns bar to the tree stage (FLW-0981), at 0.730 ns,
under the limit. Pin bands 29.0% at worst before the 5,075 guard
blockages were removed. The GDS was written at 10:04 (5.76 m of wire,
891,505 vias).

Sign-off, revision A
--------------------

``make signoff-checks`` started ``signoff run`` at 10:04 with the
``signoff/pending`` of commit 3bb905b, which still held run r28's setup
and slew rows. By 10:44 it had reported slack and electrical, each
failing only because nothing failed under its pending row any more. That
run was stopped before its DRC ended; commit c764489 removed the two
rows, and ``make signoff-run SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` ran
sign-off again from 10:45 to 11:38 with that ``signoff/pending`` (the
clone's ``eco/eco.mk`` was commit 02b290d's by then, which the sign-off
of revision A does not read)::

    SIGNOFF PASS vdec: 30 passed; not applicable: frozen, rebuilt, levels, record

- Setup at ss +0.0643 ns (``gen_engine[0].u_engine/phase[0]`` to the
  clock-gating check of ``u_dequant_u_quant_matrix__7624__split1``), at
  tt +3.344 ns, at ff +4.275 ns; shift mode +20.965 ns at ss.
- Hold +0.115, +0.085 and +0.057 ns at ss, tt and ff in both modes;
  removal +0.558, +0.378 and +0.256 ns.
- Electrical: no pin over the slew, capacitance or fanout limits at any
  corner; the worst slew at ss is 0.622 ns, at a buffer macro's address
  pin. ``u_dequant/u_quant_matrix/_0320_``, 0.757 ns in run r28, is no
  longer among the worst.
- Clocks: port skew 0.228 ns at ss, clock-pin slew 107.6 ps at tt.
- Antenna 0 nets; DRC clean (236 rules); LVS clean (706,845 instances,
  123,991 nets and 202 ports); IR drop 0.222% VDD and 0.235% VSS; power
  147.9 mW; bench 12 of 12 (144.18 Msample/s); crossings 8 of 8; size
  101,234 cells.

``runs/signoff.csv`` holds this run's figures (``--record``).

Own checks on the final database (``make signoff-checks``): reset check,
utilization (125,770 cells without taps, 49.02%), scan shift (2,047 bits
per chain), engine and IDCT pass proofs, loop reserve (1.467 ns against
0.9), pin bands (29.0% against 50%) and idle power (7.3%, 5.322 of
72.797 mW) pass. ``clock_skew`` fails as in runs r27 and r28: 0.766 ns at
ss (7.586 to 8.351 ns), 0.391 ns at ff, mean insertion 8.042 ns at ss.

``runs/r29_route.png`` is the final database (cells, and wires on met3
to met5).

Revision B was not made on this base in this run: its ECO on run r28's
final database (``runs/r28_eco_stage.rst``) stands for it until it is.

``make handoff HANDOFF_THREADS=2`` then wrote revision A's views from the
final database in the clone; their read-back (netlist, tt SPEF and
functional SDC) found every driver with loads annotated (125,779
instances, 200 ports), with a worst slack at tt of +3.371 ns setup and
+0.084 ns hold.
