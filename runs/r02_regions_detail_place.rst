Engine regions through detailed placement (failed)
==================================================

This placement kept the engine regions (fences around each engine's cells)
and the partial blockages at the macro pin edges through detailed placement,
on the RTL of commit d44d48c with the flow scripts before 5d7ed7b. Global
placement and repair finished, and detailed placement stopped with an error
after 10 minutes::

   make[2]: *** [/opt/orfs/flow/Makefile:471: do-3_5_place_dp] Error 1

The detailed placer treats a partial blockage as hard, and it could not fit
the buffers that repair had added among the members of the regions. Both are
now removed before detailed placement (``flow/scripts/pre_detail_place.tcl``),
which let run r03 finish. The price is that only the 5 um keep-out protects
the macro pin edges during clock tree synthesis, which is listed as open in
run r03. No timing or congestion figures were taken from this run.
