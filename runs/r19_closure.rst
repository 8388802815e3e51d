Run r19: the third closure run, with leaf buffers
=================================================

``make signoff FLOW_CORES=14 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` on a
fresh clone of commit 572c883, from an empty build folder, started at 11:23
UTC. Against run r18 (commit 7459004) it changes one thing: each leaf gate
drives one clock buffer at the centre of its registers (``clkbuf_8`` up to
12 registers, ``clkbuf_16`` above, ``vdec_clock::leaf_buffers``, FLW-0966)
and the tree builder builds only above the leaf gates. In r18 the tree
builder put two levels of ``clkbuf_16`` and delay stages under every leaf
gate, so the gates' clocks led their registers' by 1.0 to 1.3 ns and the
gates' enables were the worst setup paths at global route (-0.863 ns).

The change was judged first on trial t1, from r18's placed database (the
tree on 1 thread, global route on 6): tree setup +0.186 ns; at global
route setup -0.552 ns (94 endpoints) against r18's -0.863, hold -0.053 ns
at ff, routing demand 781,018 against 836,555, no overflow, and 294 tree
buffers, 1,841 leaf buffers and 1,652 delay stages against r18's 5,736
buffers and 3,446 delay stages. Its databases were lost with r18's
machine; its clock spread and idle power were not read.

Verdict: SIGNOFF FAIL. The own checks all pass on the final database.

Stages
------

Figures from the flow's reports (``vdec_cts_summary.txt``,
``vdec_grt_summary.txt``, ``vdec_eco_before_summary.txt``,
``vdec_eco_summary.txt``; placement parasitics, router estimates and the
flow's extraction with the platform's RCX rules).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss (ns)
     - Hold (ns)
     - Clock and loops
   * - Placement
     - +0.260
     - +0.051 (ff, before the tree)
     - loops 2.046 / 2.236 / 2.495 / 2.175
   * - Tree
     - +0.245
     - +0.183 ss, +0.030 ff
     - 1,808 leaf buffers, 297 tree buffers, 2,053 delay stages; mean 7.400 ns at ss
   * - Global route
     - -0.254 (18 endpoints, -1.933)
     - +0.166 ss, -0.060 ff (9)
     - no overflow (demand 783,030); mean 7.261 ns; loops 0.855 / 1.092 / 1.240 / 1.175
   * - Routed, extracted, before the ECO stage
     - -0.219 (12, -0.876)
     - -0.062 ss (2), -0.186 ff (42)
     - mean 6.953 ns; loops 1.305 / 1.556 / 1.505 / 1.443
   * - After the routed-database ECO
     - +0.062
     - +0.036 ss, +0.001 ff
     - 1 buffer and 1 resize for setup, 39 hold buffers; 42 cells, 84 nets routed again

Detailed routing took 2 h 27 min on 14 threads (r18: 3 h 23 min) and
stopped at its limit of 32 passes with 16 violations, all shorts and
spacing on met1 and met2 among the codeword unit's nets of engine 3 near
the core's south edge (x 2586 to 2598 um, y 115 to 141 um) and one in
engine 1. The ECO stage's detailed route, which starts from those wires,
ended with none after six passes, and its antenna repair left none. The
final database was written at 14:30.

Sign-off
--------

``signoff run signoff/vdec.toml`` (signoff 1.6d) on the final database:
25 checks passed; failed crossings and antenna; open slack, clocks and
electrical::

    FAIL  crossings    9 of 10 items passed
            fail other/rst_n: rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken
    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row vdec:antenna: remove the row
    OPEN  slack        37 of 42 items passed
            fail setup/func/ss_100C_1v60: -0.14437 ns, u_dequant/u_reader/word[0]$_DFFE_PN0P_/Q to u_dequant__2105__split2/GATE; 2 of 33119 endpoints miss
            fail hold/func/ss_100C_1v60: -0.00176 ns, gen_engine[2].u_engine/buf_half$_DFFE_PP_/Q to gen_engine[2].u_coef_buffer/u_buffer_b/u_macro/wmask0[0]; 2 of 32059 endpoints miss
            fail hold/func/ff_n40C_1v95: -0.013452 ns, u_regs/slices[18]$_DFF_PN0_/Q to u_dequant/u_quant_matrix/words[628]$_DFFE_PN0P_/SCD; 1 of 32059 endpoints miss
    OPEN  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 231.21 ps (at most 150), gen_engine[0].u_engine/u_fifo/memory[30][8]$_DFFE_PP_/CLK; 7379 of 15426 pins over
    OPEN  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 169 pins over; worst wire28788/A 1.587 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_dequant/u_reader/_274_/Y 238.8 fF (at most 227.1)

Both failures are of the project's configuration, not of the design: the
antenna row was no longer needed (0 nets break an antenna rule), and the
shift-mode crossing entry for the two reset ports matched nothing, since
sign-off does not search the shift mode. Commit 315485d removes both; a
``signoff run --only crossings`` on r19 with the corrected configuration
passed 9 of 9. Passed on r19: removal (func ss +0.239 ns), recovery, port
skew (0.406 ns at ss, limit 0.5), antenna (0 nets), DRC, LVS, routing,
static IR drop (0.213% VDD, 0.226% VSS), power (141.9 mW at tt on the
workload), bench (throughput 144.18 Msample/s), coverage, mutants,
equivalence and gate-level simulation.

Own checks (``build/signoff_summary.txt``)::

    PASS reset_x (exit 0): reset x check: PASS
    PASS clock_skew (exit 0): clock skew: PASS: the arrival spread of clk is within 0.7 ns at every corner
    PASS utilization (exit 0): utilization: PASS
    PASS scan_shift (exit 0): scan shift: PASS (2047 bits per chain)
    PASS engine_equiv (exit 0): PASS: vdec_engine equals vdec_engine_ref register by register
    PASS idct_equiv (exit 0): PASS: vdec_idct_pass equals vdec_idct_pass_ref at its ports, column and row pass
    PASS loop_reserve (exit 0): PASS loop reserve: worst loop slack 1.265 ns, at least the 0.900 ns reserve
    PASS idle_power (exit 0): idle power: PASS: idle 4.610 mW is 6.9% of the load's 66.729 mW, limit 15%

The core clock's spread is 0.699 ns at ss (6.550 to 7.249 ns, mean
6.952 ns, SRAM clock pins included) and 0.332 ns at ff: a pass with 1 ps
to spare. Cells: 119,747 final without taps (111,844 placed), 1.051 mm2;
utilization 48.1% with taps and macros.

What is left, and its cause
---------------------------

- Clock-pin slew at tt (7,379 pins over 150 ps, worst 231 ps). A leaf
  buffer drives all of its leaf's registers, up to 32, spread over the
  leaf (a ``clkbuf_16`` at 29 sinks and 133 fF gives 0.22 ns at ss). The
  fix is to part each leaf's registers into groups small enough for one
  buffer each within 150 ps at tt, each group with its own buffer below
  the same gate; it changes the tree and needs a run from the tree stage.
- Setup at ss (2 endpoints, -0.144 ns): clock-gating checks of the
  dequantizer's leaf gates, whose enables come from the reader's word
  registers. The flow's extraction after its ECO gave +0.062 ns, so
  sign-off's parasitics are slower on this path by about 0.2 ns.
- Hold (3 endpoints, at most 13 ps) and 169 slew pins (worst a wire
  buffer's input at 1.587 ns) with one capacitance pin: left for a
  scripted ECO on the routed database with sign-off's parasitics' margin.

Times: synthesis and floorplan 2 min, placement 7 min, the tree 5 min,
global route 7 min, detailed routing 2 h 27 min, the ECO stage and fill
19 min, finish to GDS 3 min (all on 14 threads); then the sign-off run and
own checks side by side in about 55 minutes.
