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

The picture is the final database of run r25 (run r24's routed database
through the routed-database ECO stage): cells, and the wires on met3 to
met5 (met1 and met2 would cover the rows). The eight buffer macros stand
in two rows with the transpose macro between them; the vertical bands of
wire are the centre channel and the side channels between each engine's
two macros.

## Targets and results

Nothing is signed off. Neither revision has a `signoff run` verdict of
SIGNOFF PASS, and every open item is listed below and in
`signoff/pending`.

Run r24 (`runs/r24_closure.rst`), the next whole `make signoff` on a fresh
clone of commit 52dcd09, was stopped in the routed-database ECO stage's
detailed route: it stopped with DRT-1231 at an unchanged register's
`RESET_B`, and the route run again after taking off that register's wires
stalled at about 11,000 violations. The cause is the router on that
routed database itself (a plain detailed route with nothing changed
stops at the same pin), and the route probe of commit a306054 gets past
it. Run r25 (`runs/r25_eco_stage.rst`) ran the ECO stage with the probe
and the steps after it on a copy of run r24's routed database: the
stage's route ended with no violation and no antenna net, and on the
stage's extraction setup is +0.120 ns and hold +0.117 ns at ss, +0.062 ns
at ff. Its `signoff run` was still running when this was written (DRC and
electrical unfinished; LVS, routing and IR drop passed): the slack group passed every item but the pending list's
setup row (`vdec:slack`, now removed), and structure, bench, coverage,
crossings, placement, equivalence, antenna, gate-level simulation,
mutants, grid, corners, power, macros and rtl passed. The own clock spread
check fails at 0.914 ns at ss (0.354 ns at ff); the reset check and scan
shift (2,047 bits a chain) pass; the other own checks had not ended. Run r25 is not a whole run from a clean clone,
so the table below keeps run r22's sign-off figures, with run r25's
beside them where it measured them, and `signoff run --release` has not
run.

Revision A's figures come from run r22 (`runs/r22_closure.rst`): one whole
`make signoff` on a fresh clone, from an empty build folder, through GDS,
`signoff run signoff/vdec.toml` and all eight own checks on the final
database. Synthesis and placement ran on commit f021e11, the tree stage to
the detailed route on 3a3478e, and the routed-database ECO stage and
everything after it on 7cca4d8 (the clone was brought forward twice, at a
stage boundary each time, and the record says why). Its verdict is SIGNOFF
FAIL, on the clocks row of `signoff/pending`, which no longer fails and is
now removed; the open items are setup at ss (-0.174 ns at two clock-gating
checks) and six slew pins at ss. Hold, removal, port skew and clock-pin
slew now pass at every corner, with setup at tt and ff, the antenna rule,
DRC, LVS, IR drop and power. The own clock spread check fails at 0.903 ns.
Revision B's column still gives run r20's `make signoff-b` at commit
010a845 (`runs/r20_revision_b.rst`); run r22's revision B was stopped
before its sign-off, and the ECO routed on run r21's base gives the loop
figures below.

| Target | Limit | Revision A, run r22 | Revision B, run r20 | Source |
|---|---|---|---|---|
| Setup slack, func, ss | at least 0 ns | -0.174 ns (2 of 33,032 endpoints, clock-gating checks of the dequantizer's leaf gate `_2107_` from engine 3's `phase[0]`); tt +3.220, ff +4.209; shift passes | -1.192 ns (75 of 33,042 endpoints; engine 0's adaptation loop after the ECO) | `signoff run`, slack |
| Hold slack, ss / tt / ff | at least 0 ns | +0.087 / +0.090 / +0.063 ns, both modes | -0.008 ns at ff (1 endpoint, the `scan_in[3]` port, as in A); passes at ss and tt | `signoff run`, slack |
| Removal, func, ss / tt / ff | at least 0 ns | +0.635 / +0.250 / +0.123 ns | passes | `signoff run`, slack |
| Core-domain clock spread at ss / ff | at most 0.7 ns | 0.903 / 0.348 ns (SRAM clock pins included; 7.046 ns at the transpose macro's clk0 to 7.949 ns at an engine buffer's clk1) | not measured: `scripts/clock_skew.tcl` stopped on 611 drivers without parasitics (the ECO cells' SPEF names); the tree is revision A's with five more sinks | `scripts/clock_skew.tcl` |
| Mean clock insertion at ss / ff | plan 4.5 to 5 ns | 7.568 / 2.931 ns | not measured (same stop) | `scripts/clock_skew.tcl` |
| Clock-pin slew at tt | at most 150 ps | 104 ps | passes | `signoff run`, clocks |
| Port skew at ss | at most 0.5 ns | 0.367 ns (0 of 226 port registers over) | passes | `signoff run`, clocks |
| Slew and capacitance at ss | at most 0.75 ns | 6 pins over, worst 0.944 ns at `fanout15_leaf_18/A` on a buffer tree's net that the ECO stage's antenna rounds gave two diodes after its slew repair; no clock pin over (worst 0.738 ns); capacitance passes | 118 pins over, worst 0.981 ns at a spare's input in engine 2 | `signoff run`, electrical |
| Adaptation loop reserve (ss, 5% OCV) | at least 0.9 ns | 1.165 ns (PASS; the ECO stage repairs the loop registers to the reserve), below the 1.6 to 2.2 ns that the ECO costs the loops | -0.132 ns in engine 0 after the ECO on r20 (0.373 to 0.730 in engines 1 to 3), without the wires at the ECO's cells; sign-off's setup -1.192 ns is the figure that counts | `scripts/loop_reserve.tcl`, `eco/timing.tcl` |
| Cells added or moved by the ECO | at most 300 | | 225 added, 14 moved (239), 12 resized in place (run r20, PASS); sign-off's eco_cells goal counts 211 | `scripts/eco_cells.tcl` |
| Detailed routing | no violation | one short after the flow's route, none after the ECO stage's route (2,290 nets) | none after the ECO's route (469 nets) | flow |
| Antenna | no violation | 0 nets | 0 nets | `signoff run`, antenna |
| DRC, LVS | clean | clean | clean | `signoff run`, drc and lvs |
| Static IR drop per rail | at most 2% | 0.227% VDD, 0.240% VSS | passes | `signoff run`, ir |
| Power on the sustained workload (tt) | | 147.4 mW | 146 mW | `signoff run`, power |
| Idle standard-cell power | at most 15% of full load | 7.4% (5.327 of 72.315 mW) | check stopped: 611 drivers without parasitics (the ECO cells' SPEF names) | `scripts/idle_power.sh` |
| Throughput, sustained workload (throughput_msps) | at least 125.4 Msample/s | 144.18 | 144.18 (run r20) | `signoff run`, bench |
| Bench, coverage, mutants | every run passes; 90% lines and branches | 12 of 12; pass; pass | 13 of 13 with `level_rule`; pass; pass (run r20) | `signoff run`, function |
| Engine proof | proved | pass | pass (run r20, in the patched copy) | `scripts/engine_equiv.sh` |
| Scan shift, reset check | pass | 2,047 bits through every chain; pass | 2,048 bits through every chain (new flops included); pass | `scripts/scan_shift_sim.sh`, `scripts/reset_x_check.sh` |
| Cells | at most 206,000 (planned about 103,000 synthesized, `doc/plan.rst`) | 101,239 in the netlist (sign-off's count); 125,631 placed | 101,509 in the netlist (sign-off's count); 125,136 final without taps | `signoff run`, size; `scripts/utilization.tcl` |
| Area | die at most 7,600,000 um2 | die 3370.42 x 2254.88 um; 1.117 mm2 of cells, 2.467 mm2 of macros | same outline | floorplan, `scripts/utilization.tcl` |

The earlier runs (r21, the run before this one, r20, r13, the last whole
sign-off before the clock restructure, r19, and r15 and r18, which did not
finish) are in `runs/index.rst`.

## RTL freeze

The RTL is frozen at commit 8119cea, after it passed the bench, gate-level
simulation, mutants and coverage. Its synthesized standard cells take
728,735 um2 and the nine macros 2,467,020 um2. At 45% utilization and 1.5:1
that fixes the die at 3370.42 x 2254.88 um (7,599,893 um2) around a core of
3350.18 x 2233.12 um (`runs/rtl_freeze.rst`). A later RTL change needs a
reason from a report, a review finding or a failing test.

## Status

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`, with the
  corrected planned size of 103,000 synthesized cells), review table
  (`doc/design_review.rst`, cases 1 to 21) and test plan
  (`doc/verification.rst`).
- Reference model, stream writer and throughput model, with their tests.
- The full RTL at four engines with the first-written engine and the proof
  that the restructured engine equals it, on both revisions.
- The self-checking testbench, coverage and mutants, and gate-level
  simulation of the synthesized netlist and of the netlist after the tree.
- Constraints for func and shift (shift holds both resets constant), the
  flow from synthesis to GDS with scan, and `make signoff` reaching a
  verdict from a clean clone (runs r09, r13 and r19).
- The core clock gated at two fixed depths, with an own trunk and branch
  gates in the RTL (run r14), and one clock buffer below each leaf gate
  (run r19).
- Revision B: `eco/level_rule.patch`, the ECO script (`make eco`) that
  splices the rule into a copy of the routed base with unchanged cells
  locked, the cell count check (`scripts/eco_cells.tcl`, at most 300 added
  or moved, seen to fail on a wrong pair of databases), its sign-off
  configuration with `[frozen]` (`signoff/vdec_eco.toml`), and its bench in
  CI on a patched copy (`make function-b`). On the patched RTL the bench
  passes 13 of 13 with the `level_rule` run, coverage is 100% of lines and
  99.8% of branches, mutants 28 of 30 and 19 of 20 are caught, and the
  engine proof passes with 2,530 points.
- Hand-off: `make handoff` writes the GDS, a LEF abstract, both netlists,
  SPEF at three corners, self-contained SDC for each mode and Liberty
  models, each corner in a session of its own (tried on r13's database);
  `scripts/pin_table.tcl` writes the pin table; `doc/integration.rst`
  describes the block for the parent design.
- `scripts/loop_reserve.tcl` now starts paths at the `phase` and
  `dc_count` registers too, which revision B lengthens; on r13's routed
  database that lowers the reserve from 1.263 to 0.822 ns, so r13's pass
  was not a pass.

- CI (`.ci/run`, which calls `make test`) on a clean checkout of commit
  c1aae98 passed, in 15 minutes. Its placement reproduces run r17's loops
  (1.803 to 2.207 ns) and worst setup (+0.962 ns) at 6 threads, as run r20
  did at 14. Later commits change the flow from the tree stage on, the
  `signoff` targets of the Makefile, signoff/pending and documents; `make
  test` runs none of those stages and targets. CI on a clean clone of
  commit b4f7210 (empty HOME) passed 9 of 9 in 41 minutes; later commits
  change the ECO scripts, the flow's ECO stage, documents and
  signoff/pending, and `make function-b` passes on the last of them.

- Run r20 (`runs/r20_closure.rst`): `make signoff` from a clean clone
  reached GDS, `signoff run` and every own check. Each leaf gate now drives
  one clock buffer per group of at most 16 registers (commit e63ad08),
  which took clock-pin slew at tt from 231 ps at 7,379 pins (r19) to
  104 ps with none over; setup and hold are repaired on the global
  router's estimates (+0.020 ns at global route, against -1.735 ns without
  it on the same placement); the routed-database ECO extracts with the
  kit's max and min rules, and its slack (-0.067 ns) now agrees with
  sign-off's (-0.065 ns) where r19's stage read 0.2 ns too high. Removal,
  port skew (0.273 ns), hold at ss and tt, DRC, LVS, IR drop, idle power
  (6.7%), scan shift and the reset check pass.
- Run r21 (`runs/r21_closure.rst`): the routed-database ECO stage now
  repairs with the flow's margins (the stage had run without them),
  repairs port nets over the slew limit, holds the loop registers to the
  0.9 ns reserve, and cuts nets left over the antenna ratio. Setup passes
  at every corner (+0.070 ns at ss), no net breaks the antenna rule, the
  loop reserve passes at 1.248 ns (0.822 ns on r20), and DRC, LVS, IR
  drop, idle power (6.7%), scan shift and the reset check pass.
- The ECO names its new cells under module instances that it makes for
  their paths, so the flow's SPEF of revision B reads without a name not
  found; `eco/timing.tcl` and `scripts/loop_reserve.tcl` fail on any
  unannotated wire (they caught 12 unrouted nets of a two-round ECO stage
  in run r21); and the ECO's repair leaves every base cell alone, so no
  base cell moves (on r20's base: 209 added, 0 moved).
- The tree stage halves the tree builder's long clock nets (commit
  3a3478e). The always-enabled branch's last nets spanned up to 2,400 um
  behind one clkbuf_16, and their loads saw edges of up to 1.41 ns at ss on
  the extracted route. In run r22 the worst clock edge is 0.793 ns at
  global route and 0.738 ns on the extracted route before the ECO stage,
  with no clock pin over 0.75 ns (`runs/r22_closure.rst`). The stage
  reports now give the worst edge at the clock nets' loads.
- Revision B's ECO routes to GDS on run r21's base. Its antenna repair
  passes `-allow_congestion`, because without it the repair's reroute
  marked its guides congested and the detailed route stopped (DRT-0352).
  On r21's base the ECO adds 274 cells (at most 300), moves none and
  leaves no antenna net, but the loops miss by -0.045 to -0.707 ns.
- The routed-database ECO stage repairs hold to 0.08 ns, and legalizes
  again with every cell free when the check fails after the locked
  legalization (a tie cell's padding stopped run r22's first try).
- `make signoff` builds both revisions: revision A and its checks, then
  revision B by `make eco` on A's final database, with `signoff run
  signoff/vdec_eco.toml` and every own check in a patched copy
  (`make signoff-b`).

Open:

- The level rule costs each engine's adaptation loop 1.6 to 2.2 ns on run
  r21's base (loops 1.248 to 1.644 ns before the ECO, -0.045 to -0.707 ns
  after it). Most of the cost is logic, not wire. The ECO on main now
  takes the E8 pointer from `bit_pointer + 4` behind one select (engine
  proof with 2,530 points, the SAT check of the hand-mapped cone and
  revision B's bench, 13 of 13, pass), sizes the new cells on each loop's
  worst path up on the extracted first route (`eco/loop_sizing.tcl`),
  puts phase_level's new loads behind a buf_4, and runs each detailed
  route again after DRT-1231 (`flow/scripts/route_retry.tcl`, shared
  with the routed-database ECO stage). On run r21's base
  the loops read -0.217, +0.218, +0.008 and -0.024 ns on the first
  route's extraction; on run r22's base the first route stopped with
  DRT-1231 at `u_regs/in_flight[0]`'s `RESET_B`, before the retry
  existed, so no whole ECO with these changes has run yet. The loop
  reserve bar of 0.9 ns is below the cost that the ECO measured, so
  passing it does not make revision B meet setup.
- DRT-1231 (a pin without an access point) in the detailed route on a
  routed database: the routed-database ECO stage stopped with it in runs
  r23 and r24, and revision B's splice on runs r22's and r24's bases, each
  time at the `RESET_B` pin of an unchanged sdfrtp_1 register. On run
  r24's routed database the plain `detailed_route` stops at
  `u_dequant/u_quant_matrix/words[165]`'s `RESET_B` with nothing changed
  at all, and with that register's six nets unrouted a new session routes
  past it (`runs/r24_closure.rst`). The register's reset net meets the pin
  only on met1, along the pin's own met1 bar. Since commit a306054 each
  route on a routed database (`flow/scripts/route_retry.tcl`) first runs
  one iteration as a probe in an openroad session of its own on a written
  copy, takes off the wires of every cell that the probe names, and only
  then routes; the old retry in the session of a stopped route started
  from 26,965 violations and stalled. Run r25 (below) ran the ECO stage
  with the probe on run r24's routed database: the probe named
  `words[165]`, and the stage's route then ended with no violation.
  The router's own code was not read, so why the pin has no access point
  there stays a reading of the shapes.
- Revision A is not signed off. Run r22's `signoff run` is SIGNOFF FAIL
  (`signoff/pending`, with causes in `runs/r22_closure.rst`). It failed on
  the clocks row of the pending list, since every clocks item now passes,
  and that row is removed. Open:
  - setup at ss, -0.174 ns at two clock-gating checks of the dequantizer's
    leaf gate `_2107_`, from engine 3's `phase[0]` across the die through
    20 buffers; on run r25's database every slack item passes, so the row
    is removed from `signoff/pending`;
  - 6 slew pins at ss, worst 0.944 ns, on the buffer tree net
    `fanout15_trunk1_3_net`, which gained two antenna diodes in the ECO
    stage's antenna rounds after its slew repair.
  The ECO stage now ends with a mend on the routed, extracted wires
  (commit 0206ff3). In a scratch session on run r22's database it took
  `_2107_`'s checks to +0.173 ns and put a buffer halfway on both slew
  nets; it has not yet run inside a whole run (run r24 stopped before
  it). Run r23 tried the stage
  with a clock trim as well, on run r22's routed database; the trim's
  route stalled after DRT-1231, so the trim is off by default
  (`runs/r23_eco_stage.rst`).
- Own check that fails on r22: the clock spread at ss, 0.903 ns against
  0.7 (7.046 to 7.949 ns, both ends SRAM clock pins; registers 7.11 to
  7.86 ns). Halving the always-enabled branch's long nets made the
  dispatcher's far registers on that branch among the latest sinks.
- The mean insertion delay is 7.57 ns at ss, against the plan's 4.5 to 5 ns.
- The flow does not always repeat itself between two clones at the same
  thread count: run r21's global placement differs from run r20's on the
  same inputs (HPWL 2.901e6 against 2.916e6 um). Run r24 gave run r22's
  figures to the last digit from synthesis to global route at 14 threads,
  but not after its detailed route (setup -0.140 ns against -0.263 ns on
  the extracted wires, 3 h 25 min against 1 h 39 min).
- Revision B is not signed off. Its last sign-off is run r20's
  (`runs/r20_revision_b.rst`), made before the ECO's changes above:
  - setup at ss, -1.192 ns at 75 endpoints: the rule's logic in engine 0's
    adaptation loop;
  - 118 slew pins at ss, and the scan_in[3] hold miss of revision A;
  - `[frozen]` placement: 14 base cells that the ECO's repair resized and
    legalization moved; with every base cell left alone (commit 7c459c8)
    none moves, but the loops then miss by more, -0.374 to -1.248 ns on
    the flow's SPEF of an ECO on r20's base, since repair can no longer
    upsize the base cells that drive the rule's gates. The rule's gates and
    wires cost the loops 1.8 to 2.3 ns, more than any engine's base reserve.
  - A repair round on the extracted wires after the ECO's first route was
    tried and left out: it stopped with RSZ-0074 and then DRT-1231.
  Revision B on run r21's base stopped in run r21 in the ECO's detailed
  route (DRT-0352); with antenna repair allowing congestion it routes to
  GDS on that base (274 cells added, loops -0.045 to -0.707 ns). Run r22's
  revision B was stopped during its ECO, before any figure, so run r22
  gives revision B no sign-off.
- `make handoff` wrote revision A's views from run r22's final database in
  that run's clone (not committed). The read-back found every driver
  annotated, with worst slack at tt of +3.230 ns for setup and +0.091 ns
  for hold, and `doc/integration.rst` has their insertion delays. Its pin
  and supply pin tables equal r13's; its power, scan and reset sections
  still give r13's or r20's figures. Revision B's views have not been
  written since run r20, where they stopped at the SDC step.
- Release 1.0 has not been made: neither revision has a finished sign-off
  from one whole run of the same commit, and `signoff run --release` has
  not been run (run r24 was to run it on both revisions and stopped
  before either final database). Both revisions have open items, so a
  release run would fail on them.
- The parameters of the ECO's new codebook (E8: Rice order 2, exp-Golomb
  order 4, switch 0) are the project's stated assumption until the
  customer's parameters and sample codewords arrive (`doc/interface.rst`).
  This is an assumption, not a check miss, so it is not in
  `signoff/pending`.
- Mutation survivors that no functional test can catch are listed in
  `doc/verification.rst`; r19's sign-off run listed four survivors as notes
  (a branch gate's enable stuck at 1, a constant bit in the IDCT output's
  free count, a codeword length bound, the column pass's low_pending
  without reset).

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
