Clock tree and global route, first pass
=======================================

``make cts`` and ``make global-route`` on the placed design of run r03, with
the stages of commit 85890bd (``flow/scripts/post_cts.tcl``,
``pre_global_route.tcl``). This run failed. It is recorded because it
decides the next work on the clock structure and the floorplan.

Clock tree
----------

The tree took 30 s and repair with reports about 5 minutes on four threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - With delay stages ahead of the unit gates
   * - ``clk`` arrival at ss
     - 6.63 to 9.78 ns (spread 3.15)
     - 7.87 to 9.78 ns (spread 1.91)
   * - ``clk`` arrival at ff
     - 2.64 to 3.77 ns (spread 1.13)
     - 3.07 to 3.77 ns (spread 0.69)
   * - Worst setup at ss
     - -5.55 ns, TNS -467 ns over 120 endpoints
     - -6.50 ns, TNS -552 ns over 110 endpoints
   * - Worst hold at ss / ff
     - +0.116 / +0.012 ns
     - +0.038 / +0.025 ns
   * - Hold buffers
     - 1,378
     - 984

``reg_clk`` arrives between 1.63 and 1.84 ns at ss. The adaptation loops keep
2.55 ns of slack or more. ``report_clock_skew`` gives 6.66 ns on ``clk``,
which overstates the spread of the registers' arrivals given above.

Two causes stand behind the setup misses. First, the enable paths into the
unit clock gates: a gate's clock arrives about 3 ns after the clock enters,
while its registers see the clock 4.5 ns later through two levels of gating,
so the enable (``u_dequant/u_clock_gate/u_gate/GATE`` at -4.25 ns, the IDCT
gates at about -2.3 ns) has a cycle less that much. Repair cannot fix this
and looped on those paths until capped. It needs a shallower tree below the
unit gates or the gates closer to their registers. Second, ``scan_en`` and
``test_mode`` into the ``reg_clk`` registers in the flow's SDC (-5.5 to
-6.5 ns), whose input delay counts from the mean ``clk`` arrival. Sign-off's
modes hold those inputs by case analysis, so this concerns the flow SDC only.

The skew target of 0.7 ns is missed by a wide margin (1.91 ns spread at ss).

Global route
------------

Both global routes were stopped before they ended, after 30 extra passes per
round. Overflowing edges at the end of each round were 94, 83, 69 and 80.
The hot spots are the channel mouths: both ends of the channel above the
transpose macro (x 1800 to 1850 and 2200 to 2350 um, y 1300 to 1400 um), the
bottom of the centre channel (x 1600 to 1800, y 400 to 450) and the rows at
the macros' pin edges. A temporary blockage at the end of the transpose
channel only moved the hot spot. Soft blockages over the channel mouths at
placement, or a move of the transpose macro, are the fix to try next.

Not run: antenna repair, detailed route, GDS, extraction and every sign-off
check after placement.
