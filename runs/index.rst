Runs
====

One row per run of the flow that decided something. Slack is the worst at
ss_100C_1v60 (setup) or ff_n40C_1v95 (hold), with OCV and uncertainty.
Before the clock tree, clocks are ideal. Records of each run follow the
table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01 trial synthesis, ENGINES 3
     - d44d48c (``rtl/vdec.sv`` default 3, scratch)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 90,050
     - 2,525,119 incl. 7 macros
   * - r01 trial synthesis, ENGINES 4
     - d44d48c
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 103,072
     - 3,195,988 incl. 9 macros
   * - r02 placement, engine regions kept to detailed placement
     - RTL of d44d48c, flow scripts before 5d7ed7b
     - detailed placement failed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r03 placement
     - 5d7ed7b, again on 3d77431
     - global and detailed placement, scan
     - +0.289
     - 0
     - +0.050
     - 3 (trial global route)
     - not routed
     - 108,358 + 65,893 taps
     - 887,000 cells, 46% utilization

   * - r04 clock tree and global route
     - 85890bd
     - clock tree; global route stopped
     - -6.50 (after tree)
     - -552
     - +0.025
     - 69 to 94 edges, not converged
     - not routed
     - 
     - 
   * - r05 clock tree trials on the r03 placement
     - 06615f4
     - clock tree
     - -0.090
     - -0.090
     - -0.029
     - 
     - not routed
     - 
     - 47% utilization
   * - r06 revision B patch placed on the base floorplan
     - a548bf5 with ``eco/level_rule.patch``
     - placement
     - +0.147
     - 
     - 
     - 
     - not routed
     - 103,124 synthesized
     - 
   * - r07 global route, mouths of the transpose channels blocked
     - 11c989d
     - global route stopped
     - +0.146 (after tree)
     - 0
     - +0.030
     - 97 after 25 passes, not converged
     - not routed
     - 
     - 
   * - r07 global route, transpose channels blocked whole
     - 3dadb24
     - global route stopped
     - +0.065 (after tree)
     - 0
     - +0.030
     - 63 after 25 passes, not converged
     - not routed
     - 
     - 
   * - r08 first route
     - 3609909, global route of eaed214
     - detailed route stopped after 4 passes
     - -4.279 (global route)
     - -274
     - -1.005
     - 0
     - 17,303 router violations after pass 3
     - 103,057 synthesized
     - 3,557,487 incl. macros, 48% utilization

Records
-------

* ``r01_trial_synthesis.rst``
* ``r02_regions_detail_place.rst``
* ``r03_placement.rst``
* ``r04_clock_tree.rst``
* ``r05_clock_balance.rst``
* ``r06_eco_trial.rst``
* ``r07_global_route.rst``
* ``r08_first_route.rst``
* ``rtl_freeze.rst``, the frozen RTL and the outline that it fixes
