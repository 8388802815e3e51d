Verification
============

The block is verified at its ports by one self-checking testbench,
``tb/vdec_tb.sv`` (module ``vdec_tb``), written from the interface
specification. It drives compressed slices into ``s_axis``, takes the pixel
beats and compares every one of them, data and ``pix_last``, with the output
of the reference model ``model/vdec_model.py``. The register port is driven
with the four-phase handshake on its own clock, and every read is checked
against the value the specification gives.

The stimulus and the expected beats come from ``tests/gen_cases.py``, which
builds the slices with the stream writer ``model/vdec_encoder.py``, decodes
them with the reference model and writes the files under ``tests/cases``.
The files are committed, so the bench needs no Python to run. After a change
to the model or the writer they are written again with::

   python3 tests/gen_cases.py

The bench reaches nothing inside ``dut``, writes no files and uses no DPI, so
the same runs serve the RTL and the gate-level netlists.

Running the bench
-----------------

Verilator builds the bench with ``--binary --timing``, top ``vdec_tb``, from
the RTL files, the SRAM models in ``tb/models`` and ``tb/vdec_tb.sv``. Each
run is selected with ``+test=NAME`` and takes the core clock period from
``+period_ns`` (12.5 ns). The register clock is 40 ns and starts 7.3 ns after
the core clock, so its edges walk across the core period. A passing run ends
with the line ``BENCH PASS``, followed only by the simulator's own report.
Every failed check prints a line starting with ``BENCH FAIL``, and the run
stops after five of them.

The bench drives its inputs a quarter period after the rising edge and judges
both handshakes at three quarters. A netlist with a zero-delay clock tree
therefore sees the same stimulus as the RTL, with no race at the edge. Lanes
that are not in use carry noise: ``s_axis`` data while ``s_axis_tvalid`` is
low, and the register address, data and write flag while ``reg_req`` is low.
In the ``stalls``, ``sizes`` and ``damaged`` runs the fields that the block
must ignore carry random values too: ``s_axis_tkeep`` before the last beat,
``s_axis_tuser`` after the first beat and the byte lanes beyond the count on
the last beat. ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

Together the eight runs simulate about 365,000 core cycles and take about
32 s on the RTL with Verilator 5.046, within the 40 s that gate-level and
mutation runs allow for.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Run
     - Stimulus
     - Checked
   * - ``workload``
     - 30 slices of 8 macroblocks from ``make_workload``: 1.86 coded bits per
       sample, four detailed slices (3.0 bits) in every ten, 69.5% of the
       codewords in luma, ``pix_ready`` high
     - Every beat against the model, throughput at least 125.4 Msample/s,
       then a 5 us idle window with no beat, ``SLICES`` and ``STATUS``
   * - ``stalls``
     - 14 slices of random size and scan, quantizer indices 1 to 224,
       random matrices, gaps in ``s_axis_tvalid``, ``pix_ready`` low in
       bursts of 1 to 16 cycles
     - Every beat, no loss or repeat, pixel beats stable while stalled
   * - ``sizes``
     - 1, 2, 4 and 8 macroblocks in both scans, each at two of the
       quantizer indices 1, 128, 129 and 224, then indices 0, 255, 64 and
       200, and two slices with full-range DC steps and saturating
       coefficients
     - Every beat, ``SLICES``
   * - ``damaged``
     - Damaged packets sent one at a time into an empty block: 16 bytes
       short of the header sizes, Y size 0xF000 in a 900-byte packet,
       header size field 0, 3 and 5, a 31-byte header, empty Y, Cb, Cr and
       all three, packets of 6, 3 and 0 bytes, random data and special bit
       strings. Then 63 packets of over-long codewords (below), ten
       last-beat ``s_axis_tkeep`` patterns and normal slices, all back to
       back
     - Every slice gives its full beat count and matches the model, the
       latency bound below, the following slices match
   * - ``quant``
     - Non-default matrices loaded while ``BUSY`` is 0, four slices, then a
       write of one luma entry during a slice and later one chroma entry
     - Read-back of all 32 matrix words, every beat, the switch rule below
   * - ``registers``
     - ``STATUS`` read raised during the power-up reset, all registers,
       writes to read-only and unmapped addresses, accesses whose request
       fields change after the start (below), two slices with the last
       beat held
     - Reset values, ``ID``, ``CONTROL`` bit 0 reads 0, unmapped addresses
       read 0 and leave every register unchanged, only the first address
       and value of a changed access take effect, ``BUSY`` from the first
       beat to the last beat of every accepted slice, ``SLICES``
   * - ``core_reset``
     - Three ``rst_n`` pulses: inside a packet while beats leave, while idle
       and during the clear that follows. Then a sweep of twelve pulses at
       spread offsets while pixels leave or while a slice is decoded
       (below). Last, twelve matrix writes whose ``reg_req`` stays high
       after ``reg_ack``, each followed 0 to 5 register cycles later by a
       pulse of 2 to 20 core cycles, with ``reg_req`` lowered only after
       ``s_axis_tready`` has risen again
     - Reset behaviour and clear time, register reset values, a read raised
       during the reset, a read in the first register cycle after it,
       slices after each reset against the model, the first slice after
       every sweep pulse taken whole, and each held write's word at its
       reset value after the pulse
   * - ``reg_reset``
     - Nine slices streaming while ``reg_rst_n`` is asserted 1 to 12 core
       cycles after a matrix write is raised
     - Every beat, the written word holds the old or the new value, all
       other registers unchanged, a read in the first register cycle after
       the reset

The slices of ``reg_reset`` carry no coefficient at raster positions 56 to
63, and the writes go to the matrix words holding those entries (0x4E, 0x4F,
0x5E and 0x5F). The pixel stream is then the same whichever value the word
holds, so any change in it is an error.

Checks in every run
-------------------

The following hold throughout every run and are checked on every cycle.

* ``pix_valid`` never falls and ``pix_data`` and ``pix_last`` never change
  while a beat waits for ``pix_ready``.
* ``s_axis_tready``, ``pix_valid`` and ``reg_ack`` are never unknown after
  reset, nor ``pix_data`` and ``pix_last`` while ``pix_valid`` is high.
* ``s_axis_tready`` and ``pix_valid`` are low while ``rst_n`` is low.
* ``reg_ack`` is low while ``reg_rst_n`` is low, never rises while the core
  has been in reset for more than three register cycles, and never rises
  without a request.
* After the last expected beat, no further beat arrives for 200 cycles, and
  every input beat has been accepted.

Limits
------

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Quantity
     - Limit
     - Source
   * - ``s_axis_tready`` rise after ``rst_n`` rises
     - 512 to 520 cycles
     - Specification (clear time and bound)
   * - A damaged packet's ``tlast`` to the last beat of its slice, block
       empty before the packet, ``pix_ready`` high
     - 10,000 cycles
     - Bench
   * - Gap between pixel beats while the bench waits for them
     - 15,000 cycles
     - Bench watchdog
   * - Register access, from ``reg_req`` to ``reg_ack``
     - 400 register cycles
     - Bench watchdog
   * - Sustained throughput
     - 125.4 Msample/s
     - Sign-off goal

The latency bound follows from one codeword per cycle in each engine. An
8-macroblock Y component has at most 32 DC codewords and 2,048 run and level
pairs, and the slice then leaves in 2,048 beats. A damaged packet never
takes longer to decode than that, so 10,000 cycles leaves about 20% margin
even when the sign bit costs its own cycle.

Throughput and power windows
----------------------------

The workload run takes its figures from the beats of slices 10 to 29, two
whole periods of the detailed and flat pattern after the first period has
filled the decoder. ``FIGURE throughput_msps`` is twice the number of beats
in that window divided by the time from the cycle of its first beat to the
cycle of its last, in samples per microsecond. ``FIGURE load_start_ns`` and
``FIGURE load_end_ns`` give the times of those two beats, so the load power is
taken over the same steady stretch.

Once every beat has been taken the bench waits 80 cycles, prints ``FIGURE
idle_start_ns``, lets the clocks run for 5 us with no slice and no register
access, and prints ``FIGURE idle_end_ns``. The register reads that close the
run come after this window. Every run also prints ``FIGURE cycles`` with its
length in core cycles.

Over-long codewords
-------------------

Each of the 63 packets in the middle of the ``damaged`` run carries three
components that end at an invalid exp-Golomb codeword, followed by 40
random bits and 8 to 39 random bytes that the decoder must drop. The
codeword is placed as the first DC, a later DC, a run or a level, after
valid codewords that select each codebook that place can reach. Its leading-zero count runs from
the first one that makes ``L`` exceed 31 bits up to 16, and one random count
from 17 to 31 is added. A run and a level also get a window with no one bit
in 32. The generator checks with the model that every such component ends
at exactly that codeword.

The decoder hands out components to its four engines in rotation, counted
from the first component after a core reset, so each case is repeated in
four consecutive components and reaches every engine. The packets are
single macroblocks, or two where a chroma component needs a DC after the
second.

Core reset sweep
----------------

After the first three pulses, the ``core_reset`` run sends groups of three
slices. The first slice of a group is the first one after a reset and must
leave whole before the next pulse. The pulse then cuts the other two, and
the source restarts with the next group. Eight pulses come while pixels
leave, at beats 0 to 1900 of the second slice and 0 to 62 cycles after that
beat, so they fall at different points of a block pair. Four come while the
second slice is being decoded, 3 to 640 cycles after its first beat is
accepted, before any of its pixels leave. In four of the twelve the sink is
random and holds ``pix_ready`` low for the last four cycles before the
pulse. Three of those come while pixels leave, so a beat is waiting when
the reset comes. ``rst_n`` is held low for one to four cycles.

Register field capture
----------------------

The ``registers`` run raises accesses at least five register cycles after
the previous ``reg_ack`` fell and changes ``reg_we``, ``reg_addr`` and
``reg_wdata`` one cycle after the cycle in which the access starts, with
``reg_req`` still high. A write changes to a read of another matrix word and
to a write of another word with other data, a read of a matrix word changes
to a write of another word, and a read of ``ID`` changes to a read of a
matrix word. A further write and read change the fields again in every
cycle until ``reg_ack``. Every register is then read back, and only the
first address of each access may have taken its value. The round is
repeated five times, starting each access 5 to 9 register cycles after the
previous ``reg_ack`` fell. The register clock edge moves through five
positions of the core period, so the core takes the request at a different
point in each round. The matrices are loaded again before the slices.

Quantization matrix writes
--------------------------

A matrix write during a slice may take effect at any coefficient word, even
within one block pair, so the
``quant`` run accepts two results for the slice being decoded: the model's
output with the old matrix and with the new one. Only the DC entry changes,
so a pair read across the switch can still only give one of the two. The
bench checks that every pair of the slice equals one of them, and that no
pair equals only the old result once a pair has equalled only the new one.
Slices sent after ``reg_ack`` of the write must match the new matrix. The
run prints the pair at which the switch was seen.

Register port reset
-------------------

Each step of ``reg_reset`` raises a write, waits 1 to 12 core cycles, then
asserts ``reg_rst_n`` and lowers ``reg_req`` together for three register
cycles. The request is registered at the next register clock edge, up to
2.4 core cycles after it is raised, and then crosses a two-stage
synchronizer, so the sweep covers a reset before the request reaches the
core, one and two core cycles after, and later ones. After the
release a read of the same word is raised in the first register cycle, and
then every matrix word, ``ID`` and ``CONTROL`` are read back.

Branch clock gates
------------------

The branch enables are registered, so a unit's own gate can open in a cycle
in which its branch gate is closed, and that unit would lose a clock edge.
``rtl/vdec.sv`` asserts at every rising edge of ``clk``, outside reset and
shift, that no engine enable is high while its branch enable is low, and
that the dequantizer's and the IDCT's enables are not high while the spine
enable is low. Every bench run passes with the assertion on. With the
dispatcher's busy flag taken out of the north branch's enable, every one of
the eight runs fails on it (engine 0, in the first packet).

IDCT pass equivalence
---------------------

``scripts/idct_pass_equiv.sh`` (``make idct-equiv``) proves that
``vdec_idct_pass`` shows the same ports in every cycle as
``vdec_idct_pass_ref``, the pass as frozen, which selected the basis
entries and operands by ``phase`` in front of the multipliers. SymbiYosys
runs k-induction of depth 2 with Yices on a miter of the two, once for the
column pass (``ROW`` 0, 16-bit outputs) and once for the row pass (``ROW``
1, 10-bit outputs). Both passes start in reset with the registers they
share equal, while the new weight and operand registers and the products
start free. The induction also asserts every shared register, the products
whenever ``product_valid`` takes them, and the new input registers outside
reset.

The multiplier instances are cut out. Their products are free, except that
equal inputs give equal products in both passes, so the proof holds for
``vdec_idct_multiply`` and for any other function in its place. Loading the
weights from ``phase`` instead of the next phase makes the proof fail.

ECO cell count
--------------

Revision B is made on the routed base by ``make eco`` (``eco/eco.mk``), and
the result may add or move at most 300 cells. ``scripts/eco_cells.tcl``
compares the ECO's database with the base by instance name. A cell is added
when the base lacks its name, removed when the ECO lacks it, moved when its
place or orientation changed, and resized when only its master changed.
Filler cells are left out, because the ECO takes them out and fills the
rows again. Added, moved and removed cells together must stay within the
limit, and the resized ones are listed beside them. The script prints one
``PASS`` or ``FAIL`` line and exits with 1 on a failure or on a missing
database.

It was seen to fail on a bad input. With the placed base of commit d8e1fe2
(``3_place.odb``) as the base and the same run's clock-tree database
(``4_cts.odb``) as the ECO, it printed ``FAIL eco cells: 10206 added, 53220
moved, 0 removed (63426 of at most 300)``, and with a database path that
names no file it printed ``FAIL eco cells: VDEC_ECO_ODB is not set or names
no file``.

The ECO's engine logic is not the synthesis of the patch's modules as
they stand. ``eco/vdec_eco_engine.sv`` computes the same function with the
last gate on each loop net placed by hand, and ``eco/synth_eco.tcl`` proves
its mapped netlist equal to the patch's ``vdec_engine_level_book`` and
``vdec_engine_level_rule`` (joined in ``eco/vdec_eco_reference.sv``) with a
SAT miter over every input. The ECO stops if the proof fails. With the data
inputs of the ``offset[3]`` mux swapped, it printed ``SAT proof finished -
model found: FAIL!``.

The splice itself stops where it cannot find a splice point. On run r13's
routed database, whose RTL had no splice wires, it stopped before changing
anything with ``gen_engine\[0\].u_engine/phase_dc: no net of that name and
none of its base pins found``.

Revision B on its patched RTL
-----------------------------

``make function-b`` runs revision B's bench in CI on a copy with
``eco/level_rule.patch`` applied. The same copy was also run through
coverage, mutants and the engine proof (``signoff run
signoff/vdec_eco.toml --only coverage,mutants`` and
``scripts/engine_equiv.sh`` in the copy, RTL of commit d8e1fe2 with the
patch):

.. list-table::
   :header-rows: 1

   * - Check
     - Revision B
   * - Bench (``lock``, ``design``, ``bench``)
     - 13 of 13 runs, ``level_rule`` among them; throughput 144.18 Msample/s
   * - Coverage
     - 100% of lines, 99.8% of branches
   * - Mutants
     - 28 of 30 and 19 of 20 caught; the survivors are revision A's (south
       branch gate's enable stuck at 1, ``vdec_idct_output.sv`` line 33,
       ``vdec_idct_pass.sv`` line 94)
   * - Engine proof
     - PASS, 2,530 points

Gate-level simulation, the proof of the ECO netlist against the patched
RTL (sign-off's ``equiv``) and the ``level_rule`` run on the ECO netlist
need the routed ECO database, which has not been built.

Not covered
-----------

* The level rule of revision B, in the base bench. Every run decodes with
  ``LEVEL_RULE`` at 0, and the model is called with ``level_rule=False``.
  ``eco/level_rule.patch`` adds a ninth run, ``test=level_rule``, to the
  revision B copy. It switches the rule on and off and back, with over-long
  E8 codewords in every engine, and checks that a core reset clears the
  bit. The parameters of codebook E8 are a working assumption. Once the
  customer's encoder is qualified, its sample codewords become a directed
  case of their own, so that model, RTL and test no longer share one
  reading of the rule.
* The adaptation loop's reserve for the ECO, as the ECO script itself would
  use it. The patched RTL, synthesized and placed on the base floorplan,
  moved the loop slack by -0.48 to +0.37 ns an engine
  (``runs/r06_eco_trial.rst``), so the reserve stays at 0.9 ns, and
  ``scripts/loop_reserve.tcl`` checks it on the routed base.
* Scan shift and test mode. ``scripts/scan_shift_sim.sh`` shifts a pattern
  longer than every chain through the placed netlist instead, and
  ``scripts/reset_x_check.sh`` checks in a four-state simulator that no
  control output is unknown during or after reset.
* A matrix word that changes in the middle of a block pair. Only whole pairs
  can be told apart, because the order of reads within a pair is not part of
  the specification.
* ``SLICES`` wrapping at 2**32, and core and register clocks other than
  80 MHz and 25 MHz.
* Clock gate enables that stay open longer than needed, which change power
  and not the ports (see below).
* Unknown values: Verilator simulates two states, so the checks for unknown
  outputs only act in a four-state simulator.

Mutation survivors
------------------

Four mutants of the sign-off draw survive every run (``signoff run
--only mutants`` on the RTL with the branch gates). None of them changes
what the ports show in functional operation.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Place
     - Change
     - Reason no run fails
   * - ``vdec_idct_output.sv`` line 33
     - One bit of the constant in the ``busy`` compare inverted
     - ``busy`` only holds the IDCT clock gates open longer, so it changes
       power, not function
   * - ``vdec_clock_gate.sv`` line 9, ``u_branch_south``
     - The south branch gate's enable held at 1
     - The branch gate stays open, which changes only power. The bench's
       assertion that no unit enable is high behind a closed branch gate
       cannot fail when the gate never closes
   * - ``vdec_engine_codeword.sv`` line 174, engine 2
     - The length check of one prefix held at 1
     - The mutated net is the OR of all ten bits of the one-hot codebook
       select, for a prefix length that every codebook allows. It is
       always 1, so the mutant is equivalent, although its proof did not
       finish
   * - ``vdec_idct_pass.sv`` line 94
     - ``low_pending`` of the column pass without its reset
     - The flag is loaded from ``sum_valid``, which the reset clears. The
       synchronized core reset spans at least one column pass clock edge,
       and the reset holds that gate open, so the flag is cleared anyway.
       The reset sweep does not catch it either
