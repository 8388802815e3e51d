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

![routed layout, run r09](runs/r09_route.png)

The picture is the routed design of run r09: cells, and the wires on met3
to met5 (met1 and met2 would cover the rows). The eight buffer macros stand
in two rows with the transpose macro between them; the vertical bands of
wire are the centre channel and the side channels between each engine's
two macros.

## Targets and results

Figures come from run r09 (`runs/r09_first_signoff.rst`): `make signoff`
on a clean clone of commit 63836dc, with `signoff run --record` (signoff
1.6d) and the project's own checks on its final database. Its verdict is
SIGNOFF FAIL. Every miss then got a row in `signoff/pending` with its
figure, and a second whole `signoff run` on the same database ended
SIGNOFF OPEN (24 checks pass; routing, antenna, drc, lvs, slack, clocks
and electrical open). Nothing here is signed off. Setup and hold are sign-off's worst slack per
mode and corner, with parasitics extracted from the routed layout.

| Target | Limit | Measured (r09) | Source |
|---|---|---|---|
| Setup slack, func, ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95 | at least 0 ns | -5.297 / +2.608 / +3.865 ns | `signoff run`, slack |
| Hold slack, func, ss / tt / ff | at least 0 ns | -2.229 / -1.417 / -0.829 ns | `signoff run`, slack |
| Setup slack, shift, ss / tt / ff | at least 0 ns | +16.167 / +20.692 / +21.508 ns | `signoff run`, slack |
| Hold slack, shift, ss / tt / ff | at least 0 ns | -2.229 / -1.417 / -0.829 ns | `signoff run`, slack |
| Removal, func / shift at ss | at least 0 ns | -0.543 / -0.843 ns | `signoff run`, slack |
| Throughput, sustained workload (throughput_msps) | at least 125.4 Msample/s | 144.18 | `signoff run`, bench (RTL) |
| Adaptation loop reserve for the ECO | at least 0.9 ns | 1.177 ns (engine 3), routed and extracted, ss with 5% OCV | `scripts/loop_reserve.tcl` after its fix, on r09's database |
| Static IR drop per rail | at most 2% | 0.24% VDD (4.26 mV), 0.25% VSS (4.44 mV) at the workload's power | `signoff run`, ir |
| Power, sustained workload at tt | | 133.5 mW, of which 74.4 mW in the macros | `signoff run`, power |
| Core-domain skew (flops and SRAM clock pins) | at most 0.7 ns | 2.850 ns at ss, 1.692 ns at ff | `scripts/clock_skew.tcl` |
| Clock-pin slew at tt | at most 150 ps | 3,320 ps (373 pins over) | `signoff run`, clocks |
| Idle standard-cell power | at most 15% of full load | 7.9% (4.618 of 58.347 mW) | `scripts/idle_power.sh` |
| Detailed routing | no violation | 1,438 after nine passes; sign-off's drc finds 336 in the GDS | flow, `signoff run` |
| Antenna | no violation | 317 nets | `signoff run`, antenna |
| Utilization | 45% at the floorplan (information) | 46.2% placed, 47.6% final | `scripts/utilization.tcl` |
| Scan shift through every chain | no mismatch | none, 2,003 bits through each of the 9 chains of the final netlist | `scripts/scan_shift_sim.sh` |
| Bench on RTL, gate-level simulation | every run passes | 12 of 12; 16 of 16 on the synthesized and final netlists | `signoff run`, bench and gatesim |
| Coverage (lines, branches) | 90% each | 100%, 99.8% | `signoff run`, coverage |
| Mutants caught | 85% of 30, 70% of 20 | 90%, 95% | `signoff run`, mutants |
| Cells (planned 36,000, an estimate) | | 103,048 synthesized; 119,880 placed with 65,893 taps | `signoff run`, size and placement |
| Area | | die 3370.42 x 2254.88 um; 1.008 mm2 of cells, 2.467 mm2 of macros | `signoff run`, placement |

The loop reserve check printed a wrong figure in r09 (it converted a slack
that is already in ns), and still passed; the fixed script run on r09's
database gives the 1.177 ns above and fails at a 1.5 ns reserve.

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
- `make signoff` from a clean clone reaches a verdict (run r09, SIGNOFF
  FAIL; SIGNOFF OPEN once every miss was listed in `signoff/pending`): the flow to GDS, the
  whole `signoff run` in both modes at every corner, and the project's own
  checks beside it (scan shift through every chain, the four-state reset
  check, clock skew, utilization, idle power, the engine proof and the
  adaptation loop's reserve). 24 of sign-off's checks pass.
- No RTL change was called for by the routed runs: crossings, structure,
  equiv, rtl and gate-level simulation pass on the final netlist, and the
  timing misses come from the layout (see Open).
- The ECO reserve on the routed, extracted base: 1.177 ns at ss with 5%
  OCV against the 0.9 ns that the revision B trial (`eco/level_rule.patch`,
  `runs/r06_eco_trial.rst`) needs.

Open (each with its figure in `signoff/pending`):

- Clock tree on routed wires. The tree is balanced to 0.34 ns on placement
  parasitics, but global route takes some clock nets round the macros (an
  IDCT row-pass net 6.0 mm for a 0.8 mm box, `runs/r10_wide_channels.rst`),
  so the routed spread is 2.85 ns, clock-pin slew reaches 3.3 ns, hold
  misses by 2.2 ns in the IDCT row pass and 13 clock pins miss pulse width.
  The balancing also aligned the SRAMs' falling (launch) edge rather than
  their sampling edge with the registers. Trials r10 to r12 on branch
  `trial/wide-channels` test wider side channels, the SRAMs' rising edge
  and tree buffers moved beside their loads. With all three (r12), global
  route gives setup -1.21 ns and hold -0.12 ns against -4.39 and -1.52 ns
  in r09, and no clock net detours by more than 1.4 mm; it has not been
  routed or signed off, so it is not in main yet.
- Setup in the IDCT column pass (-5.3 ns at ss), removal on the reset tree
  (-0.84 ns), and slew on the scan-enable leaves (7.8 ns at ss).
- Detailed routing stops at nine passes (1,438 violations, 336 in the GDS,
  77 LVS shorts) and antennas are repaired only at global route (317 nets
  left). The router was still gaining about 300 violations a pass.
- The synthesized size is about three times the planned 36,000 cells,
  mostly the engine FIFOs and the IDCT multipliers. The locked planned size
  is 72,000. `signoff/pending` lists it.
- The ECO revision itself, and the parameters of its new codebook, which are
  the project's working assumption until the customer confirms them.
- Mutation survivors that no functional test can catch are listed in
  `doc/verification.rst`.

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
| `make signoff` | The flow to GDS (`make finish`), then `signoff run signoff/vdec.toml` and the project's own checks side by side on the final database (`make signoff-run`, `make own-NAME`), with a summary in `build/signoff_summary.txt` and logs in `build/signoff_logs`; about 3 h 20 min on 12 threads (run r09). Pass `SIGNOFF_ARGS=--record` to write `runs/signoff.csv` |
| `make cts`, `make global-route`, `make route`, `make finish` | The flow stage by stage, each from the saved database of the stage before |
| `make place` | Synthesis, floorplan, power grid and placement with scan into `build/flow` |
| `make function` | Sign-off's function checks alone |
| `make cases` | Regenerates `tests/cases` from the model |
| `make scan-shift` | Shifts a pattern through every scan chain of the placed netlist |
| `make reset-x` | Four-state reset check of the RTL |
| `make engine-equiv` | Proves the restructured engine equal to the first-written one |
