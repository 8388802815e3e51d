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

![placed layout with clock tree](runs/r08_tree.png)

The picture is the design of run r08 after the clock tree, with the
channels beside the transpose macro and the outer mouths of the centre
channels kept free of cells. A routed picture follows the first detailed
route that completes.

## Targets and results

Layout figures come from run r08 (`runs/r08_first_route.rst`), built from a
clean clone of commit 3609909 with the global-route stage of eaed214, at
the stage named in each row. Function figures come from `signoff run --only
lock,design,bench,coverage,mutants` and `--only gatesim` on the frozen RTL
(commit 8119cea). No whole `signoff run` exists yet, so nothing here is
signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, sustained workload | at least 125.4 Msample/s | 144.18 | `signoff run --only bench`, run `test=workload`, 8119cea |
| Setup slack, func, ss_100C_1v60 | at least 0 ns | +0.009 ns after the tree (placement parasitics); -4.279 ns at global route | r08, 3609909 |
| Hold slack, func, ff_n40C_1v95 | at least 0 ns | +0.032 ns after the tree; -1.005 ns at global route (-1.186 at ss) | r08, 3609909 |
| Setup and hold, shift mode | at least 0 ns | not timed yet | |
| Adaptation loop reserve for the ECO | at least 0.9 ns | 0.918 ns slack at global route (worst engine); 1.94 ns after the tree | r08, 3609909; r06, a548bf5 |
| Static IR drop per rail | at most 2% | 0.73% VDD, 0.74% VSS at placement, default activity | r08, 3609909 |
| Core-domain skew (flops and SRAM clock pins) | at most 0.7 ns | after the tree 0.341 ns at ss by the stage report, 1.220 ns by `scripts/clock_skew.tcl` (SRAM pins later, not reconciled); 1.871 ns at ss on global-route parasitics | r08, 3609909 |
| Idle standard-cell power | at most 15% of full load | 8.4% (4.598 of 54.789 mW), tree database, placement parasitics | r08, 3609909 (`scripts/idle_power.sh` of the final commit) |
| Utilization | 45% at the floorplan | 44.8% at the floorplan, 48% at global route | r08, 3609909 |
| Scan shift through every chain | no mismatch | none, 2,003 bits through each of the 9 chains of the tree's netlist | r08, 3609909 (`scripts/scan_shift_sim.sh` of the final commit) |
| Bench on RTL | every run passes | 8 of 8 | 8119cea |
| Gate-level simulation | every run on both netlists | 16 of 16 (synthesized and clock-tree netlists) | 8119cea |
| Coverage (lines, branches) | 90% each | 100%, 99.8% (the test-mode arm of the reset bypass is not reached) | 8119cea |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 8119cea |
| Cells (planned 36,000, an estimate) | | 103,057 synthesized | 8119cea |

## RTL freeze

The RTL is frozen at commit 8119cea, after it passed the bench, gate-level
simulation, mutants and coverage. Its synthesized standard cells take
728,735 um2 and the nine macros 2,467,020 um2. At 45% utilization and 1.5:1
that fixes the die at 3370.42 x 2254.88 um (7,599,893 um2) around a core of
3350.18 x 2233.12 um (`runs/rtl_freeze.rst`). A later RTL change needs a
reason from a report, a review finding or a failing test.

## Status

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`) and test plan (`doc/verification.rst`).
- Reference model, stream writer and throughput model, with their tests.
- The full RTL at four engines, frozen, with the first-written engine and
  the proof that the restructured engine equals it
  (`scripts/engine_equiv.sh`, shown to fail on a planted difference).
- The self-checking testbench (eight runs), coverage and mutants, and
  gate-level simulation of the synthesized and clock-tree netlists.
- Constraints for func and shift, and the flow through placement with scan,
  the clock tree with balanced gated branches (`runs/r05_clock_balance.rst`)
  and global routing with no overflow (`runs/r07_global_route.rst`).
- Sign-off's crossing entries for the register bridge and the resets, and
  crossings, size and structure passing on a trial database.
- `make signoff` and the project's own checks it runs: scan shift through
  every chain, the four-state reset check, clock skew, utilization, idle
  power, the engine proof and the adaptation loop's reserve.
- The revision B patch (`eco/level_rule.patch`) and its trial on the base
  floorplan (`runs/r06_eco_trial.rst`), which keeps the 0.9 ns reserve.

Open:

- The clock tree holds 0.34 ns of skew on placement parasitics but spreads
  1.87 ns on global-route ones, because leaf nets of the root tree run
  round the buffer macros (`runs/r08_first_route.rst`). Setup (-4.28 ns)
  and hold (-1.0 ns) fail at global route. The next step is to buffer the
  slow clock nets on their own side of each macro and balance again on
  global-route parasitics.
- Detailed routing, GDS and a whole `signoff run`. The first detailed route
  was stopped after four passes with 17,303 violations, mostly met1 shorts,
  since global route had planned met1 for long wires (adjustment 0.2); a
  higher met1 adjustment comes with the clock fix (`signoff/pending`).
- The synthesized size is about three times the planned 36,000 cells,
  mostly the engine FIFOs and the IDCT multipliers. The locked planned size
  is 72,000. `signoff/pending` lists it.
- The ECO revision itself, and the parameters of its new codebook, which are
  the project's working assumption until the customer confirms them.
- Two mutation survivors change only clock gating, so no functional test can
  catch them (`doc/verification.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Interface specification, design plan, design review, verification plan |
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
| `make test` | The CI checks: model tests, the engine equivalence proof, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and clock-gate checks |
| `make signoff` | The flow to GDS (`make finish`), `signoff run signoff/vdec.toml`, then the project's own checks on the final database, with a summary in `build/signoff_summary.txt`; it takes hours |
| `make cts`, `make global-route`, `make route`, `make finish` | The flow stage by stage, each from the saved database of the stage before |
| `make place` | Synthesis, floorplan, power grid and placement with scan into `build/flow` |
| `make function` | Sign-off's function checks alone |
| `make cases` | Regenerates `tests/cases` from the model |
| `make scan-shift` | Shifts a pattern through every scan chain of the placed netlist |
| `make reset-x` | Four-state reset check of the RTL |
| `make engine-equiv` | Proves the restructured engine equal to the first-written one |
