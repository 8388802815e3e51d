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

![routed layout, run r20](runs/r20_route.png)

The picture is the routed design of run r20: cells, and the wires on met3
to met5 (met1 and met2 would cover the rows). The eight buffer macros stand
in two rows with the transpose macro between them; the vertical bands of
wire are the centre channel and the side channels between each engine's
two macros.

## Targets and results

Nothing is signed off. Neither revision has a `signoff run` verdict of
SIGNOFF PASS, and every open item is listed below and in
`signoff/pending`.

Revision A's figures come from run r20 (`runs/r20_closure.rst`): one whole
`make signoff` on a fresh clone, from an empty build folder, through GDS,
`signoff run signoff/vdec.toml` and all eight own checks on the final
database, on the content of commit 8893950 (the clone was made at e63ad08
and brought to 8893950 before its global-route stage, the only stage that
the two commits differ in). Its verdict is SIGNOFF FAIL: slack and
electrical are open, two nets break an antenna rule, and the clocks check
failed only on its pending row, which commit 0d5e30a removes since every
clocks item passed. Two own checks fail: the clock spread and the loop
reserve. Revision B's column comes from the same run's
`make signoff-b` at commit 010a845, which adds only that target
(`runs/r20_revision_b.rst`): the ECO on revision A's final
database and `signoff run signoff/vdec_eco.toml` with every own check in a
patched copy. Its verdict is SIGNOFF FAIL (27 passed; failed frozen, slack
and electrical).

| Target | Limit | Revision A, run r20 | Revision B | Source |
|---|---|---|---|---|
| Setup slack, func, ss | at least 0 ns | -0.065 ns (1 of 33,032 endpoints, a clock-gating check of the dequantizer's leaf gate from an engine's `phase`); tt +3.486, ff +4.373; shift passes | -1.192 ns (75 of 33,042 endpoints; engine 0's adaptation loop after the ECO) | `signoff run`, slack |
| Hold slack, ss / tt / ff | at least 0 ns | +0.053 / +0.010 / -0.0075 ns (1 endpoint, from the `scan_in[3]` port), both modes | -0.008 ns at ff (1 endpoint, the `scan_in[3]` port, as in A); passes at ss and tt | `signoff run`, slack |
| Removal, func, ss / tt / ff | at least 0 ns | +0.719 / +0.331 / +0.187 ns; recovery +5.622 ns at ss | passes | `signoff run`, slack |
| Core-domain clock spread at ss / ff | at most 0.7 ns | 0.825 / 0.344 ns (SRAM clock pins included) | not measured: `scripts/clock_skew.tcl` stopped on 611 drivers without parasitics (the ECO cells' SPEF names); the tree is revision A's with five more sinks | `scripts/clock_skew.tcl` |
| Mean clock insertion at ss / ff | plan 4.5 to 5 ns | 7.050 / 2.736 ns | not measured (same stop) | `scripts/clock_skew.tcl` |
| Clock-pin slew at tt | at most 150 ps | 104 ps (0 of 15,426 pins over) | passes | `signoff run`, clocks |
| Port skew at ss | at most 0.5 ns | 0.273 ns (0 of 226 port registers over) | passes | `signoff run`, clocks |
| Slew and capacitance at ss | at most 0.75 ns | 48 pins over, worst the `scan_out[6]` port at 0.860 ns; capacitance passes | 118 pins over, worst 0.981 ns at a spare's input in engine 2 | `signoff run`, electrical |
| Adaptation loop reserve (ss, 5% OCV) | at least 0.9 ns | 0.822 ns (engine 0; engines 1 to 3 from 1.046 ns) | -0.132 ns in engine 0 after the ECO on r20 (0.373 to 0.730 in engines 1 to 3), without the wires at the ECO's cells; sign-off's setup -1.192 ns is the figure that counts | `scripts/loop_reserve.tcl`, `eco/timing.tcl` |
| Cells added or moved by the ECO | at most 300 | | 225 added, 14 moved (239), 12 resized in place (run r20, PASS); sign-off's eco_cells goal counts 211 | `scripts/eco_cells.tcl` |
| Detailed routing | no violation | none after 17 passes; none after the ECO stage's route | none after the ECO's route (469 nets) | flow |
| Antenna | no violation | 2 nets over the ratio (met3 and met5) | 0 nets | `signoff run`, antenna |
| DRC, LVS | clean | clean | clean | `signoff run`, drc and lvs |
| Static IR drop per rail | at most 2% | 0.226% VDD, 0.239% VSS | passes | `signoff run`, ir |
| Power on the sustained workload (tt) | | 145.9 mW | 146 mW | `signoff run`, power |
| Idle standard-cell power | at most 15% of full load | 6.7% (4.715 of 70.771 mW) | check stopped: 611 drivers without parasitics (the ECO cells' SPEF names) | `scripts/idle_power.sh` |
| Throughput, sustained workload (throughput_msps) | at least 125.4 Msample/s | 144.18 | 144.18 (run r20) | `signoff run`, bench |
| Bench, coverage, mutants | every run passes; 90% lines and branches | 12 of 12; pass; pass | 13 of 13 with `level_rule`; pass; pass (run r20) | `signoff run`, function |
| Engine proof | proved | pass | pass (run r20, in the patched copy) | `scripts/engine_equiv.sh` |
| Scan shift, reset check | pass | 2,047 bits through every chain; pass | 2,048 bits through every chain (new flops included); pass | `scripts/scan_shift_sim.sh`, `scripts/reset_x_check.sh` |
| Cells | at most 206,000 (planned about 103,000 synthesized, `doc/plan.rst`) | 101,239 in the netlist (sign-off's count); 111,803 placed and 124,911 final without taps | 101,509 in the netlist (sign-off's count); 125,136 final without taps | `signoff run`, size; `scripts/utilization.tcl` |
| Area | die at most 7,600,000 um2 | die 3370.42 x 2254.88 um; 1.112 mm2 of cells, 2.467 mm2 of macros, 48.9% utilization | same outline | floorplan, `scripts/utilization.tcl` |

The earlier runs (r13, the last whole sign-off before the clock
restructure, r19, with one clock buffer per leaf gate, and r15 and r18,
which did not finish) are in `runs/index.rst`.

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
  test` runs none of those stages and targets.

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
- `make signoff` builds both revisions: revision A and its checks, then
  revision B by `make eco` on A's final database, with `signoff run
  signoff/vdec_eco.toml` and every own check in a patched copy
  (`make signoff-b`).

Open:

- Revision A is not signed off. Run r20's `signoff run` is SIGNOFF FAIL
  (`signoff/pending`, with causes in `runs/r20_closure.rst`):
  - setup at ss, -0.065 ns at one clock-gating check of the dequantizer's
    leaf gate, which the ECO stage's repair could not mend;
  - hold at ff, -0.0075 ns at one endpoint, from the `scan_in[3]` port;
  - 48 slew pins at ss, worst the `scan_out[6]` port at 0.860 ns;
  - 2 nets over the antenna ratio after the ECO stage's three rounds of
    repair.
- Own checks that fail on r20: the clock spread at ss, 0.825 ns against
  0.7 (20 early registers of the IDCT row pass at 6.58 ns, 20 late ones at
  7.3 to 7.4 ns, the rest between 6.7 and 7.3), and the loop reserve,
  0.822 ns against 0.9 in engine 0, whose loop the placement left at
  1.803 ns (2.046 ns in r19).
- The mean insertion delay is 7.05 ns at ss, against the plan's 4.5 to 5 ns.
- Revision B is not signed off (run r20, `runs/r20_revision_b.rst`):
  - setup at ss, -1.192 ns at 75 endpoints: the rule's logic in engine 0's
    adaptation loop; the loop had 0.822 ns of reserve in revision A;
  - 118 slew pins at ss, and the scan_in[3] hold miss of revision A;
  - `[frozen]` placement: 14 base cells inside the engines that the ECO's
    repair resized and legalization moved;
  - the ECO writes its cells under module paths (`u_level_rule/eco_N`,
    `u_control/eco_N`) that the timing sessions do not find in the flow's
    SPEF, so `eco/timing.tcl` and `scripts/loop_reserve.tcl` leave their
    wires out without saying so (-0.132 ns where sign-off reads
    -1.192 ns), and the clock spread and idle power checks and
    `make handoff` stop on them.
- `make handoff` wrote revision A's views from r20's database (not
  committed; the insertion delay table of `doc/integration.rst` takes
  their clock reports); revision B's stopped at its SDC step. The pin
  table and the other sections of `doc/integration.rst` still give r13's
  figures.
- Release 1.0 has not been made.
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
