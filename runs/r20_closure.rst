Run r20: the fourth closure run, with a clock buffer per group of registers
=========================================================================

``make signoff FLOW_CORES=14 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` on a
fresh clone of commit e63ad08, from an empty build folder, started at 19:06
UTC. Before its global-route stage began, the clone was brought to commit
8893950, which changes only ``flow/scripts/post_global_route.tcl`` (below);
synthesis, placement and the tree stage read no file that the two commits
differ in, so every stage ran on the content of 8893950. Against run r19
(commit 572c883) it changes four things:

- Below each leaf gate, the registers are parted by location into groups of
  at most 16 within 160 um, each with its own clkbuf_8 or clkbuf_16, and
  the gate is sized by its buffers' count (``vdec_clock::leaf_buffers``).
- Setup and hold are repaired on the global router's estimates at the start
  of the global-route stage, before the SRAM pins' padding and balancing.
- The routed-database ECO stage extracts ss with the kit's maximum rules and
  ff with its minimum rules (sign-off's corners), in two sessions side by
  side.
- That stage repairs slew and capacitance on the nets found over the limits
  less the flow's margins (0.6 ns), with every other net dont_touch.

Verdict: SIGNOFF FAIL. Clock-pin slew, port skew, removal, hold at ss and
tt, DRC and LVS pass; one setup and one hold endpoint, 48 slew pins and two
antenna nets are open, and two own checks fail (clock spread and loop
reserve).

Trials on the same placement
----------------------------

A clone of e63ad08's content in a separate folder (14 threads; its
placement equals this run's) judged the change before the detailed route:

- Tree stage: setup +0.201 ns, hold +0.173 / +0.030 ns; 1,720 leaf gates
  drive 4,931 clock buffers. Clock-pin slew at tt on placement estimates
  (a session of its own, tt Liberty): worst 105 ps, none of 15,444 sink
  pins over 150 ps.
- Global route without the new repair: setup -1.735 ns (11 endpoints,
  -8.811 ns), hold ff -0.225 ns (19), demand 823,371, no overflow. The worst
  path runs from the IDCT column pass's weight register through a
  multiplier and six wire buffers over 650 um to a product register; the
  same database on placement estimates reads +0.364 ns there. So the
  repair on the router's estimates was added to the stage.
- With repair_timing after the padding and balancing, in and outside the
  router's incremental mode, the stage stopped with EST-0104 (inconsistent
  parasitics state) twice: the padding and balancing edit the netlist
  through the database. Commit 8893950 moves the repair to the start of
  the stage.
- ``make eco`` on the trial's global-routed database (revision B, stopping
  after legalization as on any unrouted base): 197 cells added, 16 moved,
  13 resized in place (213 of at most 300, PASS); loops 0.216 to 0.305 ns
  on placement estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss (ns)
     - Hold (ns)
     - Clock and loops
   * - Placement
     - +0.962
     - +0.053 (ff, before the tree)
     - loops 1.803 / 2.207 / 2.146 / 2.066 (as in runs r17 and CI)
   * - Tree
     - +0.201
     - +0.173 ss, +0.030 ff
     - 4,931 leaf buffers, 292 tree buffers, 3,885 delay stages
   * - Global route, after its repair (12 buffers, 37 resized, 80 hold buffers)
     - +0.020
     - +0.003 ss, -0.054 ff (6)
     - no overflow (demand 822,585); mean 7.330 ns; loops 0.589 / 1.175 / 1.262 / 1.060
   * - Routed, extracted (max / min rules), before the ECO stage
     - -0.128 (1)
     - -0.202 ss (7), -0.060 ff (11)
     -
   * - After the routed-database ECO
     - -0.067 (1)
     - +0.051 ss, +0.005 ff
     - 677 nets over 0.6 ns: 526 resized, 138 buffers; 2 resized for setup, 10 hold buffers; 676 cells, 1,717 nets routed again; loops 0.699 / 1.547 / 1.484 / 1.315

Detailed routing took 1 h 22 min on 14 threads (r19: 2 h 27 min) and was
clean after 17 passes; antenna repair took the nets over the ratio from 42
to 6. The ECO stage's route was clean, and its three rounds of antenna
repair took 23 nets to 2, which stayed (33 min in all). Times: synthesis
1 min, placement 8 min, tree 4 min, global route 13 min, detailed route
1 h 22 min, ECO and fill 33 min, finish 4 min; then the sign-off run
(29 min) and own checks side by side.

Sign-off
--------

``signoff run signoff/vdec.toml`` (on the final database)::

    SIGNOFF FAIL vdec (not signed off): 26 passed; failed: antenna, clocks; open: slack, electrical
    FAIL  antenna   nets: 2 nets break an antenna rule: net30986 on met3 at u_dispatch/gen_port[3].gen_far.far_data[58]$_DFFE_PP_/D
                    (ratio 9408.75, at most 8338.04), net33693 on met5 at u_idct/read_address[7]$_DFFE_PP_/D (ratio 7959.55, at most 7850.96)
    FAIL  clocks    16 of 17 items passed; pending/*: nothing fails under the pending row vdec:clocks: remove the row
    OPEN  slack     setup/func/ss_100C_1v60: -0.065429 ns, gen_engine[3].u_engine/phase[2]$_DFFE_PN0P_/Q to u_dequant__2098__split3/GATE; 1 of 33032 endpoints miss
                    hold/func/ff_n40C_1v95: -0.007513 ns, scan_in[3] to gen_engine[2].u_coef_buffer/sweep_addr[7]$_DFFE_PN0N_/SCD; 1 of 31972 endpoints miss
                    (and the same hold item in shift)
    OPEN  electrical slew/func/ss_100C_1v60: 48 pins over; worst scan_out[6] 0.8599 ns (at most 0.75), ANTENNA_2063/DIODE 0.7736 ns

Passed, with their figures: clock-pin slew at tt 104 ps (0 of 15,426 pins
over 150 ps; r19 231 ps at 7,379 pins), port skew 0.273 ns at ss (0 of 226
port registers over), removal +0.719 / +0.331 / +0.187 ns (ss / tt / ff),
recovery +5.622 ns at ss, hold +0.053 ns at ss and +0.010 ns at tt, setup
+3.486 ns at tt and +4.373 ns at ff, capacitance and fanout at every corner,
DRC (236 rules), LVS, routing, IR drop 0.226% VDD and 0.239% VSS, power
145.9 mW at tt on the workload, bench (throughput 144.18 Msample/s),
coverage, mutants, equivalence, gate-level simulation, crossings (9 of 9)
and size (101,239 cells against 206,000).

The clocks failure is the pending row itself: every clocks item passes, and
commit 0d5e30a removes the row. The antenna failure is of two nets that
the ECO stage's three rounds of repair left; sign-off and the flow's
check agree on them.

Own checks (``build/signoff_summary.txt``)::

    PASS reset_x (exit 0): reset x check: PASS
    FAIL clock_skew (exit 1): clock skew: FAIL: the arrival spread of clk exceeds 0.7 ns
    PASS utilization (exit 0): utilization: PASS
    PASS scan_shift (exit 0): scan shift: PASS (2047 bits per chain)
    PASS engine_equiv (exit 0): PASS: vdec_engine equals vdec_engine_ref register by register
    PASS idct_equiv (exit 0): PASS: vdec_idct_pass equals vdec_idct_pass_ref at its ports, column and row pass
    FAIL loop_reserve (exit 1): FAIL loop reserve: worst loop slack 0.822 ns, below the 0.900 ns reserve
    PASS idle_power (exit 0): idle power: PASS: idle 4.715 mW is 6.7% of the load's 70.771 mW, limit 15%

Clock spread: 0.825 ns at ss (6.579 to 7.404 ns, mean 7.050 ns), 0.344 ns
at ff (mean 2.736 ns). Cells: 124,911 final without taps (111,803 placed),
1.112 mm2; utilization 48.94% with taps and macros.

What is left, and its cause
---------------------------

- Clock spread at ss, 0.825 ns: 20 registers of the IDCT row pass's even
  sums arrive at 6.58 ns and 20 registers at 7.3 to 7.4 ns, the latest the
  column pass's output and valid registers, while 99.7% lie between 6.7
  and 7.3 ns. The latest sinks were late from global route on (7.98 ns at
  the balancing, against its target of 7.35): the balancing only delays
  early branches. In the trial's database, the column pass's late leaf
  (sum_valid) sits under three levels of the tree builder's buffers below
  the spine's east branch. The ECO stage's
  balancing pass stays off (EST-0104 after delay stages placed through
  the database, run r13).
- Loop reserve 0.822 ns in engine 0 (1.046 ns and more in the others): the
  placement gives that loop 1.803 ns, against 2.046 ns in r19.
- Setup -0.065 ns at one clock-gating check of the dequantizer, from an
  engine's phase register; repair_timing in the ECO stage read the same
  slack (-0.067 ns) and could not repair it.
- Hold -0.0075 ns at ff from the scan_in[3] port, and 48 slew pins at ss
  (worst the scan_out[6] port, 0.860 ns).
- Two antenna nets left after three rounds of repair.
