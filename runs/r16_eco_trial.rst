Run r16: the revision B ECO on a copy of the base
=================================================

The revision B ECO (``make eco``, ``eco/README.rst``) was tried before the
routed base of this RTL existed. Its splice, repair and legalization ran on
a copy of the clock-tree database of the current RTL (``4_cts.odb`` of a
flow run of commit d8e1fe2, whose ``rtl/`` equals that of 4a1df23), with the
scripts of commit 91d7d91. That database has the same netlist names as the
coming routed base, so it tests how the splice points are found. It has no
wires, so the incremental route did not run on it. The routing part was
tried on run r13's routed database, whose older RTL lacks the splice wires.

Splice and placement
--------------------

Every splice point was found. Seven ``window`` bits had lost their names
(bits 11, 20 and 26 in engine 0, 5 and 31 in engine 1, 31 in engine 2, 5
in engine 3), as had ``offset[4]`` and ``offset[6]`` of each loop and, in
the register file, ``read_data[0]``, ``held_addr[*]``, ``held_we`` and
``held_wdata[0]``. Each of them was found through the cell pins that the
base netlist puts on it (26 in all). Offset bits 3 and 4 of each loop are
one net in the layout, and the base netlist's pins told their loads apart (``record_offset[3]`` moves to the corrected
bit, ``record_offset[4]`` stays).

The engine logic is 42 cells (the last gate on each loop net placed by
hand, proved equal to the patch's modules), the ``CONTROL`` register 6.
Four of them in each engine (two ``or2_1`` and two ``mux2_1``), the
``mux2_1`` and the trunk ``buf_2`` beside the register file, and four spine
``buf_4`` repeaters came from spares, 22 in all.

With the synthesized sizes the loops missed by up to 6.05 ns (engine 1,
from ``phase[2]`` through three new gates into the loop and three after
it). ABC maps without the inputs' arrival times and put two and three gates
behind the late loop outputs and phase decodes. The engine logic was
rewritten with one gate after each of them, and setup is now repaired in
two rounds around legalization, with every cell and net off the spliced
nets ``dont_touch``, and with margins of 0.3 and 0.15 ns, since routed
wires will differ from the estimates. With margins of 0.1 and 0 ns the
loops kept only 0.011 to 0.106 ns, for 213 added and moved cells. Slew
and capacitance are repaired on the spliced nets first: without that, the
``LEVEL_RULE`` trunk from the register file to the four spine repeaters
reached 2.24 ns against the SDC's 0.75 ns, and 54 pins of the new cells
were over the limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - After the ECO
   * - Loop slack, engine 0 / 1 / 2 / 3 (ns)
     - 1.160 / 0.780 / 0.899 / 0.683
     - 0.274 / 0.385 / 0.215 / 0.269
   * - Worst setup slack, whole design (ns)
     - 0.170
     - 0.215
   * - Cells added / moved / removed (of at most 300)
     - 
     - 191 / 70 / 0 (261)
   * - Cells resized in place
     - 
     - 40
   * - Spares used
     - 
     - 22
   * - Scan flops on chains
     - 
     - 15,431 of 15,431

The shift simulation of the ECO's netlist (``scripts/scan_shift_sim.sh``)
passed on all nine chains, 2,048 bits each, with the five new flops in them.
Among the 191 new cells and the 102 spares, no input is open and no net has
two drivers or none.

Slack is at ss_100C_1v60 with 5% OCV and the functional SDC, on placement
estimates (``eco/timing.tcl``), from the loop, ``phase``, ``dc_count`` and
``level_rule_held`` registers to the loop registers. The whole design's
worst slack rose from 0.170 to 0.215 ns, and we have not traced which
repair did that.

Repair may only touch base cells on the spliced nets, but it resized and
moved ``u_dequant/_2061_``, the gate of the dequantizer's clock enable,
which sits on a reset net and on none of the spliced ones. We have not
found how it reached that cell, so the restriction has a hole. Outside the
engines, repair also resized ``u_regs/_516_`` (the ``access`` gate, which
``CONTROL`` reads) and four of the spares in use, and moved a repair buffer
of the flow on a window net (``place14685``, named without the engine's
prefix). All other moved or resized cells lie in the engines. The splice,
repair and legalization took 180 s on 3 threads, and the largest
legalization move was 21.1 um. The
patched synthesis for ``files.synth`` has 105,828 cells (base 105,559).

Routing trial on run r13
------------------------

On r13's routed database (``6_final.odb`` of that run) the ECO stopped in
5.6 s, before changing anything, with ``gen_engine\[0\].u_engine/phase_dc:
no net of that name and none of its base pins found``. r13's RTL had no
splice wires, so that is the intended outcome. Its ``window[31]`` and
``read_data[0]`` were found through base pins.

To try the routed-database steps, a scratch copy of ``eco/splice.tcl``
without the engine part made only the ``CONTROL`` register on that
database: fillers out, global route, incremental mode, 5 cells added (2
spares used), 3 moved and 4 resized by repair, and 39 nets to route again.
Global route and the splice took about 5 minutes. The detailed router then
spent its time in pin access over the whole block, which it does however
small the change: after 91 minutes (2 h of processor time on 3 threads,
paused while the placed trials above ran) it had done 70,000 groups, and it
was stopped there. The same trial with the scripts of the final commit
(slew repair and two repair rounds) reached the detailed router in 3.5
minutes, with 9 cells added, 15 moved and 12 resized, and 87 nets to route
again, and was stopped in pin access too. Repair resized more of r13's
cells there, since r13 has less slack than the margins ask for.

The target's last steps were tried alone on a copy of r13's routed database
in place of an ECO result: ``do-6_report do-gds`` of the flow variant
``eco`` wrote ``6_final.odb``, DEF, netlist, SPEF and GDS in 7.5 minutes on
3 threads. ``eco/timing.tcl`` on that SPEF read loop slacks of 1.304,
0.822, 1.253 and 1.263 ns. The r13 record gives 1.26 to 1.57 ns for the
loop registers alone, so the paths from ``phase`` and ``dc_count``, which
``scripts/loop_reserve.tcl`` leaves out, are the worse ones there.

Real base after global route
----------------------------

The base run r15 (commit 4a1df23) had reached global route at the time of
this record. On a copy of its ``5_1_grt.odb``, whose synthesized netlist is
byte for byte that of the trial above, the same scripts found the same
splice points and gave these figures (same conditions as above):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - After the ECO
   * - Loop slack, engine 0 / 1 / 2 / 3 (ns)
     - 1.129 / 0.893 / 0.876 / 0.679
     - 0.192 / 0.299 / 0.343 / 0.247
   * - Worst setup slack, whole design (ns)
     - 0.127
     - 0.192
   * - Cells added / moved / removed (of at most 300)
     - 
     - 195 / 77 / 0 (272)
   * - Cells resized in place
     - 
     - 39
   * - Pins over the slew, capacitance or fanout limit at ss
     - 109
     - 109, none on the ECO's cells
   * - Hold at ff, paths into and out of the new flops (ns)
     - 
     - +0.263 or more

The same cells outside the engines changed as above. The base's global
route has no wires, so this too stopped after legalization.

Outside the engines, and the new cells' names
----------------------------------------------

The hole above came from the set of cells that repair may touch: every
cell on a spliced net was free, including base cells outside the engines
on ``LEVEL_RULE``'s trunk and on the register file's nets. Two changes
(``eco/splice.tcl``), tried on the same copy of r15's ``5_1_grt.odb`` on
one thread:

* After each repair round, a base cell outside the engines whose size
  repair changed gets its own size back before legalization, which then
  leaves it where it was. Marking those cells ``dont_touch`` instead
  stopped repair with ``RSZ-3006`` (no buffer can go in front of a
  ``dont_touch`` load, ``gen_engine[2].u_engine/u_codeword/_3793_`` on
  ``net653``), so the size is restored rather than frozen.
* Repair's buffers were named by the repair tool (``rebuffer24686``,
  ``wire24684``, ``load_slew24685`` and so on; 40 cells, most at the top
  level), which the ``[frozen]`` exception list did not cover. They are now
  renamed ``eco_repair_N`` under the module that holds them. The list also
  names the new flops, which keep the names that synthesis of the patched
  RTL gives them (``level_rule_held`` in each engine and
  ``u_regs/u_control/level_rule``), as ``signoff help closing`` says that
  ``clock_tree`` counts an added flop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the change
     - After it
   * - Cells added / moved / removed (of at most 300)
     - 195 / 77 / 0 (272)
     - 196 / 73 / 0 (269)
   * - Cells resized in place
     - 39
     - 36, all in the engines
   * - Base cells outside the engines moved or resized
     - 6 (as listed above)
     - 0 (``scripts/eco_cells.tcl``); 7 and 4 set back after the two rounds
   * - Loop slack, engine 0 / 1 / 2 / 3 (ns)
     - 0.192 / 0.299 / 0.343 / 0.247
     - 0.192 / 0.299 / 0.343 / 0.222
   * - New cells not named ``eco_*``
     - 40
     - 0 besides the five flops (read from both databases)

The splice, repair and legalization took 227 s on one thread.

Not run or unchecked
--------------------

* The incremental route, antenna repair, fill, extraction, GDS and the
  flow's final report on a routed base of this RTL. Run r15 had not written
  its routed database when this record was closed, and the r13 trial was
  stopped in pin access. So no DRC or antenna figure exists for the ECO,
  and the loop slack on extracted wires, which the sheet asks for, is not
  measured. A full detailed route of the block's pins must be allowed for
  (about 2 minutes per 10,000 cells on 8 cores).
* Hold at ff was measured once, on placement estimates, and only on paths
  into and out of the new flops. The flow's hold repair does not run in the
  ECO.
* signoff's ``equiv`` (the ECO's netlist against ``files.synth``), its
  ``gatesim`` and ``frozen`` checks, and the ``level_rule`` bench run on the
  ECO's netlist were not run.
* The ``CONTROL`` netlist is the synthesis of the patch's module and is not
  proved against it, unlike the engine logic.
