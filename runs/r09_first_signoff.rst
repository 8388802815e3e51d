First whole make signoff
========================

``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` on a clean clone of
commit 63836dc, started at 05:10 and through the flow at 07:36 (UTC, the
same day). The signoff run and the project's own checks then ran side by
side. The flow to GDS took 2 h 26 min on 12 threads, of which detailed
routing took 1 h 45 min.

Flow
----

Synthesis, floorplan, placement, the tree and global route repeat run r08
(same flow files for those stages); the global route differs slightly
(setup -4.386 ns here against -4.279).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss (ns)
     - Hold (ns)
     - ``clk`` spread at ss / ff (ns)
     - Notes
   * - Placement (ideal clocks)
     - -1.876, TNS -24.98
     - +0.052 (ff)
     - 
     - 110,767 cells and 65,893 taps, 46.2% utilization
   * - Tree and repair (placement parasitics)
     - +0.009
     - +0.032 (ff)
     - 0.341 / 0.195
     - 2,164 delay stages; SRAMs measured on their falling edge
   * - Global route (its parasitics)
     - -4.386, TNS -302 over 210 endpoints
     - -1.127 (ff), -1.517 (ss)
     - 1.625 / 1.391
     - 0 overflow; 2,631 antenna diodes in five rounds; loops 0.918 to 1.473 ns
   * - Detailed route, nine passes
     - 
     - 
     - 
     - 112,463, 72,763, 68,670, 16,334, 5,861, 2,924, 2,074, 1,747 and
       1,438 violations after passes 0 to 8 (17 to 5 minutes a pass)

The router stopped at its limit of nine passes with 1,438 violations:
833 met1 shorts, 327 met1 spacing, 148 met2 shorts, 115 met2 spacing, 7
met3 shorts, 6 met3 spacing and 2 mcon cut spacing. It laid 6.03 m of
wire, 2.60 m of it on met1. Antenna repair after routing is off, and the
router's own check then found 317 nets over the ratio. The final database
has 119,880 cells and 65,893 taps (1.0085 mm2 of cells, 47.6% utilization
with taps and macros) and 526,679 filler cells. The flow's final report
(its own activity defaults) gives a worst IR drop of 39 mV on VDD.

Picture: ``r09_route.png`` (cells and met3 to met5 wires).

Sign-off
--------

``signoff run signoff/vdec.toml --record`` on that database (signoff
1.6d), in both modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. It
took 53 minutes on 8 threads and ended::

   SIGNOFF FAIL vdec (not signed off): 23 passed; failed: routing, antenna,
   drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt,
   levels, record

(record is N/A on the run that writes ``runs/signoff.csv``.)

Each miss then got a row in ``signoff/pending`` with its figure, and
``signoff run signoff/vdec.toml`` ran whole again on the same database
with that list (51 minutes). It ended::

   SIGNOFF OPEN vdec (not signed off): 24 passed; open: routing, antenna,
   drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt,
   levels

so every miss is listed, and record passed against ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, size, structure, equiv, rtl, crossings, bench,
       coverage, mutants, gatesim, placement, grid, macros, power, ir,
       parasitics, corners, constrained, exceptions, sdc, goals, faults
       (23)
     - PASS
     - IR drop 0.24% on VDD and 0.25% on VSS at the workload's 133.5 mW
       (74.4 mW in the macros); mutants 90% and 95%; coverage 100% and
       99.8%
   * - antenna
     - FAIL
     - 317 nets over the ratio (worst ``clr_addr[33]`` on met3, 6,649
       against 400)
   * - electrical
     - FAIL
     - slew: 11,112 pins over at ss, worst 7.80 ns at the scan-enable
       leaves (limit 0.75); capacitance: 259 pins over at ss, worst 887 fF
       (limit 353)
   * - slack
     - FAIL
     - setup func ss -5.297 ns (162 endpoints, IDCT column products);
       hold -2.229 ns ss, -1.417 tt, -0.829 ff (scan shift into the IDCT
       row pass); removal -0.543 ns func ss, -0.843 shift ss (reset
       tree); pulse width -2.611 ns (13 clock pins of the IDCT row pass)
   * - clocks
     - FAIL
     - clock-pin slew 3.32 ns at tt (373 pins over 150 ps); port skew
       0.525 ns at one port register (limit 0.5)
   * - routing
     - FAIL
     - 8 of 12 items fail: 771 met1 and 141 met2 shorts, 316 met1, 105
       met2 and 2 met3 spacing, 2 mcon cut spacing, 372 shorted nets
       (sign-off counts 1,344 router violations, the router 1,438)
   * - lvs
     - FAIL
     - 77 shorts (the router's)
   * - drc
     - FAIL
     - 336 in the GDS: 246 m1.2, 76 m2.2, 9 m1.7, 2 ct.2, 2 m3.2, 1 m2.7
   * - rebuilt, frozen, levels
     - N/A
     - nothing listed, nothing frozen, no hardened block

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - Scan shift (``scripts/scan_shift_sim.sh``, final netlist)
     - PASS
     - 2,003 bits through each of the 9 chains
   * - Four-state reset (``scripts/reset_x_check.sh``)
     - PASS
     - no control output unknown after reset
   * - Core-domain skew (``scripts/clock_skew.tcl``, RCX parasitics)
     - FAIL
     - 2.850 ns at ss (7.406 to 10.256 ns; latest an SRAM clock pin of
       engine 3), 1.692 ns at ff, against 0.7
   * - Utilization (``scripts/utilization.tcl``)
     - PASS (information)
     - 46.2% placed, 47.6% final
   * - Idle power (``scripts/idle_power.sh``, RCX parasitics)
     - PASS
     - 4.618 mW idle, 7.9% of the 58.347 mW load (limit 15%)
   * - Engine proof (``scripts/engine_equiv.sh``)
     - PASS
     - register by register
   * - Loop reserve (``scripts/loop_reserve.tcl``, ss, 5% OCV, the flow's
       RCX SPEF)
     - PASS, after a fix
     - worst 1.177 ns (engine 3), against 0.9

The loop reserve check printed 1,176,716,033 ns in this run: it converted
the path's slack, which is already in ns, a second time. The fix (next
commit) reads the slack as it is and fails on any figure that cannot be a
loop's slack. Run again with the fix on this run's database and SPEF it
gives 1.977, 1.545, 1.902 and 1.177 ns for engines 0 to 3 and passes; with
a reserve of 1.5 ns it fails, as it should. The ECO trial (r06) moved loop
slack by -0.48 to +0.37 ns per engine, so 1.177 ns keeps the 0.9 ns reserve
with 0.42 ns to spare.

What the misses come from
-------------------------

- The clock on routed wires: leaf nets of the tree and the IDCT row-pass
  branches run round macros (``r10_wide_channels.rst``), which gives the
  clock-pin slew, the pulse-width misses, the 2.85 ns spread and the hold
  misses in the IDCT row pass.
- The scan-enable tree: the leaves that the scan insertion buffers see
  edges of up to 7.8 ns at ss on routed wires. Scan enable is static in
  both sign-off modes, so this is an electrical miss and not a timing one.
- Detailed routing stopped at nine passes, so the shorts and spacing
  violations remain (routing, lvs), and antennas were not repaired after
  routing (antenna).
- Setup in the IDCT column pass (-5.3 ns) was already -1.9 ns at
  placement, where the channel blockage split the column multipliers.
