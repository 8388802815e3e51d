Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second reading of the plan
against the requirements added cases 14 to 16. Each row gives the failing
case, its severity, the fix taken, and the test or run that shows the fix.
Where the covering test is not written or not run yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With a 16 x 64 bit input FIFO per engine, the dispatcher waits on one
       engine for most of a luma component. A mixed frame (1.8 bits per
       sample on average, 40% of slices at 3.0 in runs of four) modelled at
       124 Msample/s.
     - serious
     - 32 x 64 bit FIFO per engine. The sustained workload is such a mixed
       frame.
     - Bench run ``test=workload``, ``FIGURE throughput_msps`` at least
       125.4, and ``model/throughput.py``.
   * - 2
     - Three engines with three components a slice send every luma
       component to engine 0, which then waits for its own 1,024-cycle
       drain (101 to 119 Msample/s for luma-heavy content).
     - serious
     - ``ENGINES`` is 3 only if the luma-heavy workload still reaches 125.4.
     - Workload throughput and cell count at 3 and 4 engines, recorded in
       ``runs/``.
   * - 3
     - A buffer read repeated after a stall returns a word that the clear
       has zeroed in the meantime.
     - serious
     - Reads are issued only with credit for every stage behind the capture
       register and are never repeated. A word is cleared only after the
       stage behind its capture register has taken it.
     - Bench run ``test=stalls`` (``pix_ready`` low in random bursts of 1
       to 16 cycles) against the model.
   * - 4
     - The throughput need was computed for 1,080 lines. The codec codes
       1,088, so 1080p30 needs 125.3 Msample/s.
     - minor
     - Goal ``bench_throughput_msps`` at least 125.4.
     - Bench run ``test=workload``.
   * - 5
     - A header whose sizes exceed the packet stalls the rotation for good,
       and a Y size of 0xF000 swallows later slices.
     - serious
     - Every slice ends at ``s_axis_tlast``. Short components end there,
       empty ones are still decoded, extra bytes go to Cr, and the reader
       always drains the full block count.
     - Bench run ``test=damaged`` (16 bytes short, Y size 0xF000 in a
       900-byte packet, header size below 6) and ``test=core_reset``
       (``rst_n`` in mid-packet).
   * - 6
     - Scan shift passes through the reset synchronizers, so a 0 shifted
       into the last stage resets the whole domain during shift.
     - serious
     - In test mode each domain's reset comes straight from its port.
     - ``scripts/scan_shift_sim.sh`` on the placed netlist of run r03, with
       the resets held inactive: 2,003 bits through each of the nine chains,
       no mismatch.
   * - 7
     - Fine clock gates from synthesis have no working test enable, so a
       FIFO word's flops cannot shift.
     - serious
     - Every gate is ``sdlclkp``. Synthesis ties the test enable low and the
       scan step connects it to ``scan_en``.
     - ``scripts/check_clock_gates.tcl`` on the placed netlist (326 gates,
       all on ``scan_en``), and ``scripts/scan_shift_sim.sh``, whose chains
       run through the FIFO words.
   * - 8
     - The ECO adds about 0.8 ns to the adaptation loop, more than a reserve
       measured at placement would show.
     - serious
     - The loop keeps at least 0.9 ns of reserve at ss with OCV. The
       reserve is measured on the routed, extracted base.
     - Loop slack of the base and of the patched RTL placed on the same
       floorplan (run r06: changes of -0.48 to +0.37 ns an engine), and at
       global route of the base (run r08: 0.918 ns at the worst engine).
       ``scripts/loop_reserve.tcl`` on the routed, extracted base of run
       r09 at ss with 5% OCV: 1.177 ns at the worst engine (engine 3), and
       1.263 ns on run r13's base. On run r31's base (the current RTL)
       1.451 ns (PASS). On revision B's final database made on it, the
       level rule's select has taken the reserve: ``loop_reserve`` reads
       0.099 ns (FAIL) and sign-off's setup -0.136 ns in engine 1's loop
       (open, case 15).
   * - 9
     - The ECO needs a flop on an ungated leaf and repeaters on a 6 mm net,
       both in frozen regions, and the four engine copies already use about
       250 of the 300 cells.
     - serious
     - Spare flops and gates beside ``vdec_regs``, in a core chain, and
       spare buffers about every 500 um along the spine and centre
       channels.
     - Spare placement in the floorplan stage, and ``make eco`` on run
       r20's routed database (``runs/r20_revision_b.rst``): the CONTROL flop
       on the ungated leaf of ``u_regs/ack_level``, LEVEL_RULE through one
       spine spare per engine (1,786 to 2,746 um), 239 cells added or moved
       against 300 (``scripts/eco_cells.tcl`` PASS; sign-off's goal counts
       211), and revision B's gate-level simulation in its sign-off run
       (18 of 18, PASS). On run r31's final database (the current RTL,
       ``runs/r31_clock_gates.rst``) the splice put the flop on the leaf of
       ``u_regs/qm_we``, with ``LEVEL_RULE`` through a repeater or a spine
       spare per engine (813 to 1,728 um); 288 cells added against 300
       (``eco_cells`` PASS) and gate-level simulation 18 of 18 (PASS). The
       flop's net there breaks the slew and capacitance limits (open,
       ``signoff/pending``).
   * - 10
     - The heaviest load sits at the spine centre, farthest from the west
       and east feeds. With met5 straps every 200 um the drop there is 2.2%
       to 3.9%.
     - serious
     - met5 sized from a power map, denser over the spine, checked at
       floorplan with sources at the strap ends only.
     - ``analyze_power_grid`` at floorplan and placement (run r03: 0.69%
       at worst; run r08: 0.73% on VDD, 0.74% on VSS) and the sign-off ir
       check on the routed layout at the workload's power (run r09: 0.24%
       on VDD, 0.25% on VSS, with 133.5 mW of which 74.4 mW in the macros;
       run r13: 0.21% on VDD, 0.23% on VSS, with 130.7 mW; run r31:
       0.221% on VDD and 0.234% on VSS with 148.0 mW, and the same on
       revision B's final database with 148.1 mW).
   * - 11
     - Seven of nine read-address pins of each macro face away from the
       spine, and a transpose macro at the centre blocks both centre
       channels.
     - minor
     - A read-address register copy at each macro's side channel, and the
       transpose placed off the centre line.
     - Global route with the tree (runs r07 and r08). The overflow sat in
       the channels beside the transpose macro and at the centre channels'
       outer mouths, never at the buffer macros' read-address edges. With
       those channels blocked to placement and met2 at 0.2, global route
       converges with no overflow (run r08). With 120 um side channels and
       their outer mouths blocked it converges too, and the detailed router
       finishes with no violation (run r13).
   * - 12
     - Matrix writes can be lost behind the dequantizer's clock gate, or
       mix within a slice.
     - minor
     - The unit gate's enable covers matrix writes. A write applies from
       the next word read, and ``STATUS.BUSY`` tells software when a change
       is clean.
     - Bench run ``test=quant`` (load while idle, write during a slice).
   * - 13
     - A register-port reset in mid-crossing could make the core write 0 to
       address 0 if the bridge's held fields were reset.
     - minor
     - The held fields have no reset and change only while request and
       acknowledge are both low.
     - Bench run ``test=reg_reset`` (``reg_rst_n`` swept over the cycles
       after a request reaches the core, every register read back).
   * - 14
     - Nothing told the decoder a slice's macroblock count. A 720-wide
       picture has slices of 8, 4 and 1 macroblocks, and assuming 32 luma
       blocks puts coefficients in the wrong blocks and doubles the output.
       A register would also reach slices already inside the engines.
     - serious
     - ``s_axis_tuser[1:0]`` carries log2 of the macroblock count and
       ``s_axis_tuser[2]`` the scan order, sampled with each packet's first
       beat and carried with every component to the engine and the reader.
     - Bench run ``test=sizes`` (1, 2, 4 and 8 macroblocks, both scans,
       mixed in one stream).
   * - 15
     - A loop reserve taken from a fresh synthesis of the patched RTL can be
       too small, since the real ECO adds its gates in series on a frozen
       netlist.
     - serious
     - The reserve stays at least 0.9 ns until the actual incremental ECO
       script has been run on a routed trial base under the 300-cell limit
       and its extracted loop delay is known.
     - ``make eco`` on run r20's routed database and revision B's
       sign-off (``runs/r20_revision_b.rst``). The base's reserve was
       0.822 ns in engine 0 (``scripts/loop_reserve.tcl``, below 0.9, open);
       after the ECO sign-off reads setup -1.192 ns at ss in that loop, so
       the rule's gates and wires cost it about 2 ns and the 0.9 ns reserve
       would not have covered them (open). ``eco/timing.tcl`` read
       -0.132 ns there because the ECO cells' wires were missing from its
       parasitics; it now fails on any unannotated wire. With every base
       cell left alone by the ECO's repair, the same ECO on r20's base
       reads -0.374 to -1.248 ns in the four loops on the flow's SPEF, so
       the rule costs the loops about 1.8 to 2.3 ns. Run r21's base keeps
       1.248 ns (PASS against 0.9), still short of that cost (open). The
       ECO routed on run r21's base (``runs/r22_closure.rst``): loops of
       1.248, 1.558, 1.446 and 1.644 ns before it and -0.446, -0.045,
       -0.707 and -0.370 ns after it on the extracted route, a cost of 1.6
       to 2.2 ns, mostly in the rule's gates (the E8 pointer rebuilt from
       the loop's late pointer bits, and the compare and codebook select
       behind the phase decode). A cone that takes the E8 pointer from the
       bit pointer register (branch ``eco-pointer-select``) reads -0.095 to
       -0.438 ns on the same base. That cone is on main (commit 7465f21),
       with the new cells on each loop's worst path sized up on the
       extracted first route: -0.217, +0.218, +0.008 and -0.024 ns on that
       route's extraction on run r21's base, not a finished ECO. On run
       r24's routed database the ECO's first route stopped with DRT-1231
       at a dequantizer register far from its cells
       (``runs/r24_closure.rst``); the route probe of commit a306054 gets
       past that stop, and run r25's base holds the loops at 0.959 to
       1.465 ns (``runs/r25_eco_stage.rst``). Run r27's base (commit
       25a35a7) holds them at 1.467 ns (PASS), and so do the bases of
       runs r28 and r29, whose ECO stage ran again on its routed database.
       The ECO on run r31's final database, of the current RTL, read
       -0.271 to -0.390 ns on its first route and -0.112 to +0.103 ns after
       sizing on it; on its final database ``eco/timing.tcl`` reads 0.212,
       0.099, 0.305 and 0.305 ns on the flow's extraction, and sign-off
       -0.136 ns at 4 endpoints of engine 1's loop on its own
       (``runs/r31_clock_gates.rst``, open).
   * - 16
     - The new exp-Golomb parameter set of the ECO had no values, so model,
       RTL and tests could share a wrong guess.
     - serious
     - The interface specification states a working assumption (codebook E8,
       Rice order 2, exp-Golomb order 4, switch 0). It stays an open item
       until the customer's parameters and sample codewords arrive, and
       those codewords then become an independent test.
     - A bench run decoding the customer's sample codewords, to be written
       when they arrive. Until then nothing covers the parameters
       themselves, only the bench's ``level_rule`` run of revision B on the
       assumed E8.

The reviewers did not reach clock-tree skew with the unit gates, the
``pix_ready`` stall path through the transpose macro, scan stitching detail
or the adaptation loop's own timing. Those are covered by the runs listed in
``runs/``.

Revised clocking
----------------

Run r13 showed that a unit gate at each unit's clock entry caused most of
the open timing items. The IDCT row pass, behind its unit gate and a fine
gate, reached 17 stages and 11 ns at ss, every other branch was padded to it
with 2,740 delay stages, the routed spread came to 1.24 ns, and the unit
gates' clocks ran 5.7 ns ahead of their registers. The plan now gates at two
fixed depths (``doc/plan.rst``, Clocks). That revision was read by a
reviewer who had no part in it, with the kit's Liberty tables for delay and
power, and gave cases 17 to 21.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - Leaf gates of unequal load spread the arrivals. An sdlclkp_4 takes
       0.59 ns at ss for 16 registers and 1.12 ns for 64, so load alone
       spends 0.53 ns of the 0.7 ns skew target. Ungated sinks (SRAM clock
       pins, synchronizers) arrive a whole gate early, and copies of the
       unit gate would put two gates on some paths and one on others.
     - serious
     - Every core sink passes exactly one branch gate and one leaf gate.
       Leaves hold at most 32 sinks, split by location, and their gates are
       sized by load. Ungated registers and the coefficient buffers' clock
       pins get always-enabled leaf gates. The unit enable goes into each
       fine gate's enable.
     - ``flow/scripts/clock_structure.tcl`` stops the flow unless every
       sink on ``clk`` is exactly two gates below it (it fails on 115 sinks
       when the always-enabled leaves are left out). The skew script on the
       tree of run r14 with placement estimates: 0.372 ns at ss, 0.197 ns at
       ff. On global-route estimates the spread grew to about 1.1 ns at ss.
       Since run r19 each leaf gate drives one clock buffer at its
       registers, so the gate's own load is that buffer alone; on r19's
       routed, extracted database the skew script gives 0.699 ns at ss and
       0.332 ns at ff (PASS). The leaf buffers of up to 32 registers left
       sign-off's clock-pin slew at tt at 231 ps against 150 ps. Since run
       r20 a leaf gate drives one buffer per group of at most 16 registers:
       sign-off's clock-pin slew at tt is 104 ps (PASS), and the skew
       script gives 0.825 ns at ss (open: 20 early and 20 late registers
       of the IDCT passes) and 0.344 ns at ff. Run r21: 1.042 ns at ss
       (open), after the routed-database ECO stage's clock buffers on the
       always-enabled branch; without them (commit 26ad9ed, the stage alone
       on r21's routed database) 0.664 ns at ss and 0.386 ns at ff. Run
       r22, whose tree stage halves the always-enabled branch's long nets:
       0.903 ns at ss (open; 7.046 ns at the transpose macro's clk0 to
       7.949 ns at an engine buffer's clk1) and 0.348 ns at ff; clock-pin
       slew at tt 104 ps (PASS). Run r25 (r24's routed database through
       the ECO stage): 0.914 ns at ss and 0.354 ns at ff (open). Run r27
       (commit 25a35a7): 0.766 ns at ss and 0.391 ns at ff (open);
       clock-pin slew at tt 107.6 ps (PASS). Runs r28 and r29, whose ECO
       stage ran again on r27's routed database: the same (open), with
       sign-off's clock-pin slew at 107.6 ps. Run r30: 0.831 ns at ss
       (open). Run r31: 0.836 ns at ss and 0.390 ns at ff (open), and on
       revision B's final database 0.841 and 0.392 ns (open); clock-pin
       slew at tt 104.72 and 106.88 ps (PASS).
   * - 18
     - A tree gated only at its leaves runs its whole trunk while idle:
       about 340 to 580 leaf gates, 40 mm of clock wire and 80 buffers, 4 to
       6 mW on top of the always-running leaves, so idle would come to 8 to
       10 mW against the 8.3 mW allowed.
     - serious
     - A branch gate at the root of each trunk branch, all at the same
       depth, enabled by the registered OR of the branch's unit enables and
       of the signals that wake a unit from outside the branch. The branch
       of the dispatcher, the registers and the synchronizers has an
       always-enabled gate.
     - The RTL asserts in every bench run that no unit enable is high
       behind a closed branch gate (it fails in every run when the north
       branch loses the dispatcher's busy term). The idle power script on
       the tree of run r14 with placement estimates: 6.9% (5.250 of 75.821
       mW). On run r19's final database: 6.9% (4.610 of 66.729 mW, PASS);
       on run r20's: 6.7% (4.715 of 70.771 mW, PASS); on run r22's: 7.4%
       (5.327 of 72.315 mW, PASS); on run r27's: 7.3% (5.322 of 72.798
       mW, PASS); on run r29's: 7.3% (5.322 of 72.797 mW, PASS); on run
       r31's: 7.2% (5.268 of 72.878 mW, PASS), and on revision B's final
       database made on it 7.2% (5.280 of 72.990 mW, PASS).
   * - 19
     - Removal from ``rst_n`` in shift fails however the tree is built: in
       test mode the port drives the synchronizer's reset pin directly, with
       0 ns of minimum input delay against a clock about 2 ns late at ff.
     - minor
     - The tester holds both resets inactive for the whole shift, so the
       shift mode's constraints set ``rst_n`` and ``reg_rst_n`` constant.
     - Sign-off slack in shift mode, and the scan shift simulation, which
       holds both resets high. Run r19: sign-off times no removal path in
       shift (both resets constant), and the scan shift simulation passes
       on the final database; the same in runs r20 and r22 (removal in
       func passes at every corner in r22, +0.123 ns at ff), in r27
       (+0.256 ns at ff), in r29 (+0.256 ns at ff) and in r31 (+0.235 ns
       at ff; +0.236 ns on revision B's final database).
   * - 20
     - Scan steps between branches can miss hold. With 0.7 ns of skew,
       about 0.35 ns of variation on the unshared tree and 50 ps of
       uncertainty, against about 0.95 ns of flop delay less hold at ss, a
       chain step between branches is about 0.15 ns short.
     - minor
     - Hold buffers at the crossings, from the flow's hold repair in both
       corners with the scan enable left free. Chains are still cut from
       one serpentine over the whole core, so they cross branches more often
       than they need to.
     - Sign-off hold in shift at every corner, and the scan shift
       simulation (PASS on the netlist of run r14 after the tree, 2,047
       bits through each chain). Run r19: the scan shift simulation passes
       on the final database; sign-off hold in shift misses at ff by
       0.013 ns at one scan step, u_regs/slices[18] into the quantization
       matrix's scan data, and by 0.002 ns at ss at two macro write
       masks. Run r20: the scan shift simulation passes; sign-off hold in
       both modes passes at ss and tt and misses at ff by 0.0075 ns at one
       endpoint, from the scan_in[3] port into a coefficient buffer's sweep
       address (open). Run r22: sign-off hold in both modes passes at
       every corner (+0.087 / +0.090 / +0.063 ns at ss / tt / ff) and the
       scan shift simulation passes with 2,047 bits per chain. Run r27:
       the same (+0.116 / +0.085 / +0.057 ns, 2,047 bits per chain), and
       run r29 (+0.115 / +0.085 / +0.057 ns, 2,047 bits per chain). Run
       r31: +0.180 / +0.077 / +0.048 ns and 2,047 bits per chain, and on
       revision B's final database +0.180 / +0.075 / +0.050 ns and 2,048
       bits per chain (PASS).
   * - 21
     - The pixel outputs would need an early output stage if the pixel
       budget counted from the start of the cycle: the output registers'
       clock would have to arrive by 4.5 ns at ss.
     - wrong
     - None. Port budgets count from the registers' mean clock arrival, so
       only the spread of the port registers matters, which sign-off's port
       skew item holds to 0.5 ns.
     - Sign-off's port skew item: 0.406 ns at ss on run r19 and 0.273 ns
       on run r20 (PASS); 0.792 ns on run r21 at one port register behind
       the ECO stage's clock buffer (open; commit 26ad9ed takes that buffer
       out); 0.367 ns on run r22, 0.228 ns on runs r27 and r29, and
       0.235 ns on run r31 in both revisions (PASS).

Findings after layout
---------------------

These cases were found on the laid-out design and changed the RTL and the
flow after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - A write acknowledged before a core reset is carried out again after
       it when the master keeps ``reg_req`` high. The bridge held its
       request level until ``reg_req`` fell, and the reset cleared the
       core's synchronizer and acknowledge, so after the release the core
       saw the request again and wrote over the reset value.
     - serious
     - The request level falls when the bridge raises ``reg_ack``, which
       then stays high until ``reg_req`` falls.
     - ``core_reset`` run: twelve held writes, each followed by a core
       reset 0 to 5 register cycles after ``reg_ack``. It fails on the old
       bridge (``40`` reads ``92345678``) and passes now.
   * - 23
     - The load of ``reg_ack`` and of the 32 ``reg_rdata`` flops took
       ``core_ready``, a register-domain reset synchronizer that the core
       reset cleared asynchronously. A core reset at a register clock edge
       could leave ``reg_ack`` high with some ``reg_rdata`` bits from the
       previous access, or ``reg_ack`` metastable at the port.
     - serious
     - ``core_ready`` is removed. Its only task was to hold back an
       acknowledge during a core reset, and the acknowledge already comes
       from ``ack_level``, which the reset clears and ``u_ack_sync``
       synchronizes. ``reg_ack`` and ``reg_rdata`` now load under one
       enable made of register-domain flops. An access performed before
       the reset can still be acknowledged at one of the first three
       register edges of the reset (interface specification, Resets).
       Both reset synchronizers' other uses were read for the same
       pattern. The register-domain reset reaches only asynchronous
       resets. The core reset also opens the unit clock gates through
       their enables and sets the registered branch enables, so at its
       assertion it reaches the gates' enable latches at any point of the
       clock. A latch that goes metastable there can give one short clock
       pulse, while every flop behind it with a reset is being reset and
       the others and the buffer macros hold data that the reset
       discards. This is kept and listed as a weakness.
     - Sign-off's crossings check, with each register bridge entry giving
       the new structure's reason: 8 of 8 entries pass on the placed
       database of the new RTL (run r26 at commit bac2453), and 8 of 8 on
       run r27's routed database (commit 25a35a7) and on the final
       databases of runs r28 and r29, and on run r31's final databases of
       both revisions.
   * - 24
     - The 50% partial blockages beside both long edges of every SRAM
       shaped only global placement. They were removed before detailed
       placement, because the detailed placer takes them for hard ones, so
       the tree, the repairs, the ECO stage and revision B's splice could
       place cells at the pin edges behind the 5 um keep-out alone, while
       the floorplan check counted the bands and passed.
     - moderate
     - After detailed placement, hard blockages cover each band's free
       sites row by row, so cells already there stay and no later cell
       enters. The ECO stage removes them ahead of the fillers, and
       revision B's splice makes them again on its base. The band density
       is reported after detailed placement, the tree, global route and
       the ECO stage, and checked on the final database.
     - ``scripts/pin_band_density.tcl`` (own check ``pin_bands``, seen to
       fail on a band stacked to 92.7%) and the floorplan check in CI. In
       a trial of the earlier RTL at 4 threads the worst band was 34.0%
       after detailed placement, 33.9% after the tree and 31.0% after
       global route. Run r27 (commit 25a35a7), the whole flow with the
       guard, gives 31.3% after detailed placement, 31.2% after the tree,
       29.5% after global route and 29.0% at the end of the ECO stage, and
       ``pin_bands`` passes at 29.0% on the final database; the same in
       runs r28 and r29 and on revision B's final database in run r28.
       Run r30: 32.0%, 31.9%, 29.6% and 29.4%; run r31 (r30's route)
       29.4% on both revisions' final databases (PASS).
   * - 25
     - A write that the core performs just before a short core reset is
       carried out again after it. The reset cleared the core's request
       synchronizer and ``ack_level`` while the bridge still held its
       request level, which falls only when ``reg_ack`` rises, up to three
       register edges after the fall. A reset that had ended by then let
       the core see the request again with ``ack_level`` low, so the word
       kept the written value while ``reg_ack`` reported it undone. In
       revision B ``LEVEL_RULE`` stayed set the same way.
     - serious
     - The core's request synchronizer and ``ack_level`` take no core
       reset, and an access waits for the core reset's release. An access
       performed before the reset stays acknowledged until the bridge
       lowers its request. The register port reset still clears them
       through the request level.
     - ``core_reset`` run: a sweep of 84 matrix writes and 42 ``CONTROL``
       writes, with a core reset of one to three core cycles falling 20 to
       128 ns after the access's first register edge and ``reg_req`` held
       until ``s_axis_tready`` rises. It fails on the earlier register file
       (``50`` reads ``88a652fe``, ``reg_ack`` at edge 3 of the reset, and
       in revision B ``01`` reads ``00000001`` after a reset 44 ns into the
       write) and passes now in both revisions (110 writes undone, 78 of
       them by a reset released before ``reg_ack``, 16 completed after the
       release). Sign-off's function checks pass on the new RTL (12 of 12
       runs, 100% of lines, 27 of 30 and 19 of 20 mutants caught, the same
       four survivors). Sign-off's crossings check passes 8 of 8 on run r30's
       final database, with the new reasons, and on run r31's final
       databases of both revisions; revision B's bench passes 13 of 13
       there (``runs/r31_clock_gates.rst``).
