Revision B patch
================

``level_rule.patch`` takes the RTL and the bench to revision B, while
``rtl/`` itself stays at revision A. ``vdec_regs`` holds ``CONTROL`` bit 0
(``LEVEL_RULE``, reset 0, read back, cleared by a core reset) and drives it
on one wire to the four engines. Each engine samples the bit together with
the descriptor at the start of a component. While the sampled bit is 1, the
codebook select of the adaptation loop picks E8 (``kr`` 2, ``ke`` 4, ``s`` 0)
for a level whose previous magnitude is 8 or more, in place of C28 or C4C.
In the product the same change is made as an ECO on the routed database.

The patch is applied at the root of a copy of the repository with
``patch -p1 < eco/level_rule.patch``. On the bench side, the ``registers``
run expects ``LEVEL_RULE`` to read back and the ``core_reset`` run no longer
sets it. A ninth run, ``level_rule``, is added to ``design.json`` and
decodes slices coded by the model with ``level_rule`` set. It runs with the
rule on, then off, then on again with over-long E8 codewords in every
engine, and finally after a core reset that must clear the bit. Its case
files are part of the patch and are written again with
``python3 tests/gen_cases.py level_rule``. The patched copy passes
``signoff run signoff/vdec.toml --only design,bench``. We do not run
``scripts/engine_equiv.sh`` on the patched engine, because the reference
engine has no level rule and its port and register sets no longer match.
