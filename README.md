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

![routed layout, run r13](runs/r13_route.png)

The picture is the routed design of run r13: cells, and the wires on met3
to met5 (met1 and met2 would cover the rows). The eight buffer macros stand
in two rows with the transpose macro between them; the vertical bands of
wire are the centre channel and the side channels between each engine's
two macros.

## Targets and results

Nothing is signed off. Neither revision has a `signoff run` verdict of
SIGNOFF PASS, and every open item is listed below and in
`signoff/pending`.

Two runs give the figures. Run r13 (`runs/r13_clean_route.rst`, commit
7c71058, the RTL before the clock restructure) is the last one with a whole
`signoff run`, and its verdict was SIGNOFF FAIL. Run r15
(`runs/r15_closure.rst`) is `make signoff` on a fresh clone of commit
4a1df23, the first run of the two-depth clock gating through detailed
routing. Its router finished with no violation after 32 passes, but the run was
ended in the first antenna repair (75 violations left in its reroute)
before it wrote a routed database, so its column gives global-route
figures and it has no `signoff run`.
Revision B's figures come from the patched RTL
(`make function-b` and the checks named) and from the ECO trial r16
(`runs/r16_eco_trial.rst`), which has not been routed.

| Target | Limit | Revision A, run r15 | Revision A, run r13 (sign-off) | Revision B | Source |
|---|---|---|---|---|---|
| Setup slack, func, ss | at least 0 ns | -0.808 ns at global route (47 endpoints) | -0.611 ns (48 endpoints) | not routed | `signoff run`, slack (r13); flow's reports and extraction (r15) |
| Hold slack, ss / tt / ff | at least 0 ns | -0.839 (ss) / -0.564 ns (ff) at global route | -0.476 / -0.116 / -0.112 ns | not routed | as above |
| Removal, func / shift at ss | at least 0 ns | not measured | -0.138 / -1.554 ns (shift now holds both resets constant, not yet measured on a routed run) | not routed | `signoff run`, slack |
| Core-domain clock spread at ss / ff | at most 0.7 ns | 1.696 / 0.789 ns at global route | 1.244 / 0.577 ns | as revision A (tree unchanged) | `scripts/clock_skew.tcl` |
| Mean clock insertion at ss | plan 4.5 to 5 ns | 8.06 ns at global route | about 11 ns | as revision A | `scripts/clock_skew.tcl` |
| Clock-pin slew at tt | at most 150 ps | not measured | 372.9 ps (256 pins over) | not routed | `signoff run`, clocks |
| Port skew at ss | at most 0.5 ns | not measured | 0.681 ns (3 of 226 port registers) | not routed | `signoff run`, clocks |
| Slew at ss | at most 0.75 ns | not measured | 1,020 pins over, worst 2.581 ns | not routed | `signoff run`, electrical |
| Adaptation loop reserve (ss, 5% OCV) | at least 0.9 ns | -0.30 to +0.20 ns at global route (loop registers alone, flow report); 1.47 to 2.09 ns placed with paths from `phase` and `dc_count` on the flow of b8791cf (run r17) | 0.822 ns (engine 1, from `dc_count`; FAIL; script of 5623b85) | 0.19 to 0.34 ns after the ECO on placement estimates (run r16, scripts of 91d7d91) | `scripts/loop_reserve.tcl`, `eco/timing.tcl` |
| Cells added or moved by the ECO | at most 300 | | | 195 added, 77 moved (272) on a copy of r15's global route (run r16) | `scripts/eco_cells.tcl` |
| Detailed routing | no violation | none after 32 passes | none after 28 passes | not routed | flow |
| Antenna | no violation | 302 nets before the first repair on routed wires | 8 nets | not routed | `signoff run`, antenna (r13); flow (r15) |
| DRC, LVS | clean | not run | clean | not run | `signoff run`, drc and lvs |
| Static IR drop per rail | at most 2% | not run | 0.21% VDD, 0.23% VSS | not run | `signoff run`, ir |
| Idle standard-cell power | at most 15% of full load | 6.9% on placement estimates (run r14's trial tree, netlist of c6d390b, flow of c7e2fe7) | 8.5% | not run | `scripts/idle_power.sh` |
| Throughput, sustained workload (throughput_msps) | at least 125.4 Msample/s | 144.18 (RTL of d8e1fe2) | 144.18 | 144.18 (patched RTL, commit de0b571) | `signoff run`, bench |
| Bench, coverage, mutants | every run passes; 90% lines and branches | 12 of 12; 100% / 99.8%; 27 of 30, 19 of 20 (RTL of d8e1fe2) | same on r13's RTL | 13 of 13; 100% / 99.8%; 28 of 30, 19 of 20 (patched RTL, commit de0b571) | `signoff run`, function |
| Engine proof | proved | 2,529 points (RTL of d8e1fe2) | 2,530 points | 2,530 points (patched RTL, commit de0b571) | `scripts/engine_equiv.sh` |
| Cells | at most 206,000 (planned about 103,000 synthesized, `doc/plan.rst`) | 114,164 placed without taps, 128,763 at global route | 110,856 placed, 122,669 final | base plus 195 | `scripts/utilization.tcl` |
| Area | die at most 7,600,000 um2 | die 3370.42 x 2254.88 um | same; 1.025 mm2 of cells, 2.467 mm2 of macros | same outline | floorplan |

The r15 column gives global-route or detailed-route figures where the run
got that far, each named in `runs/r15_closure.rst`. The clock trials on
r15's databases (`runs/r15_clock_routed.rst`) took the spread at global
route from 1.696 to 0.870 ns at ss by balancing on the router's estimates,
and to 0.639 ns (0.308 ns at ff) by regrouping the spine's east half and
giving SRAM clock pins leaves of their own. Both are in the flow now, but
no whole run has been made with them, and the second cost setup at ss
(-0.894 ns at global route against -0.506 ns) through a trunk leg and a
data net that the router took round the south macro row.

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
  verdict from a clean clone (runs r09 and r13).
- The core clock gated at two fixed depths, with an own trunk and branch
  gates in the RTL (run r14). On r15 the router finished clean after 32
  passes.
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

- CI (`.ci/run`, which calls `make test`) from a clean clone of commit
  4561550 with an empty HOME passed 9 of 9 steps in 35 minutes; the
  placement in it reproduces run r17's loops (1.803 to 2.207 ns) and worst
  setup (+0.962 ns) at 6 threads. Later commits change documents only.

Open:

- Revision A is not signed off. Run r15 routed clean in four hours but
  was ended in the first antenna repair, with no routed database, no
  `signoff run` and no own checks on a final database.
- The clock on routed wires. On r15's global route the core spread is
  1.696 ns at ss. The causes are measured (`runs/r15_clock_routed.rst`):
  one branch net of the spine's east half routed 2,801 um round the north
  macro row, and the always-enabled branch's long nets on met4. The two
  fixes now in the flow reach 0.639 ns at global route on a trial, with
  setup at ss worse (-0.894 ns), and have not been routed.
- The mean insertion delay is about 7.3 to 8.1 ns at ss, against the
  plan's 4.5 to 5 ns.
- The adaptation loops. On r15 they lost about 1 ns at placement against
  r13 (0.91 to 1.35 ns, and -0.30 to +0.20 ns at global route), because
  the placer's own repair buffers on nets leaving an engine were pushed out
  of the engine regions. The flow now keeps none of those buffers and
  builds trees for nets of more than 64 loads after global placement; a
  placement trial from r15's floorplan gives 1.80 to 2.21 ns for the loop
  registers and 1.47 to 2.09 ns with the paths from `phase` and `dc_count`
  (`runs/r17_loop_slack.rst`). Not yet routed; on r13's loss from
  placement to routing, engine 1 would end near 0.8 ns, below the 0.9 ns
  reserve, and revision B's loop after the ECO would miss.
- Setup and hold on routed wires, removal, clock-pin slew, port skew, slew
  and antennas on the new tree, and the whole `signoff run`, are to be
  measured on a finished run.
- Revision B is not routed: the ECO has run on placed and global-routed
  copies only, its routed path was tried as far as the router on r13's
  database, and `signoff run signoff/vdec_eco.toml` has not been run whole.
  `signoff/pending` has no `vdec_eco` rows yet, so such a run fails on the
  same open items as revision A.
- Release 1.0 has not been made.
- The parameters of the ECO's new codebook (E8: Rice order 2, exp-Golomb
  order 4, switch 0) are the project's stated assumption until the
  customer's parameters and sample codewords arrive (`doc/interface.rst`).
  This is an assumption, not a check miss, so it is not in
  `signoff/pending`.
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
| `make signoff` | The flow to GDS (`make finish`), then `signoff run signoff/vdec.toml` and the project's own checks side by side on the final database (`make signoff-run`, `make own-NAME`), with a summary in `build/signoff_summary.txt` and logs in `build/signoff_logs`; about 5 h (run r13: 3 h 45 min to GDS on 12 threads, of which 2 h 43 min in detailed routing, then 81 minutes for the checks on 6). Pass `SIGNOFF_ARGS=--record` to write `runs/signoff.csv` |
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
