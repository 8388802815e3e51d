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

![routed layout, run r25](runs/r25_route.png)

The picture is the final database of run r25, on the RTL before the
register bridge change below: cells, and the wires on met3 to met5 (met1
and met2 would cover the rows). The eight buffer macros stand in two rows
with the transpose macro between them; the vertical bands of wire are the
centre channel and the side channels between each engine's two macros.

## Targets and results

Nothing is signed off. Neither revision has a `signoff run` verdict of
SIGNOFF PASS, every open item is listed below and in `signoff/pending`,
and release 1.0 has not been made.

The design changed after the last layout. Commit bac2453 changes the
register bridge (design review cases 22 and 23), and commits 56455df and
9a95e25 keep the pin bands at the macros' edges guarded from detailed
placement to the fillers (case 24). Run r26 (`runs/r26_closure.rst`) is
the first whole `make signoff` of the changed design: a fresh clone of
bac2453, brought to 56455df before detailed placement. At the time of
writing its global route had no overflow (setup -0.012 ns at one endpoint,
hold -0.029 ns at ff, clock spread 1.071 ns, loops 0.993 to 1.152 ns, worst
pin band 30.9%), and its detailed route had ended with 3 violations; the
flow's antenna repair, the routed-database ECO stage, GDS, sign-off and
revision B were still to come, so the current design has no routed and
extracted timing and no verdict yet. On commit bac2453 the bench (12 of 12,
and 13 of 13 for revision B), coverage and mutants pass, and the crossings
check passes 8 of 8 entries on run r26's placed database.

The table gives run r22's sign-off (`runs/r22_closure.rst`, the last whole
`make signoff` from a fresh clone, on the RTL before bac2453: synthesis and
placement at commit f021e11, the tree to the detailed route at 3a3478e, the
routed-database ECO stage and later at 7cca4d8) and run r25's figures where
it measured them (`runs/r25_eco_stage.rst`, the routed-database ECO stage
at a306054's scripts on a copy of run r24's routed database of commit
52dcd09, same RTL). Revision B's column gives run r20's `make signoff-b` at
commit 010a845 (`runs/r20_revision_b.rst`). Rows for the current design name
run r26 (bac2453 to placement, 56455df from detailed placement) or the
commit. Figures marked "estimate" rest on the SRAM
macros' typical Liberty view, which every corner uses with a 10% derate,
the fast corner included (`doc/plan.rst`, Memories), so they are estimates
and not measurements.

| Target | Limit | Revision A, run r22 (r25 where named) | Revision B, run r20 | Source |
|---|---|---|---|---|
| Setup slack, func, ss | at least 0 ns | estimate: -0.174 ns (2 of 33,032 endpoints, clock-gating checks of the dequantizer's leaf gate `_2107_`); tt +3.220, ff +4.209; shift passes. Run r25: every slack item passes (+0.120 ns at ss on the ECO stage's extraction) | estimate: -1.192 ns (75 of 33,042 endpoints; engine 0's adaptation loop after the ECO) | `signoff run`, slack |
| Hold slack, ss / tt / ff | at least 0 ns | estimate: +0.087 / +0.090 / +0.063 ns, both modes; run r25 passes | estimate: -0.008 ns at ff (1 endpoint, the `scan_in[3]` port); passes at ss and tt | `signoff run`, slack |
| Removal, func, ss / tt / ff | at least 0 ns | estimate: +0.635 / +0.250 / +0.123 ns | estimate: passes | `signoff run`, slack |
| Core-domain clock spread at ss / ff | at most 0.7 ns | estimate: 0.903 / 0.348 ns (7.046 ns at the transpose macro's clk0 to 7.949 ns at an engine buffer's clk1); run r25: 0.914 / 0.354 ns | not measured (the check stopped on the ECO cells' SPEF names) | `scripts/clock_skew.tcl` |
| Mean clock insertion at ss / ff | plan 4.5 to 5 ns | estimate: 7.568 / 2.931 ns | not measured | `scripts/clock_skew.tcl` |
| Clock-pin slew at tt | at most 150 ps | 104 ps | passes | `signoff run`, clocks |
| Port skew at ss | at most 0.5 ns | 0.367 ns (0 of 226 port registers over) | passes | `signoff run`, clocks |
| Slew and capacitance at ss | at most 0.75 ns | estimate: 6 pins over, worst 0.944 ns at `fanout15_leaf_18/A`; no clock pin over; capacitance passes. Run r25: not judged (its sign-off did not finish) | estimate: 118 pins over, worst 0.981 ns | `signoff run`, electrical |
| Adaptation loop reserve (ss, 5% OCV) | at least 0.9 ns | 1.165 ns | -0.132 ns in engine 0 (0.373 to 0.730 in engines 1 to 3) | `scripts/loop_reserve.tcl`, `eco/timing.tcl` |
| Pin band density after each stage | at most 50% | run r26 (56455df): 32.9% after detailed placement, 32.5% after the tree, 30.9% after global route | not run | `scripts/pin_band_density.tcl` |
| Cells added or moved by the ECO | at most 300 | | 225 added, 14 moved (239), 12 resized in place | `scripts/eco_cells.tcl` |
| Detailed routing | no violation | none after the ECO stage's route (r22 and r25) | none after the ECO's route | flow |
| Antenna | no violation | 0 nets | 0 nets | `signoff run`, antenna |
| DRC, LVS | clean | clean | clean | `signoff run`, drc and lvs |
| Static IR drop per rail | at most 2% | estimate: 0.227% VDD, 0.240% VSS | estimate: passes | `signoff run`, ir |
| Power on the sustained workload (tt) | | estimate: 147.4 mW | estimate: 146 mW | `signoff run`, power |
| Idle standard-cell power | at most 15% of full load | estimate: 7.4% (5.327 of 72.315 mW) | not measured | `scripts/idle_power.sh` |
| Throughput, sustained workload (throughput_msps) | at least 125.4 Msample/s | 144.18; 144.18 on commit bac2453 | 144.18 | `signoff run`, bench |
| Bench, coverage, mutants | every run passes; 90% lines and branches | 12 of 12; pass; pass on commit bac2453 (run r22: 12 of 12; pass; pass) | 13 of 13 with `level_rule` on commit bac2453; coverage and mutants pass in run r20 | `signoff run`, function |
| Engine proof | proved | pass | pass (run r20, in the patched copy) | `scripts/engine_equiv.sh` |
| Scan shift, reset check | pass | 2,047 bits through every chain; pass | 2,048 bits through every chain; pass | `scripts/scan_shift_sim.sh`, `scripts/reset_x_check.sh` |
| Cells | at most 206,000 (planned about 103,000 synthesized, `doc/plan.rst`) | 101,239 in the netlist (sign-off's count); 125,631 placed | 101,509 in the netlist; 125,136 final without taps | `signoff run`, size; `scripts/utilization.tcl` |
| Area | die at most 7,600,000 um2 | die 3370.42 x 2254.88 um; 1.117 mm2 of cells, 2.467 mm2 of macros | same outline | floorplan, `scripts/utilization.tcl` |

The other runs are in `runs/index.rst`.

## RTL freeze

The RTL was frozen at commit 8119cea, after it passed the bench, gate-level
simulation, mutants and coverage. Its synthesized standard cells take
728,735 um2 and the nine macros 2,467,020 um2. At 45% utilization and 1.5:1
that fixes the die at 3370.42 x 2254.88 um (7,599,893 um2) around a core of
3350.18 x 2233.12 um (`runs/rtl_freeze.rst`). Since the freeze the RTL has
changed once, at commit bac2453, for two failing cases of the register
bridge (design review cases 22 and 23). Revision B's patch does not touch
the bridge and applies on top of it.

## Status

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), design
  review (`doc/design_review.rst`, cases 1 to 24) and verification plan
  (`doc/verification.rst`).
- Reference model, stream writer and throughput model, with their tests.
- The RTL at four engines, with the proof that the restructured engine
  equals the first-written one, on both revisions.
- The register bridge performs an access acknowledged before a core reset
  exactly once, however long the master holds `reg_req`, and loads
  `reg_ack` and `reg_rdata` under one enable of register-domain flops (the
  core reset no longer reaches the register domain). The `core_reset` run's
  held writes fail on the old bridge and pass now.
- The self-checking testbench, coverage and mutants, and gate-level
  simulation.
- Constraints for func and shift, the flow from synthesis to GDS with scan,
  the routed-database ECO stage with its route probe
  (`flow/scripts/route_retry.tcl`), and `make signoff` reaching a verdict
  from a clean clone (runs r09, r13, r19, r20 and r22).
- The pin bands at the macros' long edges: partial blockages shape global
  placement, and hard blockages over the bands' free sites keep the tree,
  the repairs and the ECO stage out of them until the fillers;
  `scripts/pin_band_density.tcl` reports their density after each stage
  and on the final database (own check `pin_bands`). In run r26 the worst
  band is 32.9% after detailed placement, 32.5% after the tree and 30.9%
  after global route.
- Revision B: `eco/level_rule.patch`, the ECO script (`make eco`), the cell
  count check, its sign-off configuration with `[frozen]`, and its bench
  in CI on a patched copy (`make function-b`).
- Hand-off: `make handoff` writes the GDS, a LEF abstract, both netlists,
  SPEF at three corners, self-contained SDC for each mode and Liberty
  models, each corner in a session of its own.
- CI (`.ci/run`, which calls `make test`) passed on a clean checkout of
  commit 7efb8b1 in 36 minutes. On the current commit its parts were run
  one by one (model tests, reset check, bench, coverage, mutants, revision
  B's bench, and the floorplan checks and `signoff run --early` on run
  r26's placed database), each passing, but not `make test` as a whole.

Open:

- Run r26, the first layout of the current design, has not finished. Until
  it has, every routed figure above is of the RTL before bac2453.
- Revision A: the clock spread at ss is 0.914 ns on run r25 against 0.7
  (four attempts, `signoff/pending`); the slew row of run r22 has not been
  judged again. The mean insertion delay is 7.57 ns at ss against the
  plan's 4.5 to 5 ns.
- Revision B: the level rule costs each engine's adaptation loop 1.6 to
  2.2 ns. On run r21's base the loops miss by -0.045 to -0.707 ns after the
  ECO, and no whole ECO has run on a later base. Its last sign-off is run
  r20's (setup -1.192 ns, 118 slew pins, `[frozen]` placement).
- The core reset opens the unit clock gates through their enables, and it
  is asserted at any point of the clock, so a gate's enable latch can go
  metastable at the assertion and give one short clock pulse. Every flop
  behind it with a reset is being reset then, and the rest hold data that
  the reset discards. This is kept and listed (design review case 23).
- An access already acknowledged by the core can still raise `reg_ack` at
  one of the first three register clock edges of a core reset, since the
  register domain sees the reset only through the acknowledge
  (`doc/interface.rst`, Resets).
- DRT-1231 on a routed database: the route probe gets past it (run r25),
  but the reason the pin has no access point there is a reading of the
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
| `make signoff` | Both revisions: the flow to GDS (`make finish`), then `signoff run signoff/vdec.toml` and the project's own checks side by side on the final database (`make signoff-checks`, summary in `build/signoff_summary.txt`, logs in `build/signoff_logs`); then `make signoff-b`: `make eco` on that database and `signoff run signoff/vdec_eco.toml` with every own check in the patched copy `build/revision_b/vdec` (summary in its `build/signoff_summary.txt`). Run r20: 2 h 30 min to GDS on 14 threads (1 h 22 min in detailed routing), 30 min for revision A's checks on 8, about 50 min for the ECO and 45 min for revision B's checks on 4. Pass `SIGNOFF_ARGS=--record` to write `runs/signoff.csv` |
| `make cts`, `make global-route`, `make route`, `make finish` | The flow stage by stage, each from the saved database of the stage before |
| `make place` | Synthesis, floorplan, power grid and placement with scan into `build/flow` |
| `make function` | Sign-off's function checks alone |
| `make function-b` | Compares revision B's locked limits, applies `eco/level_rule.patch` to a copy of the working tree in `build/revision_b/vdec` and runs `signoff run signoff/vdec_eco.toml --only design,bench` there (about 2 minutes on 2 cores); fails if the patch does not apply exactly |
| `make eco BASE_ODB=... ECO_DIR=...` | Revision B as an ECO on a copy of a routed base database, then the cell count and loop checks (`eco/README.rst`) |
| `make handoff` | The integrator's views of a final database in `build/handoff/REVISION` (`doc/integration.rst`) |
| `make cases` | Regenerates `tests/cases` from the model |
| `make scan-shift` | Shifts a pattern through every scan chain of the placed netlist |
| `make reset-x` | Four-state reset check of the RTL |
| `make engine-equiv` | Proves the restructured engine equal to the first-written one |
