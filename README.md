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

![routed layout, run r13](runs/r13_route.png)

The picture is the routed design of run r13: cells, and the wires on met3
to met5 (met1 and met2 would cover the rows). The eight buffer macros stand
in two rows with the transpose macro between them; the vertical bands of
wire are the centre channel and the side channels between each engine's
two macros.

## Targets and results

Figures come from run r13 (`runs/r13_clean_route.rst`): `make finish` on
commit 7c71058 from an empty build folder in the working checkout (not a
fresh clone), then `signoff run --record`
(signoff 1.6d) and the project's own checks on its final database. Its
verdict is SIGNOFF FAIL: 23 checks pass, and routing, drc and lvs fail only
on their run r09 rows in `signoff/pending`, which nothing failed under (the
router finished with no violation, and the GDS is DRC and LVS clean). Those
rows are now removed; no whole run has been made with the new list yet.
Nothing here is signed off: setup, hold, removal, slew, the clocks and
eight antenna nets are open, each with its figure in `signoff/pending`. Setup and
hold are sign-off's worst slack per mode and corner, with parasitics
extracted from the routed layout. The last column gives run r09, the
first whole sign-off (`make signoff` on a clean clone of commit 63836dc,
`runs/r09_first_signoff.rst`), for comparison.

| Target | Limit | Measured (r13) | r09 | Source |
|---|---|---|---|---|
| Setup slack, func, ss_100C_1v60 | at least 0 ns | -0.611 ns (48 endpoints) | -5.297 ns | `signoff run`, slack |
| Hold slack, func and shift, ss / tt / ff | at least 0 ns | -0.476 / -0.116 / -0.112 ns | -2.229 / -1.417 / -0.829 ns | `signoff run`, slack |
| Setup slack, shift, and func at tt and ff | at least 0 ns | met | met | `signoff run`, slack |
| Removal, func / shift at ss | at least 0 ns | -0.138 / -1.554 ns | -0.543 / -0.843 ns | `signoff run`, slack |
| Throughput, sustained workload (throughput_msps) | at least 125.4 Msample/s | 144.18 | 144.18 | `signoff run`, bench (RTL) |
| Adaptation loop reserve for the ECO | at least 0.9 ns | 1.263 ns (engine 3), routed and extracted, ss with 5% OCV | 1.177 ns | `scripts/loop_reserve.tcl` |
| Static IR drop per rail | at most 2% | 0.21% VDD (3.83 mV), 0.23% VSS (4.06 mV) at the workload's power | 0.24% / 0.25% | `signoff run`, ir |
| Power, sustained workload at tt | | 130.7 mW | 133.5 mW | `signoff run`, power |
| Core-domain skew (flops and SRAM clock pins) | at most 0.7 ns | 1.244 ns at ss, 0.577 ns at ff | 2.850 / 1.692 ns | `scripts/clock_skew.tcl` |
| Clock-pin slew at tt | at most 150 ps | 372.9 ps (256 pins over) | 3,320 ps | `signoff run`, clocks |
| Port skew at ss | at most 0.5 ns | 0.681 ns (3 of 226 port registers) | 0.525 ns | `signoff run`, clocks |
| Slew at ss | at most 0.75 ns | 1,020 pins over, worst 2.581 ns | 11,112 pins, 7.80 ns | `signoff run`, electrical |
| Idle standard-cell power | at most 15% of full load | 8.5% (4.679 of 55.371 mW), on r13's database with the script of commit 9f55924 (see Status) | 7.9% | `scripts/idle_power.sh` |
| Detailed routing | no violation | none after 28 passes and two antenna rounds | 1,438 left | flow, `signoff run` routing |
| DRC, LVS | clean | clean (sign-off did not check density) | 336 rule violations, 77 shorts | `signoff run`, drc and lvs |
| Antenna | no violation | 8 nets | 317 nets | `signoff run`, antenna |
| Utilization | 45% at the floorplan (information) | 46.2% placed, 47.8% final | 46.2%, 47.6% | `scripts/utilization.tcl` |
| Scan shift through every chain | no mismatch | none, 2,003 bits through each of the 9 chains of the final netlist | none | `scripts/scan_shift_sim.sh` |
| Bench on RTL, gate-level simulation | every run passes | 12 of 12; 16 of 16 on the synthesized and final netlists | same | `signoff run`, bench and gatesim |
| Coverage (lines, branches) | 90% each | 100%, 99.8% | same | `signoff run`, coverage |
| Cells (planned about 103,000 synthesized, see `doc/plan.rst`) | at most 206,000 | 110,856 placed without taps, 122,669 final | 119,880 placed | `scripts/utilization.tcl` |
| Area | die at most 7,600,000 um2 | die 3370.42 x 2254.88 um; 1.025 mm2 of cells, 2.467 mm2 of macros | 1.008 mm2 of cells | `scripts/utilization.tcl` |

A trial of the routed-database ECO stage (`flow/scripts/eco.tcl`) on a
copy of r13's routed database changed 137 cells and routed them clean. On
the flow's own extraction before and after, setup at ss went from -0.420
to -0.009 ns and hold from -0.244 to +0.027 ns at ss and from -0.195 to
-0.014 ns at ff, with 2 antenna nets left. The flow now runs it ahead of
the fill cells (`PRE_FILLCELL_TCL`), but no whole `make signoff` has been
run with it, so none of the figures above include it.

## RTL freeze

The RTL is frozen at commit 8119cea, after it passed the bench, gate-level
simulation, mutants and coverage. Its synthesized standard cells take
728,735 um2 and the nine macros 2,467,020 um2. At 45% utilization and 1.5:1
that fixes the die at 3370.42 x 2254.88 um (7,599,893 um2) around a core of
3350.18 x 2233.12 um (`runs/rtl_freeze.rst`). A later RTL change needs a
reason from a report, a review finding or a failing test.

## Status

Closed:

- The planned size is corrected to the measured 103,000 synthesized cells
  at four engines, with its breakdown by unit in `doc/plan.rst`; the
  sign-off limits allow 206,000 cells and a die of 7,600,000 um2.
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`) and test plan (`doc/verification.rst`).
- Reference model, stream writer and throughput model, with their tests.
- The full RTL at four engines, frozen, with the first-written engine and
  the proof that the restructured engine equals it
  (`scripts/engine_equiv.sh`, shown to fail on a planted difference).
- The self-checking testbench (eight runs), coverage and mutants, and
  gate-level simulation of the synthesized and final netlists.
- Constraints for func and shift, and the flow through placement with scan,
  the clock tree with balanced gated branches, global routing with no
  overflow, and detailed routing with no violation (run r13).
- `make signoff` from a clean clone reaches a verdict (run r09): the flow to
  GDS, the whole `signoff run` in both modes at every corner, and the
  project's own checks beside it (scan shift through every chain, the
  four-state reset check, clock skew, utilization, idle power, the engine
  proof and the adaptation loop's reserve).
- The clock on routed wires: tree buffers beside their loads, 120 um side
  channels and the SRAMs balanced on their sampling edge took the routed
  spread from 2.85 to 1.24 ns and clock-pin slew from 3.3 ns to 373 ps
  (r09 to r13).
- The scan-enable tree is split by location, and slew is repaired again
  after the tree; the worst slew at sign-off fell from 7.8 to 2.6 ns.
- LVS and routing pass, and 8 antenna nets are left of 317.
- Idle power: the script stopped on r13 ("stoll" in OpenSTA's VCD reader
  on a real-valued bench parameter); it now strips real values from the
  dumps and passes on r13's database at 8.5%.
- The ECO reserve on the routed, extracted base: 1.263 ns at ss with 5%
  OCV against the 0.9 ns that the revision B trial (`eco/level_rule.patch`,
  `runs/r06_eco_trial.rst`) needs.

Work since run r13 (on `main`, not yet through routing):

- The core clock is gated at two fixed depths (run r14,
  `runs/r14_clock_structure.rst`, placed picture `runs/r14_tree.png`):
  four branch gates with registered enables in the RTL, the unit gates
  pushed into their leaves after placement, an own trunk, and a tree built
  only below the gates. After the tree (RTL of commit d8e1fe2, flow of
  commit c7e2fe7), on placement estimates, setup at
  ss is +0.170 ns, hold +0.151 / +0.031 ns at ss / ff, the core spread
  0.372 ns at ss and 0.197 ns at ff, and the mean insertion delay 8.29 ns
  at ss (r13: -0.161 ns, 0.536 / 0.291 ns and 11.12 ns at the same stage).
  The RTL asserts in every bench run that no unit enable is high behind a
  closed branch gate. On that tree's netlist gate-level simulation passes
  16 of 16, the scan shift passes through all nine chains, and idle power
  is 6.9% of the load on placement estimates. Global routing has no
  overflow, but on its wires the spread grows to about 1.1 ns for most
  sinks and 1.9 to 2.2 ns from the earliest to the latest sink, and setup
  is about -0.9 ns at ss (trial placement, flow of commits 6bd702b and
  463ad47). A second balancing pass there did not close it
  and is not in the flow; trunk legs clear of the macros, an
  obstruction-aware tree and delay stages at early SRAM clock pins after
  global routing are, with the figures of each trial in the run record.
- The function checks on the RTL of commit d8e1fe2 (`signoff run --only
  lock,design,bench,coverage,mutants`): bench 12 of 12, lines 100%,
  branches 99.8%, mutants 27 of 30 and 19 of 20; the engine proof (2,529
  points), the IDCT pass proof and the four-state reset check pass. A CI
  run from a clean clone of commit 658555f with an empty HOME passed 8 of
  8 in 29 minutes.
- The IDCT passes register their multipliers' weight and operand a cycle
  ahead (`rtl/vdec_idct_pass.sv`), proved equal at the pass's ports to
  the frozen form (`scripts/idct_pass_equiv.sh`).
- Slew: repair passes over nets that the timer holds constant, and r13's
  worst net (2.58 ns, a nor2_1 with 20 loads behind a tie cell) was one.
  Constant logic behind tie cells is now replaced by tie cells after
  placement. Macro outputs loaded over 70% of their limit get a buffer at
  the pin.
- Shift mode holds both resets constant, since the tester holds them
  inactive for the whole shift (review case 19).
- The engine's codebook inputs and the register file's read data keep
  their names through synthesis for the revision B ECO, and
  `eco/level_rule.patch` is rebased onto the new RTL.

Open (each with its figure from run r13 in `signoff/pending`):

- No routed or signed-off run has been made since r13, so every figure in
  the table above is r13's and every sign-off item below stays open until
  the closure run.
- The clock's balance on routed wires: the spread on global-route
  estimates is about three times that on placement estimates, as in r13.
- Setup and hold on routed wires, removal in func mode, clock-pin slew,
  port skew, the remaining slew pins and the 8 antenna nets of r13 are to
  be measured again on the new tree.
- The clock's insertion delay is about 8.3 ns at ss, not the 4.5 to 5 ns
  that the plan aims at: the always-enabled branch arrives about 1 ns after
  the others and balancing pads them to it (3,404 delay stages).
- The adaptation loops have 0.69 to 1.16 ns of slack after the new tree,
  against 1.89 to 2.09 ns in r13 at that stage, so the ECO reserve of
  0.9 ns on routed wires is at risk. `scripts/loop_reserve.tcl` starts its
  paths only at the loop registers and misses paths from `phase` and
  `dc_count`, which revision B lengthens most.
- Revision B as an ECO on a routed base: the patch and its splice points
  are ready, the ECO script is not. Its sign-off configuration
  (`signoff/vdec_eco.toml`) reads the ECO's outputs from `build/eco/results`
  and freezes pins, outline, clock tree and placement against revision A's
  `6_final.odb`, except the cells the ECO names `eco_*`, with at most 300
  cells added or moved. CI runs revision B's bench on a patched copy.
- The hand-off views (`make handoff`) and `doc/integration.rst` are tried
  on run r13's database only; the final run's figures are still to come.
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
| `make function-b` | Applies `eco/level_rule.patch` to a copy of the working tree in `build/revision_b/vdec` and runs `signoff run signoff/vdec_eco.toml --only lock,design,bench` there (1 min 51 s to 2 min 43 s on 2 cores, with the other runs on the machine); fails if the patch does not apply exactly |
| `make handoff` | The integrator's views of a final database in `build/handoff/REVISION` (`doc/integration.rst`) |
| `make cases` | Regenerates `tests/cases` from the model |
| `make scan-shift` | Shifts a pattern through every scan chain of the placed netlist |
| `make reset-x` | Four-state reset check of the RTL |
| `make engine-equiv` | Proves the restructured engine equal to the first-written one |
