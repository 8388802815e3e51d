RTL freeze
==========

The RTL is frozen at commit 8119cea. From here on an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit message.

At that commit the RTL passed these checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench on RTL, every run
     - pass (``signoff run --only design,bench``)
   * - Coverage
     - lines 100% (1,048 of 1,048), branches 99.8% (562 of 563; the
       test-mode arm of the reset bypass is not reached)
   * - Mutants
     - 27 of 30 caught (at least 26), 19 of 20 in control (at least 14);
       the four survivors are explained in ``doc/verification.rst``
   * - Gate-level simulation
     - pass, 16 of 16: every run on the synthesized netlist and on the
       netlist of a database with the clock tree built (the final netlist
       of this outline was not yet routed), from three random starts and
       from all ones
   * - Engine equivalence proof
     - pass, 2,528 points

Outline
-------

Synthesis of the frozen RTL (``make synth``) gives 103,057 cells, nine of
them SRAM macros. The standard cells take 728,735 um2 and the macros
2,467,020 um2 (eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` of 683.10 x
416.54 um and one ``sky130_sram_1kbyte_1rw1r_32x256_8`` of 479.78 x
397.50 um).

Utilization counts standard cells, taps and macros, as the flow does. The
floorplan strips 0.020 mm2 of synthesis buffers, scan adds 0.095 mm2 and
the taps 0.082 mm2, so the cells come to 0.886 mm2. At 45% the core needs
(2.467 + 0.886) / 0.45 = 7.45 mm2, which is 3343 x 2229 um at 1.5:1. Whole
sites and rows, and a 10 um ring between core and die, fix the outline:

.. list-table::
   :header-rows: 1

   * - 
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 3350.18
     - 2233.12
     - 7,481,354
   * - Die
     - 3370.42
     - 2254.88
     - 7,599,893

``flow/config.mk`` (``DIE_AREA``, ``CORE_AREA``) holds this outline, and
the floorplan check in CI compares the placed design against it.
