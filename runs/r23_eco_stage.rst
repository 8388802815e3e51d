Run r23: the routed-database ECO stage with a clock trim and a mend, on run r22's routed database
===============================================================================================

Run r23 ran only the routed-database ECO stage (``5_3_fillcell``), on a
clone of commit 0206ff3 whose folder held run r22's outputs up to
``5_2_route.odb`` (copied, synthesis to detailed route unchanged). It
decided two things: the clock trim stays off by default (commit
b4f7210), and the detailed route of that stage gets a retry after
DRT-1231 (commit 0442c26). It reached no final database and no
sign-off verdict, and its folders were lost with the machine they were
on, so the figures below are those that the commit messages and this
record took down while it ran; none can be read again.

What the stage gained (commit 0206ff3)
--------------------------------------

- A clock trim ahead of the repairs (``flow/scripts/clock_trim.tcl``):
  the leaf drivers of late clusters one size up, and a delay cell,
  tuned in place through clkbuf_4 to clkdlybuf4s50_1, in front of the
  driver of each early cluster.
- A mend on the routed, extracted wires after the stage's route
  (``flow/scripts/eco_mend.tcl``): each setup endpoint under 0.05 ns at
  ss gets its gates one size up along its worst path, and each net over
  0.72 ns of slew a larger driver or a buffer halfway. If anything
  changed, the stage legalizes, routes and repairs antennas again.

On run r22's routed ECO database, in a scratch session, the mend took the
two clock-gating checks of the dequantizer's leaf gate ``_2107_`` from
-0.174 to +0.173 ns (``rebuffer33801`` and ``rebuffer33802``, the
buffers that the stage's repair had put on the path from engine 3's
``phase[0]``, one size up), and put a buffer halfway on
``fanout15_trunk1_3_net`` and on the net of ``scan_out[6]``, the two
nets behind the six slew pins of run r22's sign-off.

The clock trim and its route
----------------------------

On the stage's own extraction at ss the trim took the core clock's
spread from 0.961 to 0.776 ns with 44 delay cells and 7 resizes. The
detailed route that followed stopped with DRT-1231 at
``u_dequant/u_quant_matrix/words[272]``'s ``RESET_B``, a pin of an
unchanged register; it did so again after the tie cell was left free in
the locked legalization (commit 17e8534), and with the retry of commit
0442c26, which took that cell's nets' wires off and routed again, the
route went on but stalled at 434 violations from its eighth iteration
on. The run was stopped there. The trim's delay cells go in front of leaf
drivers in already crowded leaf clusters, and the cause of the lost
access point was not found.

The same stage without the trim (``VDEC_CLOCK_TRIM=0``, the behaviour
of commit b4f7210), run alone on the same ``5_2_route.odb`` at 6 threads
in a separate folder, followed run r22's route: its first detailed route
was at 4 violations when the machine was lost, before the mend ran.

What stays open
---------------

- The clock spread (0.903 ns at ss in run r22) remains over the 0.7 ns
  bar; the trim is kept in the code, off unless ``VDEC_CLOCK_TRIM=1``.
- The mend has run only in the scratch session on run r22's database;
  run r24 is the first whole run with it in the stage.
