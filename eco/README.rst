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
  bit.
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

Revision B is signed off with ``signoff/vdec_eco.toml`` from the root of a
patched copy. It reads the ECO's netlist, database and GDS where ``make eco``
writes them with ``ECO_DIR=build/eco``
(``build/eco/flow/results/sky130hd/vdec/eco``) and compares the database
with revision A's ``build/flow/results/sky130hd/vdec/base/6_final.odb``.
Both paths, and the macro views in ``build/flow/views``, are taken inside
the copy. Ports, pins, pin order, outline, clock tree and placement must be
unchanged, except for the cells and flops that the splice copies in, whose
names start with ``eco_`` under their module's path. At most 300 cells may
be added or moved. ``make function-b`` refreshes the copy in
``build/revision_b/vdec``, keeping its ``build`` folder, and runs revision
B's bench there. CI runs it too.
