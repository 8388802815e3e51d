Run r13: the routed trial configuration, rebuilt and routed clean
===================================================================

``make finish FLOW_CORES=12`` at commit 7c71058 in the working checkout
(not a fresh clone), from an empty build folder: synthesis, floorplan, placement with scan, the tree,
global route, detailed route with antenna repair, and the GDS. It is the
configuration of trial r12 (``runs/r10_wide_channels.rst``) joined to main,
with three changes that run r09's sign-off called for:

- The scan-enable tree is split by location (median bisection, leaves of at
  most 32 flops, trunks of at most 8) instead of in chain order. r09 had a
  trunk's 16 leaves spread along 2.5 rows of the serpentine and edges of up
  to 7.8 ns at ss.
- Slew and capacitance are repaired again after the tree, with
  ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20%.
- The router runs until it is clean or 32 passes are done, and antennas are
  repaired on the routed wires (at most two rounds, each routed again).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss (ns)
     - Hold (ns)
     - Other
   * - Placement
     - -0.216 (one endpoint)
     - +0.050 (ff, ideal clocks)
     - loops 2.00 to 2.26 ns
   * - Tree (placement parasitics)
     - -0.161 (one endpoint)
     - +0.071 ss, +0.030 ff
     - 2,740 delay stages; registers and SRAM rising edges 11.00 to 11.50 ns
       at ss; loops 1.89 to 2.09 ns
   * - Global route
     - -0.941 (171 endpoints, -64.3 total)
     - -0.064 ss, -0.097 ff
     - no overflow after 11 extra passes; loops 0.81 to 1.05 ns
   * - Detailed route
     - -0.420 (14 endpoints), flow's extraction
     - -0.244 ss, -0.195 ff (166 endpoints)
     - 0 violations after 28 passes (1 h 51 min); loops 1.26 to 1.57 ns
   * - Sign-off
     - -0.611 (48 endpoints, -6.92 total)
     - -0.476 ss, -0.116 tt, -0.112 ff
     - see below

The scan shift simulation passes through all nine chains of the placed
netlist (2,003 bits each), and the floorplan, clock-gate and
``signoff run --early`` checks pass on the placed database.

Detailed routing
----------------

The router started lower than in r09 (81,333 violations after the first
pass against 112,463) and reached zero after 28 passes::

   pass    0      1      2      3      4     5     6     8    10   12  14  18  27
   r13  81,333 49,652 44,647 12,177 4,246 2,427 1,871  884  432  106  25   5   0
   r09 112,463 73,665 69,295 17,303   ...                          (stopped at 1,438 after pass 8)

Antenna repair on the routed wires then found 325 nets over the ratio and
inserted 561 diodes. The router took the design from 12,314 violations back
to zero, a second check found 50 nets, and a second round inserted 87
diodes and routed again.

Worst setup at global route
---------------------------

The worst paths at global route are the IDCT column and row products
(-0.94 ns). The data path is 12.4 ns at ss, and about 3 ns of it is the
selection by ``phase`` ahead of the Booth multipliers (case table of basis
weights and the operand multiplexer), so the fix is in the RTL: registers
on the multipliers' inputs, loaded from the next phase.

The clock
---------

The natural tree's latest branch, the IDCT row pass behind its unit gate
and a fine gate, has 17 stages from the port and arrives at 11.1 ns at ss.
Every other branch is padded to it, so the insertion delay is about 11 ns,
and a unit gate's clock arrives about 5.7 ns before its registers' clock.
That is what costs the unit gates' enable paths their setup margin.

Sign-off
--------

``make -j 3 signoff-run own-...`` with ``SIGNOFF_ARGS=--record`` on the
final database (6 threads, 81 minutes, 77 of them in drc), while
``signoff/pending`` still held run r09's rows. It ended::

   SIGNOFF FAIL vdec (not signed off): 23 passed; failed: routing, drc, lvs;
   open: antenna, slack, clocks, electrical; not applicable: frozen,
   rebuilt, levels, record

routing, drc and lvs fail only with "nothing fails under the pending row
... remove the row", so those three rows are gone from ``signoff/pending``
and the others carry r13's figures. No second whole run was made with the
new list. IR drop is 0.21% on VDD and 0.23% on VSS, and the workload's
power 130.7 mW (r09: 133.5). The checks that r09 missed stand so:

.. list-table::
   :header-rows: 1

   * - Check
     - r13
     - r09
   * - slack
     - setup func ss -0.611 ns (48 endpoints, worst from an engine's phase
       register into the dequantizer's unit clock gate); hold -0.476 ss,
       -0.116 tt, -0.112 ff; removal -0.138 func ss, -1.554 shift ss (the
       rst_n port into the reset synchronizer's first stage)
     - setup -5.297; hold -2.229 / -1.417 / -0.829; removal -0.543 / -0.843;
       pulse width -2.611
   * - clocks
     - clock-pin slew 372.9 ps at tt (256 pins); port skew 0.681 ns at 3 of
       226 port registers
     - 3,320 ps (373 pins); 0.525 ns
   * - electrical
     - slew 1,020 pins over at ss, worst 2.581 ns (a nor2_1 in an IDCT
       row-pass multiplier driving 20 pins); capacitance 1 pin (transpose
       macro ``dout1[22]``, 29.2 against 27.6 fF)
     - 11,112 pins, 7.80 ns; 259 pins
   * - antenna
     - 8 nets, all clock nets of the engines' FIFOs at delay stages
     - 317 nets
   * - routing
     - passes (fails only on its stale pending row)
     - 1,438 router violations
   * - lvs
     - passes (fails only on its stale pending row)
     - 77 shorts
   * - drc
     - passes (fails only on its stale pending row); sign-off notes that density was not checked
     - 336

The project's own checks: scan shift PASS (2,003 bits through each of the
nine chains), reset-x PASS, utilization PASS (46.22% placed, 47.78% final),
engine proof PASS, loop reserve PASS (1.263 ns, engine 3), clock skew FAIL
(1.244 ns at ss, 0.577 ns at ff, against 0.7 ns), and idle power FAIL:
OpenSTA's VCD reader stopped with ``stoll`` on the bench's value change
``r40`` of its real parameter ``REG_PERIOD_NS`` (``Error: power.tcl, 35
stoll``). A header-only dump read cleanly and the same dump cut one line
after that value change failed, which placed the fault. The script now drops
real values from the dumps. Run again whole on r13's final database with
that change (``make own-idle_power``, commit 9f55924), it passes: idle
4.679 mW is 8.5% of the load's 55.371 mW, against 15% (r09: 7.9%).

What remains and why
--------------------

- The slew misses sit on a multiplier net that repair after the tree did
  not buffer (a nor2_1 driving 20 pins in a 90 x 50 um box). The cause is
  not yet found.
- Removal from the rst_n port in shift mode needs delay on the port's path
  into the synchronizer, which hold repair does not add.
- The antennas left are on the FIFOs' clock nets at delay stages, after two
  rounds of repair.

ECO trial
---------

``flow/scripts/eco.tcl`` ran as the fill stage's hook on a copy of r13's
routed database (worktree of 9dad394, ``VDEC_ECO_BALANCE=0``, 6 threads).
On the flow's own extraction of the routed wires it found setup -0.420 ns
(14 endpoints) and hold -0.244 ns at ss, -0.195 ns at ff (166 endpoints).
repair_timing took setup to +0.002 ns in 20 s (8 cells resized, 3 buffers
removed, 1 inserted) and hold to 0 ns in 13 s (12 hold buffers). Legalization
with the unchanged cells locked moved only those cells; 280 nets were routed
again and the router reached zero violations in four passes. Antenna repair
found 11 nets and added 17 diodes, then 3 nets and 3 diodes, and 2 nets
were left. Extracted again after routing (flow's rules for both corners):

.. list-table::
   :header-rows: 1

   * - 
     - Before the ECO
     - After
   * - Setup at ss
     - -0.420 ns (14 endpoints)
     - -0.009 ns (2 endpoints)
   * - Hold at ss
     - -0.244 ns (6 endpoints)
     - +0.027 ns
   * - Hold at ff
     - -0.195 ns (166 endpoints)
     - -0.014 ns (8 endpoints)
   * - Adaptation loops at ss
     - 1.263 to 1.571 ns
     - 1.263 to 1.571 ns

Sign-off read the base 0.19 ns worse in setup than the flow's extraction
(-0.611 against -0.420 ns), so the ECO's result is not yet a sign-off
figure.

The first try with the clock balancing on placed 700 delay stages and then
stopped in repair_timing with ``EST-0104 inconsistent parasitics state``,
so the balancing is off by default. Before that, trials on a small routed
design found three traps, which the script avoids and names: repair inside
the global router's incremental mode (RSZ-0074), repair with no global route
in the session (a crash in the router's net callback), and extraction in the
routing session (DRT-1010, a non-orthogonal wire).

Not done here: no sign-off ran on the ECO's result. The stage is in
``flow/config.mk`` from the commit after this record, so the next
``make signoff`` runs it.

Loop reserve, measured again
----------------------------

``scripts/loop_reserve.tcl`` of commit 5623b85 also starts the loop's
paths at the ``phase`` and ``dc_count`` registers, where revision B's rule
sits. On this run's routed database and SPEF it reads::

    gen_engine\[0\].u_engine: loop slack 1.304 ns, from gen_engine[0].u_engine/phase[2]$_DFFE_PN0P_/Q ...
    gen_engine\[1\].u_engine: loop slack 0.822 ns, from gen_engine[1].u_engine/dc_count[0]$_DFFE_PN0P_/Q ...
    gen_engine\[2\].u_engine: loop slack 1.253 ns, from gen_engine[2].u_engine/phase[2]$_DFFE_PN0P_/Q ...
    gen_engine\[3\].u_engine: loop slack 1.263 ns, from gen_engine[3].u_engine/byte_select[8]$_DFFE_PN0P_/Q ...
    FAIL loop reserve: worst loop slack 0.822 ns, below the 0.900 ns reserve

So the 1.263 ns reserve given above held for the loop registers alone, and
this run did not keep the 0.9 ns reserve on the paths that revision B
lengthens.
