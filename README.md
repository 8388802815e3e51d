# vdec

vdec is the slice decoder of a broadcast playback controller. It decodes the
slices of a DCT intermediate codec (4:2:2, 10 bits, adaptive Rice/exp-Golomb
entropy code) from a 64-bit AXI4-Stream and sends two samples per cycle to the
display pipeline, 160 Msample/s at 80 MHz against the 125.3 that 1080p30
needs. A dispatcher hands the components of each slice to four slice
engines, each with two 512 x 32 coefficient buffers. A reader dequantizes
through the inverse scan, and a two-pass IDCT with a transpose macro drives
the pixel port. Software loads the quantization matrices through a
request/acknowledge register port on its own 25 MHz clock. The block is
closed flat in sky130hd with nine SRAM macros.

Revision A is the RTL in `rtl/`. Revision B adds the level rule (`CONTROL`
bit 0, `LEVEL_RULE`) and is made as an ECO on revision A's routed database
(`eco/README.rst`, `make eco`).

![routed layout, run r31](runs/r31_route.png)

The picture is the final database of run r31: cells, and the wires on met3
to met5 (met1 and met2 would cover the rows). The eight buffer macros stand
in two rows with the transpose macro between them; the vertical bands of
wire are the centre channel and the side channels between each engine's
two macros. Revision B's final database, drawn the same way, is
`runs/r31_revb_route.png`.

## Targets and results

Revision A is signed off on the current RTL. Run r31
(`runs/r31_clock_gates.rst`) took run r30's routed database of commit
c0b2ecd, the RTL with the register file of design review case 25, and ran
the clock gate copies after the detailed route, the routed-database ECO
stage and the steps after it at commit 3c483f7, on 14 threads. Its
`signoff run signoff/vdec.toml` gave SIGNOFF PASS (29 checks passed), on
its second run of the same database: the first failed electrical only
because `signoff/pending` still held the row for run r30's slew miss, with
nothing failing under it. The project's own check `clock_skew` fails
(0.836 ns at ss against 0.7). Run r30 (`runs/r30_closure.rst`), one whole
`make signoff` of c0b2ecd, had failed on one gated clock net's slew.

Revision B is made on the current RTL but not signed off. Run r31's `make
eco` (commit 4990311, 12 threads) took run r31's revision A final
database. Its `signoff run signoff/vdec_eco.toml` gave SIGNOFF OPEN (28
checks passed; slack and electrical open) on its second run of the same
database, once `signoff/pending` had lost the row for run r28's antenna
miss and `runs/signoff.csv` held run r31's figures: the first run failed
antenna and record on those two stale entries alone. The own checks
`loop_reserve` (0.099 ns against 0.9) and `clock_skew` (0.841 ns against
0.7) fail on it. Release 1.0 has not been made.

Figures marked "estimate" rest on the SRAM macros' typical Liberty view,
which every corner uses with a 10% derate, the fast corner included
(`doc/plan.rst`, Memories), so they are estimates and not measurements.

| Target | Limit | Revision A, run r31 (r30's route of commit c0b2ecd; hook, ECO stage and later steps at 3c483f7) | Revision B, run r31 (`make eco` on revision A's final database at 4990311) | Source |
|---|---|---|---|---|
| Setup slack, func, ss | at least 0 ns | estimate: +0.051 ns (the clock-gating check of the dequantizer's gate `u_dequant__2098__split4`, from engine 1's `phase[0]`); tt +3.134, ff +4.159; shift passes | estimate: -0.136 ns (4 of 33,107 endpoints, engine 1's adaptation loop through the level rule's select); tt +3.133, ff +4.159; shift passes | `signoff run`, slack |
| Hold slack, ss / tt / ff | at least 0 ns | estimate: +0.180 / +0.077 / +0.048 ns, both modes | estimate: +0.180 / +0.075 / +0.050 ns, both modes | `signoff run`, slack |
| Removal, func, ss / tt / ff | at least 0 ns | estimate: +0.773 / +0.380 / +0.235 ns | estimate: +0.773 / +0.382 / +0.236 ns | `signoff run`, slack |
| Core-domain clock spread at ss / ff | at most 0.7 ns | estimate: 0.836 / 0.390 ns (6.928 to 7.764 ns) | estimate: 0.841 / 0.392 ns (6.933 to 7.774 ns) | `scripts/clock_skew.tcl` |
| Mean clock insertion at ss / ff | plan 4.5 to 5 ns | estimate: 7.425 / 2.867 ns | estimate: 7.433 / 2.870 ns | `scripts/clock_skew.tcl` |
| Clock-pin slew at tt | at most 150 ps | 104.72 ps | 106.88 ps | `signoff run`, clocks |
| Port skew at ss | at most 0.5 ns | 0.235 ns (0 of 226 port registers over) | 0.235 ns (0 of 226 port registers over) | `signoff run`, clocks |
| Slew and capacitance at ss | at most 0.75 ns | estimate: 0 pins over, worst 0.7197 ns at an SRAM address pin (`gen_engine[2].u_coef_buffer/u_buffer_b/u_macro/addr0[8]`); capacitance and fanout pass | estimate: 140 pins over at ss, worst 2.61 ns at `u_regs/u_control/eco_5/B1`; 42 over at tt (1.405 ns), 28 at ff; capacitance 3 pins over at ss (`LEVEL_RULE` flop 187.7 fF against 115.4) | `signoff run`, electrical |
| Adaptation loop reserve (ss, 5% OCV) | at least 0.9 ns | 1.451 ns | 0.099 ns (`loop_reserve`, fails); `eco/timing.tcl` reads the loops at 0.212 / 0.099 / 0.305 / 0.305 ns and passes, optimistic by about 0.24 ns against sign-off on engine 1 | `scripts/loop_reserve.tcl`, `eco/timing.tcl` |
| Pin band density after each stage | at most 50% | 32.0% after detailed placement, 31.9% after the tree, 29.6% after global route, 29.4% at the end of the ECO stage and on the final database | 29.4% on the final database, with 5,104 guard blockages laid again on the routed base before the splice | `scripts/pin_band_density.tcl` |
| Cells added or moved by the ECO | at most 300 | | 288 added: 204 by the splice (21 spares used, 0 moved), the rest by the antenna rounds; 1 spare resized in place | `scripts/eco_cells.tcl` |
| Detailed routing | no violation | none (87,052 to 0 in r30's detailed route, and 0 after the clock gate copies' route and each of the ECO stage's routes) | each of the ECO's routes ended at 0 (the route probe named no pin without access) | flow |
| Antenna | no violation | 0 nets | 0 nets | `signoff run`, antenna |
| DRC, LVS | clean | clean (236 rules; 707,469 instances, 123,659 nets and 202 ports compared) | clean (236 rules; 707,706 instances, 123,863 nets and 202 ports compared) | `signoff run`, drc and lvs |
| Static IR drop per rail | at most 2% | estimate: 0.221% VDD, 0.234% VSS | estimate: 0.221% VDD, 0.234% VSS | `signoff run`, ir |
| Power on the sustained workload (tt) | | estimate: 148.0 mW | estimate: 148.1 mW | `signoff run`, power |
| Idle standard-cell power | at most 15% of full load | estimate: 7.2% (5.268 of 72.878 mW) | estimate: 7.2% (5.280 of 72.990 mW) | `scripts/idle_power.sh` |
| Throughput, sustained workload (throughput_msps) | at least 125.4 Msample/s | 144.18 | 144.18 | `signoff run`, bench |
| Bench, coverage, mutants | every run passes; 90% lines and branches | 12 of 12; 100% lines, 99.8% branches; 27 of 30 and 19 of 20 caught; gate-level 16 of 16 | 13 of 13 with `level_rule`; 100% lines, 99.8% branches; 28 of 30 and 19 of 20 caught; gate-level 18 of 18 | `signoff run`, function |
| Engine proof | proved | pass | pass (in the patched copy) | `scripts/engine_equiv.sh` |
| Scan shift, reset check | pass | 2,047 bits through every chain; pass | 2,048 bits through every chain; pass | `scripts/scan_shift_sim.sh`, `scripts/reset_x_check.sh` |
| Cells | at most 206,000 (planned about 103,000 synthesized, `doc/plan.rst`) | 101,224 in the netlist (sign-off's count) | 101,554 in the netlist (sign-off's count) | `signoff run`, size; `scripts/utilization.tcl` |
| Area | die at most 7,600,000 um2 | die 3370.42 x 2254.88 um; 1.117 mm2 of cells, 2.467 mm2 of macros | same outline; 1.119 mm2 of cells | floorplan, `scripts/utilization.tcl` |

The other runs are in `runs/index.rst`.

## RTL freeze

The RTL was frozen at commit 8119cea, after it passed the bench, gate-level
simulation, mutants and coverage. Its synthesized standard cells take
728,735 um2 and the nine macros 2,467,020 um2. At 45% utilization and 1.5:1
that fixes the die at 3370.42 x 2254.88 um (7,599,893 um2) around a core of
3350.18 x 2233.12 um (`runs/rtl_freeze.rst`). Since the freeze the RTL has
changed twice, at commit bac2453 for two failing cases of the register
bridge (design review cases 22 and 23), and at commit c0b2ecd for a write
performed again after a short core reset (case 25). Revision B's patch
leaves the bridge and the register file's access logic as they are and
applies on top of both.

## Status

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), design
  review (`doc/design_review.rst`, cases 1 to 25) and verification plan
  (`doc/verification.rst`).
- Reference model, stream writer and throughput model, with their tests.
- The RTL at four engines, with the proof that the restructured engine
  equals the first-written one, on both revisions.
- The register bridge performs an access acknowledged before a core reset
  exactly once, however long the master holds `reg_req`, and loads
  `reg_ack` and `reg_rdata` under one enable of register-domain flops (the
  core reset no longer reaches the register domain). The `core_reset` run's
  held writes fail on the old bridge and pass now.
- The register file's request synchronizer and `ack_level` take no core
  reset, so a write that the core performed just before a short core reset
  is not performed again after it (commit c0b2ecd). The `core_reset` run's
  sweep of short resets across 126 writes fails on the earlier register
  file and passes now on both revisions.
- The self-checking testbench, coverage and mutants, and gate-level
  simulation.
- Constraints for func and shift, the flow from synthesis to GDS with scan,
  the routed-database ECO stage with its route probe
  (`flow/scripts/route_retry.tcl`), and `make signoff` reaching a verdict
  from a clean clone (runs r09, r13, r19, r20, r22, r27 and r30).
- The pin bands at the macros' long edges: partial blockages shape global
  placement, and hard blockages over the bands' free sites keep the tree,
  the repairs and the ECO stage out of them until the fillers, and revision
  B's splice out of them on its base; `scripts/pin_band_density.tcl`
  reports their density after each stage and on the final database (own
  check `pin_bands`). In run r27 the worst band is 31.3% after detailed
  placement, 31.2% after the tree and 29.5% after global route, and in
  runs r27 to r29 29.0% at the end of the ECO stage; in run r30 32.0%,
  31.9%, 29.6% and 29.4%.
- The routed-database ECO stage's mend sizes again for setup after its
  slew step and runs again on a new extraction of its own route until a
  pass changes nothing (commits 2363d93 and 3bb905b); in run r29 its
  second pass mended the net that the first pass's route had left at
  0.757 ns, and its third found nothing. In run r30 its third pass still
  changed one cell (FLW-0998), whose route the mend did not judge again;
  in run r31 its third pass found nothing.
- Clock gate copies after the detailed route
  (`flow/scripts/post_detail_route.tcl`, commits 38fd70f to 3c483f7): a
  gated clock net over 0.72 ns at ss on the extracted wires gets a copy of
  its clock gate beside it, on the same clock, enable and scan enable, for
  the loads on one side, and the ECO stage's hold and setup repairs then
  time the copies on their routed wires. In run r31 it copied the
  quantization matrix's gates `_7637_` and `_7636_` (0.758 and 0.741 ns),
  and revision A signed off with every pin under the slew limit.
- Revision B: `eco/level_rule.patch`, the ECO script (`make eco`), the cell
  count check, its sign-off configuration with `[frozen]`, and its bench
  in CI on a patched copy (`make function-b`). Run r31 made it on the
  current RTL: 288 cells added against 300, no antenna net, DRC and LVS
  clean, frozen placement and clock tree unchanged.
- Hand-off: `make handoff` writes the GDS, a LEF abstract, both netlists,
  SPEF at three corners, self-contained SDC for each mode and Liberty
  models, each corner in a session of its own. On run r31's final
  database its read-back (netlist, tt SPEF and functional SDC) found every
  driver with loads annotated, worst slack at tt +3.124 ns setup and
  +0.078 ns hold; on revision B's, +3.136 ns and +0.077 ns (the views are
  build products and not committed).
- CI (`.ci/run`, which calls `make test`) passed 9 of 9 in 15 minutes on
  a clean clone of commit 74d3d1c run with an empty HOME on this machine.
  The commits after it change only documents, run records and
  `signoff/pending`, and `make function-b` passes on the last of them.

Open:

- Revision A, run r31: the clock spread at ss is 0.836 ns against 0.7
  (own check `clock_skew`; four approaches tried, `signoff/pending`), and
  the mean insertion delay is 7.425 ns at ss against the plan's 4.5 to 5 ns.
  Run r31 restarted from run r30's detailed route, so its layout has not
  been made by one whole `make signoff` of one commit.
- Inside one session, routing the clock gate copies and then repairing on
  a new global route and extraction stopped `repair_design` with EST-0104
  (inconsistent parasitics state), so the copies are made in the detailed
  route's session instead; the cause was not found (`runs/r31_clock_gates.rst`).
  The ECO stage's mend still copies a gate for a clock net that is over
  its bar there, and no hold repair follows that copy; it did not act in
  run r31.
- Revision B, run r31: SIGNOFF OPEN (28 checks passed; slack and electrical open). The level rule costs engine 1's
  adaptation loop more than the base's reserve: setup -0.136 ns at ss (4
  endpoints), and the own check `loop_reserve` reads 0.099 ns against 0.9.
  Slew is over at 140 pins at ss (2.61 ns at worst) and capacitance at
  3: the splice puts the `CONTROL` flop (an `sdfrtp_1`) on `qm_we`'s
  clock leaf, about 630 um from its loads (the read-back gate `eco_5` and
  two spares), and its net carries 23 antenna diodes; the read-back
  `nand4_1` `_479_` drives `eco_5` from 250 um away. The ECO repairs slew
  on placement estimates before its routes and antenna rounds, and
  nothing repairs these nets after them. The clock spread is
  0.841 ns at ss.
- The ECO's loop check `eco/timing.tcl` and the own check `loop_reserve`
  read the flow's extraction (`6_final.spef`), on which revision B's
  engine 1 loop is +0.099 ns where sign-off reads -0.136 ns: about 2%
  shorter delays, so `make eco`'s loop check passed a layout that fails
  sign-off's slack (`runs/r31_clock_gates.rst`).
- The core reset opens the unit clock gates through their enables, and it
  is asserted at any point of the clock, so a gate's enable latch can go
  metastable at the assertion and give one short clock pulse. Every flop
  behind it with a reset is being reset then, and the rest hold data that
  the reset discards. This is kept and listed (design review case 23).
- An access that the core performed before a core reset raises `reg_ack`
  up to the third register clock edge of the reset (the fourth where the
  acknowledge meets the synchronizer at an edge), and the reset undoes its
  write, since the register domain sees the reset only through the
  acknowledge (`doc/interface.rst`, Resets).
- DRT-1231 on a routed database: the route probe gets past it (run r25,
  and revision B's splice in run r27 at `words[257]`), but the reason the pin has no access point there is a reading of the
  layout shapes, since the router's code is not on this machine.
- The flow repeats itself up to global route at a fixed thread count, but
  not always after detailed route (runs r22 and r24).
- Release 1.0 needs one whole `make signoff` of one commit with `signoff
  run --release` on both revisions; both revisions have open items, so it
  would fail on them today.
- The parameters of the ECO's codebook E8 are the project's stated
  assumption until the customer's parameters and sample codewords arrive
  (`doc/interface.rst`).
- Mutation survivors that no functional test can catch are listed in
  `doc/verification.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Interface specification, design plan, design review, verification plan, integration guide |
| `model/` | Reference model, stream writer, throughput model and their tests |
| `rtl/` | The RTL, one module per file; `rtl/ref/` holds the first-written engine |
| `tb/`, `tests/` | Top-level testbench, its generated cases and their generator, planted faults |
| `flow/` | Constraints by mode, the OpenROAD-flow-scripts configuration and the project's Tcl stages |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `scripts/` | The project's own checks and the CI driver |
| `runs/` | The run table and a record of each run that decided something |

## Tools and commands

The project needs OpenROAD-flow-scripts (with OpenROAD and Yosys with
`read_slang`), Verilator, Icarus Verilog, Python 3 with pytest, the sky130A
kit with `sky130_fd_sc_hd` and its SRAM macros, and the installed sign-off
command `signoff`. Only a `signoff` verdict of SIGNOFF PASS counts as signed
off.

| Command | What it does |
|---|---|
| `make test` | The CI checks: model tests, the engine equivalence proof, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, revision B's bench on a patched copy (`make function-b`), the flow through global placement, `signoff run --early` on the placed database, and the floorplan and clock-gate checks |
| `make signoff` | Both revisions: the flow to GDS (`make finish`), then `signoff run signoff/vdec.toml` and the project's own checks side by side on the final database (`make signoff-checks`, summary in `build/signoff_summary.txt`, logs in `build/signoff_logs`); then `make signoff-b`: `make eco` on that database and `signoff run signoff/vdec_eco.toml` with every own check in the patched copy `build/revision_b/vdec` (summary in its `build/signoff_summary.txt`). Run r30: 3 h 56 min to GDS on 14 threads (1 h 26 min in detailed routing with the flow's antenna rounds, 1 h 58 min in the routed-database ECO stage with three mend passes), 42 min for revision A's sign-off on 8; in run r31 the clock gate copies after the detailed route took 41 min (their route and three antenna rounds) and the ECO stage 1 h 32 min with two mend passes that changed cells; in run r27 revision B's ECO took over 2 h on 5 threads beside revision A's checks, and in run r31 1 h 30 min on 12 threads alone, with 54 min for its checks on 14. Pass `SIGNOFF_ARGS=--record` to write `runs/signoff.csv` |
| `make cts`, `make global-route`, `make route`, `make finish` | The flow stage by stage, each from the saved database of the stage before |
| `make place` | Synthesis, floorplan, power grid and placement with scan into `build/flow` |
| `make function` | Sign-off's function checks alone |
| `make function-b` | Compares revision B's locked limits, applies `eco/level_rule.patch` to a copy of the working tree in `build/revision_b/vdec` and runs `signoff run signoff/vdec_eco.toml --only design,bench` there (about 2 minutes on 2 cores); fails if the patch does not apply exactly |
| `make eco BASE_ODB=... ECO_DIR=...` | Revision B as an ECO on a copy of a routed base database, then the cell count and loop checks (`eco/README.rst`) |
| `make handoff` | The integrator's views of a final database in `build/handoff/REVISION` (`doc/integration.rst`) |
| `flow/scripts/post_detail_route_alone.tcl` | Outside `make` and CI: runs the detailed route's hook (the clock gate copies) alone on a saved `5_2_route.odb` (usage in the script). Run r31 ran it at commit 3c483f7 |
| `make cases` | Regenerates `tests/cases` from the model |
| `make scan-shift` | Shifts a pattern through every scan chain of the placed netlist |
| `make reset-x` | Four-state reset check of the RTL |
| `make engine-equiv` | Proves the restructured engine equal to the first-written one |
