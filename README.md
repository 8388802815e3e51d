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

![placed layout](runs/place.png)

The picture is the placed design of the run named in the table below.

## Targets and results

Figures come from run r03 (`runs/r03_placement.rst`, commit 5d7ed7b) for
the layout and from `signoff run --only lock,design,bench,mutants` on commit b47be3a
(repeated by CI on 3d77431) and `--only coverage` on 87b885a for the
function checks. Nothing is routed yet, so no
figure here is signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, sustained workload | at least 125.4 Msample/s | 144.18 | bench `test=workload`, b47be3a |
| Setup slack, func, ss_100C_1v60 | at least 0 ns | +0.289 ns, placed, ideal clocks | r03 |
| Hold slack, func, ff_n40C_1v95 | at least 0 ns | +0.050 ns, placed, ideal clocks | r03 |
| Setup and hold, shift mode | at least 0 ns | not timed yet | |
| Adaptation loop reserve for the ECO | at least 0.9 ns | 2.68 ns slack, placed | r03 |
| Static IR drop per rail | at most 2% | 0.69% at default activity | r03 |
| Core-domain skew | at most 0.7 ns | 1.91 ns arrival spread at ss, first tree, unrouted | r04 |
| Idle standard-cell power | at most 15% of full load | not measured yet | |
| Utilization at the floorplan | 45% | 44.76% | r03 |
| Bench on RTL | every run passes | 8 of 8 | b47be3a |
| Coverage (lines, branches) | 90% each | 100%, 99.8% (the test-mode arm of the reset bypass is not reached) | 87b885a |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | b47be3a |
| Cells (planned 36,000, an estimate) | | 103,072 synthesized, 108,358 placed | r01, r03 |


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
- The full RTL at four engines, the first-written engine and the proof that
  the restructured engine equals it (`scripts/engine_equiv.sh`, shown to fail
  on a planted difference).
- The self-checking testbench: eight runs, all passing, 22 s together.
- Constraints for func and shift, and the flow through placement with scan:
  placed timing at ss within the period, the loop's reserve, IR drop,
  floorplan and clock-gate checks, and sign-off's early checks on the placed
  database.
- `ENGINES` is 4: three engines reach only 104.3 Msample/s
  (`runs/r01_trial_synthesis.rst`).
- The scan shift simulation through all nine chains of the placed netlist
  (`make scan-shift`, 2,003 bits a chain, no mismatch) and the four-state
  reset check on the RTL (`make reset-x`, run in CI).

Open:

- Clock tree, routing, GDS and a whole `signoff run` (`make signoff` does
  not exist yet); the skew and idle power checks; the scan shift and reset
  checks on a final netlist; RTL freeze.
- The synthesized size is about three times the planned 36,000 cells, mostly
  the engine FIFOs (32,744 cells, of which a plainer mapping would save about
  half) and the IDCT multipliers (29,312). The locked planned size is 72,000.
  `signoff/pending` lists it.
- A first clock tree (run r04) spreads `clk` arrivals by 1.91 ns at ss
  against the 0.7 ns target, and misses setup by up to 6.5 ns on the enable
  paths into the unit clock gates; global routing overflows at the channel
  mouths (69 to 94 edges) and has not converged (`runs/r04_clock_tree.rst`).
- The ECO revision and the parameters of its new codebook, which are the
  project's working assumption until the customer confirms them.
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
| `make test` | The CI checks: model tests, the engine equivalence proof, `signoff run --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and clock-gate checks |
| `make place` | Synthesis, floorplan, power grid and placement with scan into `build/flow` |
| `make function` | Sign-off's function checks alone |
| `make cases` | Regenerates `tests/cases` from the model |
| `make scan-shift` | Shifts a pattern through every scan chain of the placed netlist |
| `make reset-x` | Four-state reset check of the RTL |
| `make engine-equiv` | Proves the restructured engine equal to the first-written one |
