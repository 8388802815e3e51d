Wider side channels and the SRAMs' rising edge (trials)
=======================================================

Three trials to global route, on 3 threads, beside run r09, starting from
the synthesis and floorplan of run r08 (same RTL and die). Their flow
changes are on branch ``trial/wide-channels`` (commit bbb7fca holds the
r11 configuration, 90eff83 the r12 one) and are not in main: main's flow is the one that run
r09 routed and signed off.

Why the SRAM clock pins looked late
-----------------------------------

The own skew check (``scripts/clock_skew.tcl``) put the 18 SRAM clock
pins 0.8 to 0.9 ns later than the flow's stage report did on the same
database (r08). Both take the midpoint of the early and late arrival at
ss. A probe on the r08 tree database shows why: the stage report uses the
arrival procedure of the sign-off SDC library, which measures each sink
on its launching edge, and an SRAM launches its read data on the falling
edge of ``clk`` (its Liberty has ``falling_edge`` arcs to ``dout`` and
``setup_rising``/``hold_rising`` checks on its inputs). At ``gen_engine[3]``
buffer B's ``clk0`` the falling edge arrives 8.230 ns after its source
edge and the rising edge 9.108 ns; the delay stages and clock buffers are
slower on the rising edge. The own check measures the rising edge, so the
two agree on the pins and differ only in the edge.

So the balancing in run r08 and run r09 (``flow/scripts/clock_balance.tcl``
of main) aligned the SRAMs' falling edge with the registers' rising edge.
Their inputs are then sampled about 0.9 ns after the registers that drive
them, which costs hold on the address and data paths and gives the same
to setup; the read data (launched on the falling edge) gains nothing. On
the trial branch the balancing takes an SRAM's rising edge, and the stage
report prints both edges of the SRAM pins. After the tree in r11 the
rising edges lie at 8.050 to 8.326 ns and the falling ones at 7.273 to
7.559 ns (less half a period), against registers up to 8.304 ns.

Clock nets round the macros
---------------------------

A fresh global route of the r08 tree (3 threads, main's settings) shows
where the clock's spread on routed wires comes from. Clock nets may use
met3 to met5 only. Summed over the 4,968 clock nets, their guides on
met3 to met5 come to 1.34 m against 0.69 m of bounding boxes, and single
leaf nets run 3 to 5 mm against bounding boxes of 0.4 to 1.2 mm:

.. list-table::
   :header-rows: 1

   * - Net
     - Guides (um)
     - Bounding box (um)
   * - ``clknet_2_0_0_u_idct/u_row/_2745_``
     - 6,024
     - 765
   * - ``clknet_2_0_0_u_idct/u_row/_2746_``
     - 4,940
     - 811
   * - ``clknet_4_2__leaf_clk``
     - 5,216
     - 1,243
   * - ``clknet_2_2_0_u_dequant/gated_clk``
     - 5,962
     - 2,115

The IDCT row-pass net ``_2746_`` is driven from a buffer at (2308, 996) um,
just east of the transpose macro, while its seven registers sit at (1751 to
1807, 1214 to 1250) um, west of it: the tree builder put the branch buffer
on the far side of the macro. Its route climbs the centre channel, runs
along the top of the die to x = 3215 um, comes down the east edge and
back west at y = 1070 um. The 60 um side channel between engine 2's two
macros carried 77 met2 and 28 met4 guides across y = 700 um, about all
that its gcells hold, so the root leaf net ``clknet_4_2__leaf_clk`` went
round engine 2's macro A. After antenna repair the same net lay on met1
and met2 (2,570 and 1,461 um of guides in r08's database): the repair's
reroute did not keep the clock's layers, which raised its resistance
about five times. Allowing met2 for clocks changed none of the detours
(``clknet_4_2__leaf_clk`` 5,127 um of guides).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Changes from main (3609909 flow)
     - Placement WNS (ns)
     - After the tree
     - Global route
   * - r10
     - side channels 120 um, centre 190 um, SRAM rising edge balanced,
       met1 adjustment 0.45, outer mouths blocked only at the centre
       channels
     - -0.889; adaptation loops -0.701 (engine 1) and -0.793 (engine 3)
     - setup -0.024, hold +0.031; loop slack 0.142 ns (engine 1)
     - did not converge: after 30 passes and a second round with the
       row clock's non-default rule dropped, overflow stayed at the east
       engines' channel mouths and the east mouths of the transpose
       channels; stopped
   * - r11
     - as r10, outer mouths of the side channels blocked too, met1 0.3
     - -0.361; loops 2.09 to 2.25
     - setup +0.105, hold +0.030 (ff); loops 1.93 to 2.15
     - converged after 30 passes and 5 more; setup -6.356 ns, hold
       -0.890 (ss) and -0.720 (ff); clk spread 2.512 ns at ss with the
       SRAM falling edges counted; loops 0.878 to 1.102 ns

   * - r12
     - as r11 (same placement), and before the balancing each tree buffer
       moves to the median of its loads, leaves first, and off any macro;
       the tree's non-default rules come off before global route (commit
       90eff83)
     - -0.361 (r11's placement)
     - setup -0.103, hold +0.030 (ff); 1,944 of 2,595 tree buffers moved
       (280 mm in all), 2,412 delay stages, insertion 10.7 ns at ss (8.1
       in r11); loops 1.83 to 2.13
     - converged (the first try, with the rules kept, stopped with GRT-0183
       on an IDCT row-pass clock net); setup -1.209 ns (ss), hold -0.102
       (ss) and -0.117 (ff); loops 0.799 to 1.148 ns; worst clock detour
       1.4 mm against 6.2 mm in r08

In r10 the placer put the repair buffers of engine 1's adaptation loop 100
to 190 um down into the side channel, whose mouth opened on the loop, and
the loop lost 2.5 ns; blocking the side channels' outer mouths (r11) gave
it back. The wider channels did not cure the clock on routed wires: in
r11 the root leaf nets detour less (``clknet_4_2__leaf_clk`` no longer
among the worst), but the IDCT row-pass nets still run 3.6 to 5.1 mm
against bounding boxes of 0.7 to 1.0 mm, and the spread at global route
grew. The cause there is the branch buffers placed across the transpose
macro from their registers, which wider side channels do not touch.

Moving the tree buffers beside their loads (r12) is what cured the clock
on routed wires: summed over the clock nets, guides exceed bounding boxes
by 0.87 m instead of 0.89 m in r11 and 0.89 m in r08, but no net detours by
more than 1.4 mm, and the worst setup at global route rose from -6.356 ns
(r11) and -4.386 ns (r09) to -1.209 ns, with hold within 0.12 ns. The
worst setup paths are now the enables of the dequantizer's and the IDCT
row pass's unit clock gates (-1.21 and -0.91 ns; a gate's clock arrives
ahead of its registers') and the IDCT products (-0.85 ns). The price is
2.6 ns more insertion delay at ss, and the adaptation loops stand at 0.80
to 1.15 ns at global route, close to the 0.9 ns reserve (routed figures
came out above the global-route ones in r09). The "clk spread" lines of
the stage report count the SRAMs' falling edges and overstate the spread
in r11 and r12.

What follows for the next route: the r12 configuration, routed and
signed off whole before it replaces main's flow; more detailed-route
passes than nine; antenna repair after routing; a fix for the unit clock
gates' enables and for the scan-enable leaves' slew. The met1 adjustment
of 0.3 converged in r11 and r12, and 0.45 did not in r10, which also had
the open side-channel mouths.
