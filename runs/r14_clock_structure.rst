Run r14: clock gating at two fixed depths
=========================================

Run r13 closed routing but left the clock as the cause of most open items.
Its tree followed the RTL's gating: a unit gate at each unit's clock entry
and fine gates behind it. The tree builder built every gated net on its
own, the IDCT row pass came to 17 stages and 11 ns at ss, and balancing
padded every other branch to it with 2,740 delay stages. Sign-off then read
a spread of 1.244 ns at ss, unit gates clocked 5.7 ns ahead of their
registers (the worst setup paths), clock-pin slew of 373 ps at tt and
removal misses from the reset tree. Run r14 rebuilds the clock with every
core sink exactly two gates below ``clk`` and judges it after the tree. It
stops before global routing results are read in full; nothing here is
routed or signed off.

What changed
------------

* RTL (commits c6d390b, 8ef7029): four branch gates on ``clk`` with
  registered enables (north and south engines, spine, always enabled), and
  an assertion in every bench run that no unit enable is high behind a
  closed branch gate. The assertion fails in all eight runs when the north
  enable loses the dispatcher's busy term.
* ``flow/scripts/clock_structure.tcl`` after global placement: each unit
  gate is pushed into its leaves (its enable ANDed into every fine gate
  behind it), leaves hold at most 32 sinks within 400 um, registers and
  macro pins directly on a branch get always-enabled leaf gates, leaf gates
  are sized by load, and each branch is split into a west and an east half.
  The script stops the flow unless every sink on ``clk`` is exactly two gates
  below it; with the always-enabled leaves left out it stops on 115 sinks.
* ``flow/scripts/clock_trunk.tcl`` before the tree: a port buffer, clkbuf_16
  repeaters 900 um apart along the spine to its middle and up or down the
  centre channel, one leg to each of the eight branch gates, and a clkbuf_16
  driver after each gate. The tree builder builds only below the drivers and
  the leaf gates (``-clk_nets``).
* Placement: the timing-driven placer's repair buffers join their engine's
  region, and the loop nets get a stronger weight. Run r15 later showed
  that the weight arguments change nothing (the placed database is the same
  without them), so they are no longer in the flow.

Trials
------

The first placement of the new netlist (stock root tree, count-only
leaves) showed two problems:

* The tree builder moved the branch gates to their loads and drove them
  through a root tree via the north-east corner: 3.4 ns at ss from the port
  to the gates, and the latest sink at 11.9 ns. The own trunk with
  repeaters 330 um apart still took 3.0 to 4.0 ns, 0.33 ns a stage, nearly
  all of it the buffers' own delay. At 900 um it takes 2.4 to 3.3 ns.
* Leaves split by count alone spanned the die on the always-enabled branch,
  and its sinks arrived up to 11.4 ns. With a 400 um bound and the driver
  held next to its gate (the tree builder had moved it 870 um away) the
  latest sink before balancing came to 8.1 to 8.3 ns, with the bulk at 6.25
  to 7.25 ns.
* Three adaptation loops missed by up to 1.93 ns at placement. About 1% of
  each loop's cells lay 0.5 to 1 mm from the loop: buffers of the placer's
  own repair, which the placer kept out of the engine regions and piled up
  at the core's east edge. Regions for the loops made the placer diverge
  (GPL-0307, region overflow stuck at 1.457). Moving those buffers into
  their engine's group at the median of their connections fixed it.

Results
-------

Both r14 columns use placement estimates. The first is the trial placement
(netlist of commit c6d390b, flow scripts of c7e2fe7), the second the same
flow on the RTL of commit d8e1fe2. The own skew script
(``scripts/clock_skew.tcl``) counts registers and SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - After the tree
     - r13
     - r14 trial
     - r14 at d8e1fe2
   * - Setup at ss
     - -0.161 ns
     - +0.179 ns
     - +0.170 ns
   * - Hold at ss / ff
     - +0.071 / +0.030 ns
     - +0.087 / +0.031 ns
     - +0.151 / +0.031 ns
   * - Core spread at ss / ff, own script
     - 0.536 / 0.291 ns (1.244 / 0.577 ns routed)
     - 0.357 / 0.210 ns
     - 0.372 / 0.197 ns
   * - Mean insertion delay at ss / ff
     - 11.12 / 4.36 ns
     - 8.14 / 3.14 ns
     - 8.29 / 3.21 ns
   * - Latest sink before balancing
     - 11.08 ns
     - 8.14 ns
     - 8.28 ns
   * - Delay stages added by balancing
     - 2,740
     - 3,377
     - 3,404
   * - Adaptation loop slack at ss
     - 1.89 to 2.09 ns
     - 0.33 to 1.53 ns
     - 0.69 to 1.16 ns
   * - Leaf gates
     - 378 (7 unit gates, 371 fine)
     - 1,677
     - 1,657

The spread meets 0.7 ns at both corners on placement estimates, and setup
and hold are met after the tree, where r13 missed setup. Run r13's spread
grew from 0.536 to 1.244 ns at ss between these estimates and the routed,
extracted layout, so only a routed run can tell whether r14 holds. Two things are
not yet where the plan puts them:

* Insertion delay is about 8.1 ns at ss, not 4.5 to 5. The trunk takes 2.4
  to 3.3 ns to the branch gates, and the always-enabled branch, which reaches
  the registers, the dispatcher and every coefficient buffer, is the latest
  by about 1 ns, so balancing pads the other branches and adds more delay
  stages than r13.
* The loops have less slack than in r13 at the same stage (0.69 to 1.16 ns
  against 1.89 to 2.09). Run r13 lost about 1 ns of loop slack from the tree
  to global routing, so the ECO reserve of 0.9 ns is at risk.

Checks on the tree
------------------

``r14_tree.png`` (from ``scripts/layout_picture.tcl``) shows the placement
after the tree on the RTL of d8e1fe2: the engines above and below the
macro rows, the register port's logic at the west edge, and the spine with
the dequantizer and the IDCT around the transpose macro.

* Gate-level simulation (``signoff run --only gatesim``): PASS, 16 of 16,
  every bench run on the synthesized netlist of commit d8e1fe2 and on the
  netlist of its database after the tree, so the pushed-down gates, the
  trunk, the constant ties and the pin buffers decode as the RTL does.
  That database's netlist had 503 names that were both an instance and a
  net; they were renamed in a copy for the run, and commit 6bd702b gives
  the nets their own names.
* Scan shift (``scripts/scan_shift_sim.sh``) on the same netlist: PASS,
  2,047 bits through each of the nine chains.
* Idle power (``scripts/idle_power.sh``) on the trial's tree with placement
  estimates: PASS, idle 5.250 mW is 6.9% of the load's 75.821 mW (r13:
  4.679 of 55.371 mW on its routed database). The load's power rose with
  the leaf gates, the tree builder's 5,300 buffers and the delay stages.
* Constraints and taps (``signoff run --early``) on the trial placement:
  PASS, and the flow's own checks (``make flow-checks``): PASS, 1,685 clock
  gates with their test enable on ``scan_en``.

Global route
------------

Global routing of the trial's tree has no overflow (met1 32.9%, met2 25.2%,
met3 22.4% used). On the router's wires the tree no longer holds its
balance:

.. code-block:: text

   Setup at slow (global_routing): worst -0.954 ns, total -25.885 ns over 90 endpoints
   Hold at slow (global_routing): worst -0.337 ns, total -2.823 ns over 20 endpoints
   Hold at fast (global_routing): worst -0.370 ns, total -8.964 ns over 120 endpoints
   7.31  network latency gen_engine[0].u_coef_buffer/u_buffer_b/u_macro/clk1
   9.36  network latency u_idct/u_row/g_lane[0].g_multiply[0].operand[3]$_DFF_P_/CLK
   Adaptation loop slack at slow: 0.434, -0.517, 0.453, -0.545 ns

Most sinks arrive between 7.75 and 8.75 ns at ss, the SRAM clock pins
about 0.9 ns earlier and one IDCT register at 9.36 ns. Run r13 showed the
same growth from the tree to sign-off.

A second balancing pass on the global router's estimates, followed by an
incremental global route, added 771 delay stages. It moved the problem
rather than closing it, so it is not in the flow:

.. list-table::
   :header-rows: 1

   * - Global route, ss
     - Balanced on placement estimates
     - Balanced again on global-route estimates
   * - Earliest and latest clock arrival (rise)
     - 7.31 / 9.36 ns (skew 2.05 ns)
     - 8.23 / 9.74 ns (skew 1.51 ns)
   * - Mean register arrival
     - 8.28 ns
     - 9.01 ns
   * - Setup
     - -0.954 ns, 90 endpoints, -25.9 ns in all
     - -0.913 ns, 124 endpoints, -34.1 ns in all
   * - Hold at ss / ff
     - -0.337 / -0.370 ns
     - -0.163 / -0.364 ns (265 endpoints at ff)

The new latest sinks were FIFO registers of engine 1 whose leaves moved in
the legalization after the new stages, so the arrivals on the global
router's wires follow small changes of placement and route.

Where the growth comes from was measured on the same database, with each
clock pin's arrival at ss on placement estimates and again on global-route
estimates (global route minus placement):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Change on the router's wires
   * - Trunk, port to the eight branch gates
     - +0.09 to +0.49 ns (spine east +0.49, north +0.27 and +0.23)
   * - Port to the leaf gates (trunk and branch trees)
     - median +0.13 ns, 5% to 95% from +0.01 to +0.48 ns
   * - Leaf gates' own delay
     - within -0.13 and +0.08 ns
   * - Port to the sinks
     - median +0.13 ns, 5% to 95% from -0.05 to +0.49 ns

So the growth lies in the long clock wires, the trunk legs and the
branches' trees, which the estimates take as met3 and the router spreads
over met3 to met5 with detours.

Two fixes at that cause were tried on the trial placement: the spine's
east trunk leg now runs clear of the transpose macro, which it crossed,
and the tree builder keeps its buffers off the macros
(``-obstruction_aware``). After the tree the latest sink before balancing
fell from 8.14 to 7.95 ns and the delay stages from 3,377 to 2,729; setup
was +0.157 ns and hold +0.183 / +0.030 ns. At global route:

.. code-block:: text

   Setup at slow (global_routing): worst -0.914 ns, total -23.122 ns over 62 endpoints
   Hold at slow (global_routing): worst -0.443 ns, total -3.092 ns over 21 endpoints
   Hold at fast (global_routing): worst -0.349 ns, total -12.891 ns over 174 endpoints
   6.89  network latency gen_engine[0].u_coef_buffer/u_buffer_b/u_macro/clk1
   8.85  network latency u_idct/u_row/g_lane[0].collect[3][2]$_DFFE_PP_/CLK

The spread is still set by the SRAM clock pins, which the global router's
wires show 0.6 to 1.0 ns early, and by the IDCT row pass, late. A likely
reason for the first is that the balancing after the tree saw an SRAM
pin's wire differently from the router; we have not confirmed it.
``post_global_route.tcl`` now pads each SRAM clock pin that is early on the
global router's estimates against the registers' mean (16 of 18 pins on
the trial). That brought the SRAM pins' rising arrivals to 7.64 to 8.43 ns
among registers at about 7.8 to 8.7 ns, but the skew at global route did
not fall (6.94 ns at a register of the register file to 9.10 ns in the
IDCT row pass, 2.16 ns), hold at ff went to -0.375 ns over 203 endpoints,
and setup stayed at -0.904 ns (64 endpoints, -22.9 ns in all). The
arrivals on the router's wires moved by a few tenths of a nanosecond
between these runs, which the next runs need to explain before more
balancing on estimates. The next steps are to hold those nets to
the layers that their estimates assume, and to balance on the routed,
extracted wires in the routed-database ECO stage, where the earlier
attempt stopped on EST-0104.

Not run on this tree: detailed routing, extraction, sign-off and the loop
reserve on routed wires.
