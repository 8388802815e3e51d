Revision B patch
================

``level_rule.patch`` takes the RTL and the bench to revision B, while
``rtl/`` itself stays at revision A. ``vdec_regs`` holds ``CONTROL`` bit 0
(``LEVEL_RULE``, reset 0, read back, cleared by a core reset) and drives it
on one wire to the four engines. Each engine samples the bit together with
the descriptor at the start of a component. While the sampled bit is 1, a
level whose previous magnitude is 8 or more takes codebook E8 (``kr`` 2,
``ke`` 4, ``s`` 0) in place of C28 or C4C. In the product the same change
is made as an ECO on the routed database.

The adaptation loop ``vdec_engine_codeword`` is not changed. The rule sits
in front of the loop and after it, in modules of its own, so that the ECO
can copy their cells between nets that revision A already has:

* ``vdec_engine_level_book`` takes the splice wires ``phase_dc``,
  ``dc_first`` and ``phase_level`` and bit 3 of ``dc_limited``, and drives
  the loop's ``dc``, ``first`` and ``dc_limited[3]`` inputs. A level under
  the rule enters the loop as a later DC codeword with a large previous
  value, and so takes the C70 row. E8 has C70's lengths and pointers from
  one leading zero on, and both end at 13 leading zeros.
* ``vdec_engine_level_rule`` takes the loop's ``pointer_next``,
  ``length[2:0]``, ``offset[3:2]`` and ``limited_next`` and corrects them
  where E8 differs from C70: the offset, the length and pointer without a
  leading zero, and the value up to one leading zero. It also reads
  ``window``, ``bit_pointer``, ``level_limited`` and the engine's sampled
  bit. Without a leading zero the C70 row ends at ``bit_pointer + 5`` and
  E8 at ``bit_pointer + 4``, so the E8 pointer is taken from the register
  and a select is the only gate behind the loop's pointer.
* ``vdec_regs_control`` holds the bit and ORs its read-back into bit 0 of
  the splice wire ``read_data``, in front of ``rdata_hold``.

The bit changes no clock enable, and an engine samples it only while its own
gate is open, so the branch gates and the ``unit_enable`` outputs are those
of revision A. With ``LEVEL_RULE`` at 0 every new gate passes the loop's
nets through unchanged.

The patch is applied at the root of a copy of the repository with
``patch -p1 < eco/level_rule.patch``. On the bench side, the ``registers``
run expects ``LEVEL_RULE`` to read back and the ``core_reset`` run no longer
sets it. A ninth run, ``level_rule``, is added to ``design.json`` and
decodes slices coded by the model with ``level_rule`` set. It runs with the
rule on, then off, then on again with over-long E8 codewords in every
engine, and finally after a core reset that must clear the bit. Its case
files are part of the patch and are written again with
``python3 tests/gen_cases.py level_rule``.

The reference engine ``rtl/ref/vdec_engine_ref.sv`` carries E8 too, as one
more codebook of its own select, and ``scripts/engine_equiv.sh`` reads the
new modules, so the engine proof runs on revision B. The patched copy passes
``signoff run signoff/vdec.toml --only lock,design,bench,coverage,mutants``
and ``scripts/engine_equiv.sh``.

Making the ECO
--------------

The ECO is run on a copy of the base's routed database by one target::

    make eco BASE_ODB=build/flow/results/sky130hd/vdec/base/6_final.odb ECO_DIR=build/eco ECO_CORES=3

It reads the base's synthesized netlist (``1_2_yosys.v``) and SDC from the
folder of ``BASE_ODB`` and writes everything under ``ECO_DIR``. The steps are
these:

#. The committed tree is copied to ``ECO_DIR/source`` and the patch applied
   there. The project's synthesis runs on that copy as the flow variant
   ``eco``, and its netlist is the one for the equivalence check
   (``files.synth``).
#. ``eco/synth_eco.tcl`` maps the new logic alone at ss. The engine's part
   is ``eco/vdec_eco_engine.sv`` (43 cells), which computes what the two
   engine modules compute with the last gate on each loop net placed by
   hand, and a SAT miter proves it equal to them
   (``eco/vdec_eco_reference.sv``). ``vdec_regs_control`` is mapped as the
   patch writes it (5 gates and a flop).
#. ``eco/plan.py`` flattens the base netlist and writes, for every net that
   the splice reads or cuts, the cell pins that the base netlist puts on it.
#. ``eco/splice.tcl`` finds every splice point before it changes anything:
   by its name where the name survives, otherwise through those cell pins,
   and where both are found they must be the same net. It stops with an
   error on a point that it cannot find, on loop outputs that share a net
   and whose loads the base netlist cannot tell apart, and on a descriptor
   clock gate that clocks other flops too.
#. The cells are copied between the loop's nets, and the loop's pins on
   ``phase_dc``, ``dc_first`` and ``dc_limited[3]`` and the engine's pins on
   the corrected loop outputs move to the new nets. ``level_rule_held`` is
   an ``sdfrtp_1`` on the clock leaf and reset of ``comp_desc[0]``, whose
   fine clock gate holds the descriptor's enable, so the bit needs no
   D-mux. The ``CONTROL`` flop sits on the leaf of ``qm_we``, which is
   always clocked, and each new flop goes in front of its neighbour in that
   neighbour's scan chain. ``LEVEL_RULE`` crosses the core through a spare
   buffer beside the register file and one spine spare for each engine.
   The new gates on ``phase_level`` hang on a ``buf_4`` of their own, since
   the base's decode of that phase is a ``nor3`` with one load, whose edge
   the five new loads slowed by 0.4 to 0.9 ns. Antenna diodes on a loop
   output stay on the base net.
#. Slew, capacitance and then setup are repaired at ss on placement
   estimates, in two rounds with margins of 0.3 and 0.15 ns, and the rows
   are legalized after each round with every unchanged cell locked. Every
   base cell is ``dont_touch`` except the spares that the ECO uses, and so
   is every net with a pin on a base cell, since a buffer there would
   reconnect that pin. Repair therefore sizes the new cells and buffers
   only nets between them, and no base cell changes size or place. A used
   spare that repair made wider gets its own size back. Repair's buffers
   are renamed ``eco_repair_N`` under the module that holds them (or at the
   top level).
#. On a routed base the fillers are taken out first and the global route
   made again for the router's incremental mode. Hard blockages then cover
   the free sites of the pin bands beside the macros' long edges, as in the
   flow from detailed placement on, so no new cell lands there
   (``scripts/pin_band_density.tcl``); they are removed again before the
   rows are filled, and ``eco_pin_bands.txt`` gives the bands' density.
   After legalization the nets whose pins changed or moved lose their wires
   and are routed again.
#. That first route is extracted as below, and the new cells on each
   loop's worst path are sized up on those wires (``eco/loop_sizing.tcl``).
   Of the new cells on the path, the one whose next drive strength gains
   most goes up a size, one step at a time, until the loop has 0.05 ns or
   no step gains. Resizing keeps the wires, so every step is timed on the
   extracted parasitics. A used spare keeps its width. The resized cells
   are legalized with every other cell locked, and their nets are routed
   again. Antennas are repaired after this second route (at most three
   rounds), so that no diode goes on a wire that is made again. The route is then
   extracted at the slow corner with the kit's maximum rules in a child
   session (``flow/scripts/extract.tcl``), as sign-off extracts it, and
   ``eco_splice.txt`` gives each engine's loop slack on those wires. The
   rows are filled, and the flow's own last steps (``do-6_report do-gds``)
   write ``6_final.odb``, DEF, netlist, SPEF and GDS in ``ECO_DIR/flow``.
#. The sizing on the route adds no buffer. A repair_timing round after the
   first route was tried and left out, because it stopped twice: inside the
   router's incremental mode it failed on the first route's global routes
   (RSZ-0074), and with the global route made anew the second detailed
   route found no access point on two of repair's new buffers (DRT-1231).
#. Each detailed route of the ECO runs again, up to three times, when it
   stops with DRT-1231 (a pin without an access point): the wires of every
   net of the cells that the log names are taken off and laid anew, or,
   where the log names none, those of the cells that abut new or moved
   ones (``flow/scripts/route_retry.tcl``, shared with the
   routed-database ECO stage). On run r22's base the splice's first
   route stopped at ``u_regs/in_flight[0]``'s ``RESET_B``, a pin of an
   unchanged register with no new cell beside it; the retry is untried
   on a base so far.
#. New cells whose path names a module instance that the base database
   lacks (``gen_engine[N].u_engine/u_level_rule``, ``u_regs/u_control``)
   move into a module instance made for that path, before each write of
   the database, and keep their names. The timer looks a SPEF name up
   through the module instances of its path, so without them the names of
   those cells and nets were not found (STA-1648, STA-1650) and their
   wires went unannotated in every check that reads the SPEF.
#. ``scripts/eco_cells.tcl`` counts the cells added, moved, resized and
   removed against the base, and ``eco/timing.tcl`` reports each loop's
   setup slack at ss with OCV, from the loop, ``phase``, ``dc_count`` and
   ``level_rule_held`` registers. It fails when the SPEF holds a name that
   the database lacks or a driver with loads has no parasitics, as
   ``scripts/loop_reserve.tcl`` does.

On a base that is only placed the target stops after legalization and the
checks, and fails, because there is nothing to route or stream.

Signing off revision B
----------------------

Revision B is signed off with ``signoff/vdec_eco.toml`` from the root of a
patched copy. It reads the ECO's netlist, database and GDS where ``make eco``
writes them with ``ECO_DIR=build/eco``
(``build/eco/flow/results/sky130hd/vdec/eco``) and compares the database
with revision A's ``build/flow/results/sky130hd/vdec/base/6_final.odb``.
Both paths, and the macro views in ``build/flow/views``, are taken inside
the copy. Ports, pins, pin order, outline, clock tree and placement must be
unchanged. Cells that the ECO adds, whose names start with ``eco_`` (under
their module's path or at the top level), change none of these, so only
its flops are listed as exceptions, for the clock tree: they keep the names
that synthesis of the patched RTL gives them (``level_rule_held`` in each
engine, ``u_regs/u_control/level_rule``). Repair leaves base cells alone,
so none moves (run r20 moved 14 that repair had resized, against the
placement check). At most 300 cells may be added or moved. ``make
function-b`` refreshes the copy in ``build/revision_b/vdec``, keeping its
``build`` folder, and runs revision B's bench there. CI runs it too.
