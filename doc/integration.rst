Integration
===========

vdec is delivered as a hard block of 3370.42 x 2254.88 um in sky130hd. It
holds about 120,000 standard cells and nine SRAM macros, runs its core on
``clk`` at 80 MHz and its register port on ``reg_clk`` at 25 MHz, and has
two timing modes, func and shift. Its ports and registers are defined in the
interface specification. This page gives what the parent design needs to
place, route, time and power the block.

Revision B adds the ``LEVEL_RULE`` bit and is made as an ECO on the routed
database of revision A. The two revisions share the outline, the pins, the
power grid and the clock tree's buffers, so everything below holds for both
unless a revision is named.

The figures come from run r13 (commit 7c71058,
``runs/r13_clean_route.rst``), the last run with a whole sign-off, and
where it has them from run r15 (commit 4a1df23, ``runs/r15_closure.rst``),
the first run of the current clock tree, which has not reached sign-off.
Run r20 (commit 8893950, ``runs/r20_closure.rst``, and revision B by ECO
on its database, ``runs/r20_revision_b.rst``) gives the insertion delay,
the IR drop and the power columns marked r20. Runs r21 and r22 (commit
3a3478e from the tree stage, ``runs/r22_closure.rst``) give the insertion
delay columns marked with their names, and their final databases give the
same pin and supply pin tables as r13. The other sections still give
r13's figures. A figure that no run has
measured yet is marked as such.

Outline and pins
----------------

The die is 3370.42 x 2254.88 um with its origin at the lower left corner,
and the core sits 10.12 um inside it on the west and east edges and
10.88 um on the north and south edges. Signal pins are on met2 on the north
and south edges (0.14 x 0.485 um) and on met3 on the west edge
(0.8 x 0.3 um). The east edge carries supply pins only. Within a group the
pins follow the bit order, lowest bit first, from south to north on the
west edge and from west to east on the others.

.. list-table:: Pin groups, run r13 (run r15's global-route database and the final databases of runs r21 and r22 give the same table)
   :header-rows: 1
   :widths: 10 40 10 20 20

   * - Edge
     - Ports, in order
     - Layer
     - Position (um)
     - Pitch (um)
   * - west
     - ``scan_in[0..8]``, ``scan_out[0..8]``
     - met3
     - y 872.10 to 895.22
     - 1.36
   * - west
     - ``clk``, ``reg_clk``, ``reg_rst_n``, ``rst_n``, ``scan_en``,
       ``test_mode``
     - met3
     - y 1119.62 to 1126.42
     - 1.36
   * - west
     - ``reg_ack``, ``reg_addr[0..7]``, ``reg_rdata[0..31]``, ``reg_req``,
       ``reg_wdata[0..31]``, ``reg_we``
     - met3
     - y 1213.46 to 1314.10
     - 1.36
   * - north
     - ``s_axis_tdata[0..63]``, ``s_axis_tkeep[0..7]``, ``s_axis_tlast``,
       ``s_axis_tready``, ``s_axis_tuser[0..2]``, ``s_axis_tvalid``
     - met2
     - x 1658.07 to 1728.91
     - 0.92
   * - south
     - ``pix_data[0..19]``, ``pix_last``, ``pix_ready``, ``pix_valid``
     - met2
     - x 1683.83 to 1704.07
     - 0.92

The full table (every port with its edge, layer, position and direction) is
written by ``scripts/pin_table.tcl`` from a final database, and its header
names that database::

   VDEC_ODB=build/flow/results/sky130hd/vdec/base/6_final.odb \
     VDEC_PIN_TABLE=build/handoff/pins.txt openroad -no_splash -exit scripts/pin_table.tcl

The pins are placed by ``flow/scripts/pins.tcl`` in fixed windows around
the middle of each edge, so their order does not change between runs. The
positions above are run r13's final ones, and run r15's global-route
database (``5_1_grt.odb``) gives the same table line for line.

Keep-outs and blockages
-----------------------

The block uses every routing layer from met1 to met5, so the LEF abstract
obstructs li1 and met1 to met5 over the whole outline, and the parent
routes nothing across the block. The parent reaches each signal pin from
outside the outline on the pin's own layer. No placement or routing
blockage is left in the final database, since the flow's blockages over the
macro channels shape placement only and are removed before detailed
placement and global routing.

Power
-----

The grid is met4 and met5, and the parent's grid meets ours only at the
ends of the met5 straps on the west and east edges. Each strap end is a pin
of ``VDD`` or ``VSS`` (USE POWER and GROUND in the abstract), so the parent
runs its met5 straps up to the edges at the same heights.

.. list-table:: Supply pins, run r13 (the same in runs r21 and r22)
   :header-rows: 1

   * - Net
     - Edges
     - Layer
     - Pins per edge
     - Centres (um)
     - Width (um)
   * - ``VDD``
     - west, east
     - met5
     - 82
     - y 38.08 to 2241.28, every 27.2
     - 3.2, and 4.8 over the spine
   * - ``VSS``
     - west, east
     - met5
     - 82
     - y 24.48 to 2227.68, every 27.2
     - 3.2, and 4.8 over the spine

The straps over the spine are wider because the heaviest load, the IDCT,
the dequantizer and the transpose macro, sits in the middle of the die, the
point farthest from both feeds. The SRAMs take their supply from the same
nets (``vccd1`` and ``vssd1`` inside the macros).

The static drop inside the block, with every strap end held at the nominal
supply and the sustained workload's power, is what the parent adds to the
drop of its own grid at our pins.

.. list-table:: Static IR drop inside the block (limit 2% per rail)
   :header-rows: 1

   * - Run
     - ``VDD``
     - ``VSS``
   * - r13
     - 0.21% (3.83 mV)
     - 0.23% (4.06 mV)
   * - A, r20
     - 0.226% (4.07 mV)
     - 0.239% (4.30 mV)
   * - r15
     - not measured
     - not measured

Power consumption
-----------------

Full load is the bench's sustained workload (a mixed 1080p30 frame at
144 Msample/s) at tt_025C_1v80 with the routed parasitics, as ``signoff
run`` reports it, and counts each SRAM at 4 mW. Idle is the clock running
with no slice in the block, from gate-level activity of the final netlist
(``scripts/idle_power.sh``, for run r13 at commit 9f55924). It covers the standard cells only, so it is
given beside the standard cells' share of the same load.

.. list-table:: Power at tt_025C_1v80
   :header-rows: 1

   * - Revision, run
     - Full load, whole block
     - Standard cells, full load
     - Standard cells, idle
   * - A, r13
     - 130.7 mW
     - 55.371 mW
     - 4.679 mW (8.5%)
   * - A, r15
     - not measured
     - not measured
     - not measured
   * - A, r20
     - 145.9 mW
     - 70.771 mW
     - 4.715 mW (6.7%)
   * - B, r20
     - 146 mW
     - not measured
     - not measured (the idle power check stopped on the ECO cells' unannotated nets)

Revision B's full load is sign-off's figure on run r20's ECO database
(``runs/r20_revision_b.rst``); its standard-cell figures wait for the ECO
to name its cells so that the extracted parasitics reach them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Relation
   * - ``clk``
     - 12.5 ns (80 MHz)
     - 0.375 ns, 0.05 ns
     - asynchronous to ``reg_clk``
   * - ``reg_clk``
     - 40 ns (25 MHz)
     - 1.2 ns, 0.05 ns
     - asynchronous to ``clk``

In shift mode both clocks run at 50 ns. The block has its own tree from
each clock port, and the parent balances its tree against the insertion
delay below.

.. list-table:: Insertion delay from the clock port to the registers
   :header-rows: 1

   * - Clock, corner
     - r13 (model, min to max)
     - r15 (global route, registers)
     - r20 (revision A's views, rising, with the derate)
     - r21 (the same)
     - r22 (the same)
   * - ``clk``, ss_100C_1v60
     - 10.04 to 11.46 ns
     - 7.08 to 9.11 ns
     - 6.34 to 7.94 ns
     - 6.94 to 9.00 ns
     - 6.85 to 8.59 ns
   * - ``clk``, tt_025C_1v80
     - 5.58 to 6.34 ns
     - not measured
     - 3.53 to 4.39 ns
     - 3.83 to 4.99 ns
     - 3.82 to 4.76 ns
   * - ``clk``, ff_n40C_1v95
     - 3.62 to 4.16 ns
     - 2.82 to 3.69 ns
     - 2.33 to 2.86 ns
     - 2.52 to 3.23 ns
     - 2.50 to 3.11 ns
   * - ``reg_clk``, ss_100C_1v60
     - 1.65 to 1.77 ns
     - 2.21 to 2.42 ns
     - 1.78 to 2.17 ns
     - 1.85 to 2.25 ns
     - 1.79 to 2.18 ns
   * - ``reg_clk``, tt_025C_1v80
     - 0.94 to 0.97 ns
     - not measured
     - 0.99 to 1.18 ns
     - 1.02 to 1.23 ns
     - 1.00 to 1.19 ns
   * - ``reg_clk``, ff_n40C_1v95
     - 0.63 to 0.65 ns
     - 0.84 to 0.91 ns
     - 0.65 to 0.78 ns
     - 0.67 to 0.83 ns
     - 0.65 to 0.79 ns

The figures are the rising edge's clock tree paths (``min_clock_tree_path``
and ``max_clock_tree_path``) in the timing models, which leave out the
SDC's 5% derate. With the derate, ``reports/clocks_CORNER.txt`` of the
views gives 9.540 to 12.038 ns for ``clk`` at ss in run r13. The core
clock's spread over its registers and SRAM clock pins was 1.244 ns at ss
and 0.577 ns at ff in that run (``scripts/clock_skew.tcl``). The tree of
the final RTL is built differently (two gate levels below an own trunk,
run r14), with a mean insertion delay of 8.29 ns at ss after the tree on
placement estimates, so the r13 figures do not stand for r15. The r15
column gives the registers' earliest and latest rising arrival on the
global router's estimates, from the flow's report of that stage
(``vdec_grt_summary.txt``), with the derate and before the tree is settled
on those estimates, as the flow now does. The r20 column is the rising
edge's clock latency, earliest and latest sink, in ``reports/clocks_CORNER.txt``
of revision A's views from run r20's final database (``make handoff``, one
corner a session, extracted wires, with the SDC's derate); revision B's
tree is revision A's with five more sinks. The core clock's spread on r20
with ``scripts/clock_skew.tcl`` is 0.825 ns at ss and 0.344 ns at ff. The
r21 column comes the same way from run r21's final database (``make
handoff`` in that run's clone, not committed); its latest sink at ss is an
SRAM clock pin of engine 0's coefficient buffer at 9.00 ns. The spread with
``scripts/clock_skew.tcl`` is 1.042 ns at ss on r21, where the ECO stage's
clock buffers on the always-enabled branch made those registers later; a
later commit takes them out. The r22 column comes the same way from run
r22's final database, whose tree stage halves the always-enabled branch's
long nets; its latest sink at ss is an SRAM clock pin of engine 2's
coefficient buffer at 8.59 ns, and ``scripts/clock_skew.tcl`` reads a
spread of 0.903 ns at ss and 0.348 ns at ff. Reading its views back found
every driver annotated, with a worst slack at tt of 3.230 ns for setup and
0.091 ns for hold.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own clock domain. The clocks must run for
the release to take effect.

1. Hold ``rst_n`` and ``reg_rst_n`` low, with ``scan_en`` and
   ``test_mode`` at 0, and start both clocks.
2. Release both resets, in either order.
3. After ``rst_n`` rises, the block clears its coefficient buffers
   (512 core cycles) and raises ``s_axis_tready`` within 520 core cycles.
   ``STATUS.CLEARING`` reads 1 meanwhile.
4. Register requests may be raised as soon as ``reg_rst_n`` is high. One
   raised while the core is still in reset completes once the core reset
   has been released.

A later core reset empties the decoder and returns ``CONTROL``, ``SLICES``
and both matrices to their reset values. A register port reset affects
only the bridge. Paths from ``rst_n`` and ``reg_rst_n`` are bounded to one
period of their clock (12.5 and 40 ns).

Port budgets
------------

Each budget is the part of a period that the parent may use outside the
block. It counts from the block's mean clock arrival at its registers,
taken as the clock pin of the register nearest that mean
(``-reference_pin`` in the SDCs), so the parent's own clock must reach its
registers at about the block's insertion delay. An input may change from
the minimum to the maximum after that edge, and an output is taken by the
parent that long before the next edge.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``s_axis_*``
     - ``clk``
     - 0, 5.0 ns
     - 0, 5.0 ns
   * - ``pix_*``
     - ``clk``
     - 0, 6.25 ns
     - 0, 6.25 ns
   * - ``reg_*``
     - ``reg_clk``
     - 0, 18.0 ns
     - 0, 18.0 ns
   * - ``scan_in[0..7]``, ``scan_out[0..7]``
     - ``clk``
     - 0, 5.0 ns
     - 0, 5.0 ns
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 0, 5.0 ns
     - 
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 0, 16.0 ns
     - 0, 16.0 ns

In shift mode every port has 40% of the 50 ns period (0 to 20 ns). Every
input is timed from a ``sky130_fd_sc_hd__buf_4`` and every output into
20 fF. Paths between the two clocks are bounded to 12.5 ns and pass the
register bridge's synchronizers.

Scan and test
-------------

Full scan uses mux-D flops in nine chains, balanced within each clock.

.. list-table:: Scan chains (flow log of global placement)
   :header-rows: 1

   * - Chain
     - In, out
     - Clock
     - Flops, run r15
     - Flops, run r13
   * - 0 to 6
     - ``scan_in[n]``, ``scan_out[n]``
     - ``clk``
     - 1,918 each
     - 1,875 each
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk``
     - 1,919
     - 1,875
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 81
     - 81

For shift, ``test_mode`` and ``scan_en`` are 1, both clocks run at 50 ns,
every clock gate is open, and each domain's reset comes straight from its
port. The tester holds both resets high for the whole shift, because a
pulse would clear the chains. In functional operation ``scan_en`` and
``test_mode`` are tied to 0. A shift
through every chain of run r13's final netlist (2,003 bits each,
``scripts/scan_shift_sim.sh``) showed no mismatch. The chain order is that
of the final netlist. No test patterns are part of the hand-off.

Revision B and the LEVEL_RULE bit
---------------------------------

``CONTROL`` (address 0x01) bit 0 is ``LEVEL_RULE``. In revision A it is
reserved, reads 0 and ignores writes. In revision B it is read/write with
reset value 0 and is cleared by a core reset. While it is 1, a level
codeword whose previous magnitude is 8 or more takes codebook E8 in place
of C28 or C4C. Each engine samples the bit at the start of a component, so
software changes it only while ``STATUS.BUSY`` is 0. With the bit at 0,
revision B decodes every stream exactly as revision A does.

E8 has Rice order 2, exp-Golomb order 4 and switch 0. These parameters are
the project's working assumption until the customer's encoder is qualified
(interface specification, section Revision B), and a different set would
mean a new ECO.

Views
-----

``make handoff`` writes the views of one revision's final database into
``build/handoff/REVISION``. Revision A is the default. Revision B is made
from the database that ``make eco`` writes::

   make handoff
   make handoff HANDOFF_REVISION=b HANDOFF_ODB=build/eco/flow/results/sky130hd/vdec/eco/6_final.odb

The GDS is taken from beside the database (``HANDOFF_GDS`` overrides it),
and ``HANDOFF_THREADS`` sets the threads of each openroad session.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``vdec.gds``
     - The flow's GDS, copied
   * - ``vdec.lef``
     - Abstract with every layer in use obstructed (``write_abstract_lef
       -bloat_occupied_layers``)
   * - ``vdec.v``
     - Final netlist without supply pins, fill, tap and decap cells
   * - ``vdec_pg.v``
     - Final netlist with supply pins, taps and decaps, without fill
   * - ``spef/vdec_CORNER.spef``
     - Parasitics at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, from the
       kit's max, nom and min extraction rules
   * - ``sdc/vdec_func.sdc``, ``sdc/vdec_shift.sdc``
     - Each mode's constraints with every figure written out
   * - ``lib/vdec_CORNER.lib``
     - Timing model of the functional mode at each corner
   * - ``reports/clocks_CORNER.txt``
     - Clock latency at the registers at each corner
   * - ``reports/views_read.txt``
     - ``vdec.v``, the typical SPEF and the functional SDC read together in
       OpenSTA, with the worst slack at tt

The flow's SDCs compute the port budgets' reference register when they are
read, with procedures that the integrator does not have. The written SDCs
come from a session that read them on the extracted database at ss, and
name that register directly. The make rule fails if a written SDC still
sources a file or calls one of those procedures, or if it names an object
that the database or its libraries lack when it is read back.

Each timing model is written in an openroad session with its corner alone,
because with several corners loaded every view gets the slow corner's
clock-to-output. Its SDC is the functional one without
``set_driving_cell``, because ``write_timing_model`` would count the clock
port's driver into every arc. The SRAMs have a typical view only, and the
SDC derates them by 10% at every corner. There is no model of shift mode.

The last step reads the netlist, the typical SPEF and the functional SDC in
OpenSTA as the integrator would, and fails if a driver with loads has no
parasitics or if any object is not found. On run r13's views it found every
driver annotated and gave the worst slack at tt as 3.137 ns for setup and
-0.116 ns for hold, the hold figure that sign-off reported for that corner.

A net that has an instance's name would make the netlists illegal Verilog,
and renaming it in the netlists alone would part them from the SPEF, so the
views stop on such a name.

From an empty folder the views of run r13's final database took 10 min
46 s with ``HANDOFF_THREADS=2``, most of it in the three timing models and
the three extractions.
