Design plan
===========

vdec is the slice decoder of a broadcast playback controller. It takes the
slices of a DCT intermediate codec from a 64-bit AXI4-Stream, decodes their
entropy code in four slice engines, dequantizes, runs a 2D inverse DCT and
sends two 10-bit samples per cycle to the display pipeline. It is closed flat
in sky130hd at 80 MHz with nine SRAM macros. What is seen at the ports and
registers is defined in the interface specification. This page covers how
the block is built.

Data flow
---------

The dispatcher parses each slice header and hands the three components of
the slice (Y, Cb, Cr) to the engines in strict rotation, so component ``k``
of the stream goes to engine ``k mod ENGINES``. Each engine has a 32 x 64 bit
input FIFO, decodes one codeword per cycle and writes the coefficients into
its own pair of buffer macros. The reader in the dequantizer drains the
buffers in the same rotation, so samples leave in stream order. It reads the
buffers through the inverse scan, multiplies by the quantization matrix entry
and the slice scale, and feeds the IDCT. The IDCT runs its column pass into
the transpose macro, then its row pass, and drives the pixel port. The
hand-off sheet lists the row pass first, but the specification defines the
column pass first, with a rounding shift and a saturation to 16 bits
between the passes, so the order changes the samples and we follow the
specification.

We hand out components rather than whole slices because the stream is in
order. With whole slices an engine would also stall while its own buffer
drains, since a buffer holds one component.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 50 12

   * - Module
     - Function
     - Estimate (cells)
   * - ``vdec``
     - Top: reset synchronizers, unit wiring, scan ports
     - 
   * - ``vdec_dispatch``
     - AXI4-Stream slave, header parse, byte alignment of each component,
       rotation, register slices towards engines 2 and 3, FIFO credits
     - 2,500
   * - ``vdec_engine``
     - Input FIFO, bit window, adaptation loop, DC prediction, run/level
       position, buffer writes
     - 4,600 each
   * - ``vdec_coef_buffer``
     - Two 512 x 32 macros, port-0 select between engine writes and reader
       clears, clear sweep after reset
     - 150 each
   * - ``vdec_dequant``
     - Reader, read address copies and capture registers beside each macro,
       select, inverse scan tables, quantization matrices in flops,
       multipliers
     - 4,500
   * - ``vdec_idct``
     - Column pass, transpose macro, row pass, round and clip, output queue
     - 8,500
   * - ``vdec_regs``
     - Register file in the core domain
     - 900
   * - ``vdec_reg_bridge``
     - Request/acknowledge bridge in the register domain
     - 300
   * - ``vdec_sram_512x32``, ``vdec_sram_256x32``
     - Wrappers of ``sky130_sram_2kbyte_1rw1r_32x512_8`` and
       ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 
   * - ``vdec_clock_gate``
     - Wrapper of ``sky130_fd_sc_hd__sdlclkp``
     - 
   * - ``vdec_sync``, ``vdec_reset_sync``
     - Two-stage synchronizer and reset synchronizer with test bypass
     - 

Planned size
------------

The estimates above add up to about 36,000 cells, the hand-off sheet's
planned size. Synthesis measured far more, and the planned size is corrected
to the measured count: about 103,000 synthesized cells at four engines
(103,072 in the trial synthesis of run r01, ``runs/r01_trial_synthesis.rst``,
and 103,057 at the RTL freeze, ``runs/rtl_freeze.rst``). By unit, from run
r01:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (run r01)
     - Why it is larger than the estimate
   * - Engine input FIFOs (4)
     - 32,744
     - 32 x 66 flops each and a 32-to-1 read mux; the depth is set by the
       throughput finding (review finding 1)
   * - IDCT
     - 39,229
     - 16 multipliers of 16 x 13 bits (29,312 cells) for exact sums at two
       samples per cycle, two passes and the output queue
   * - Engines without their FIFOs (4)
     - 17,672
     - Adaptation loop and control
   * - Dequantizer
     - 9,835
     - Matrices (1,024 flops and their lookup), two multiplier lanes
   * - Dispatcher, registers, coefficient buffer logic
     - 3,592
     -
   * - Total
     - 103,072
     -

Three engines (90,050 cells) miss the throughput goal (104.27 against
125.4 Msample/s), so ``ENGINES`` stays at 4. Nothing is padded or cut to
meet a count. The sign-off limits allow twice the corrected planned size,
206,000 cells, and cap the die at 7,600,000 um2, the outline fixed at the
RTL freeze (3370.42 x 2254.88 um, 7,599,893 um2).

``ENGINES`` is the top's sizing parameter (default 4, range 3 to 4).

Internal interfaces
-------------------

All of these run on ``clk`` and reset with the synchronized core reset
``rst_n`` (active low, asynchronous assertion).

Engine FIFO words
~~~~~~~~~~~~~~~~~

The dispatcher writes each engine's FIFO with ``fifo_valid``,
``fifo_data[63:0]`` and ``fifo_tag[4:0]``, and the engine returns one
``fifo_pop`` pulse for each word it removes. The dispatcher keeps a credit
count of 32 per engine and writes only while it holds a credit. Engines 2 and
3 get one register stage on the write and on the credit return.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Tag bits
     - Meaning
   * - 4
     - Descriptor word. One starts every component.
   * - 3
     - Last data word of the component
   * - 2:0
     - Valid bytes minus one, in the last data word (earlier words are full)

A data word carries the first byte of the component's bit string in bits
63:56, so the bit string runs from bit 63 down. A descriptor word holds:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 1:0
     - Component: 0 Y, 1 Cb, 2 Cr
   * - 3:2
     - log2 of the macroblock count
   * - 4
     - Interlaced scan
   * - 14:5
     - Slice scale ``S`` (1 to 512)
   * - 15
     - Empty: no data words follow
   * - 16
     - Last component of the slice
   * - 63:17
     - Zero

Engine to buffer
~~~~~~~~~~~~~~~~

``buf_we``, ``buf_addr[9:0]``, ``buf_half`` and ``buf_data[15:0]`` write one
coefficient. The word address is ``(block >> 1) * 64 + scan index``, bit 9
selecting macro B, and ``buf_half`` is ``block & 1`` (0 writes bits 15:0, 1
writes bits 31:16).

Engine to reader
~~~~~~~~~~~~~~~~

When a component is decoded the engine raises ``comp_valid`` with
``comp_desc[15:0]`` (the descriptor's bits 16 and 14:0, without the empty
flag, which only the engine reads) and holds them until the reader pulses
``comp_take``. The engine then writes nothing into its buffers
until the reader pulses ``buf_free``, once the last word of the component has
been read and cleared.

Reader to buffer
~~~~~~~~~~~~~~~~

Port 1 of each macro is driven from a read address register beside that
macro (``rd_csb``, ``rd_addr[8:0]``). Its ``dout`` is captured on the rising
edge after the read, by a capture register beside the macro. The reader
clears each word through port 0 (``clr_en``, ``clr_addr[9:0]``) once the
stage behind the capture register has taken it. A component of ``B`` blocks
occupies words 0 to ``32 B - 1``.

Reader to IDCT
~~~~~~~~~~~~~~

``coef_valid``, ``coef0[15:0]`` (block ``2j``), ``coef1[15:0]`` (block
``2j+1``) and ``coef_slice_last`` carry one dequantized word. A pair's 64
words come in column order: word ``k`` is raster position ``(k mod 8) * 8 +
k / 8``. ``coef_slice_last`` is 1 on every word of a slice's last pair.
Words may have gaps between them, never reorder. The reader starts a pair
only while it holds a credit. It starts with ``TRANSPOSE_BUFFERS`` credits
and the IDCT returns one by ``pair_credit`` each time a transpose buffer has
been read out.

Register file
~~~~~~~~~~~~~

The bridge passes ``req_level``, ``held_we``, ``held_addr[7:0]`` and
``held_wdata[31:0]`` to ``vdec_regs`` and gets back ``ack_level`` and
``rdata_hold[31:0]``. The held fields have no reset and change only while
``req_level`` and the synchronized ``ack_level`` are both low. ``vdec_regs``
performs the access on the rising edge of its synchronized ``req_level``,
once the core reset has been released. That synchronizer and ``ack_level``
take no core reset, so an access performed before a core reset stays
acknowledged until the bridge lowers ``req_level``, and a short reset cannot
make the core see the request again and perform it twice. The register port
reset clears them through ``req_level`` within three core cycles.
Matrix accesses go to ``vdec_dequant`` over ``qm_we``, ``qm_addr[4:0]`` (0 to
15 luma, 16 to 31 chroma), ``qm_wdata[31:0]`` and ``qm_rdata[31:0]``.

Clocks and gating
-----------------

Each engine, the dequantizer and each IDCT pass has a unit enable that
covers every write into the unit, including matrix writes. In the RTL it
drives a unit gate (``vdec_clock_gate``) at the unit's clock entry, and
finer gates come from synthesis behind it.

Run r13 showed where that leads in layout. The tree builder builds each
gated net on its own, the IDCT row pass (unit gate, fine gate) came to 17
stages and 11 ns at ss, every other branch was padded to it with 2,740
delay stages, the routed spread was 1.24 ns, and the unit gates' clocks ran
5.7 ns ahead of their registers. So the core clock is now gated at two
fixed depths, and every core sink passes exactly one branch gate and one
leaf gate:

* Four branch gates sit at the top (``u_branch_north``, ``u_branch_south``,
  ``u_branch_spine``, ``u_branch_always``). The north and south gates feed
  the engines of each row, the spine gate the dequantizer and the IDCT, and
  an always-enabled gate the dispatcher, the registers, the reset
  synchronizer and the coefficient buffers.
* A branch enable is a register set by the enables of its units in the
  last cycle and by the signals that wake a unit from outside its branch:
  the dispatcher's busy flag and the dequantizer's enable for the engines
  (``fifo_valid`` and ``buf_free``), the engines' enables and the matrix
  write for the spine (``comp_valid`` and ``qm_we``). The register gives the
  enable most of a cycle to reach its gate at the middle of the spine. The
  RTL asserts in every bench run that no unit enable is high behind a
  closed branch gate.
* After global placement, ``flow/scripts/clock_structure.tcl`` pushes each
  unit gate down into its leaves. Every fine gate behind it takes the unit
  enable ANDed into its own enable and moves onto the branch clock, and the
  unit's ungated registers are split by location into leaves of at most 32
  sinks, each behind a copy of the unit gate. Fine gates over 32 sinks are
  split the same way, registers and macro pins directly on a branch get
  always-enabled leaf gates, and leaf gates are sized by load (sdlclkp_1 up
  to 10 sinks, sdlclkp_2 up to 20, sdlclkp_4 above). The north, south and
  spine branches are each split into a west and an east half, and the seven
  branch gates stand together at the middle of the spine.
* Below each leaf gate, its registers are parted by location into groups
  of at most 16 within 160 um (width and height together), and each group
  gets its own clock buffer at its centre (clkbuf_8 up to 8 registers,
  clkbuf_16 above). The gate stands at the centre of its buffers and is
  sized by their count (sdlclkp_1 for one, sdlclkp_2 for two, sdlclkp_4
  above). The tree builder builds only above the leaf gates. With one
  buffer for a whole leaf of up to 32 registers, clock-pin slew at tt
  reached 231 ps against 150 (run r19).

The trunk is our own (``flow/scripts/clock_trunk.tcl``): a clkbuf_16 beside
the port, repeaters 900 um apart along the spine to its middle, a shared
leg up and down the centre channel for each engine row, one leg to each
branch gate that keeps clear of the macros, and a clkbuf_16 after each
gate. A clkbuf_16 stage takes about 0.33 ns at ss whether it drives 330 or
900 um of trunk, so few long stages are faster than many short ones. Each
branch gate stands at the middle of its leaf gates, and the gates and
drivers are held in place while the tree builder builds below them, since
it otherwise moved a driver 870 um away. The spine's leaves west of the
transpose macro belong to its west half, so that no branch tree spans that
macro, and an SRAM clock pin never shares a leaf gate with registers. Delay stages
(``flow/scripts/clock_balance.tcl``) then pad the early branches. While
the decoder is idle, only the trunk, the always-enabled branch and its
leaves run.

The tree stage judges the leaf gates' nets on estimates, and the detailed
route can lengthen them. After the detailed route, a leaf gate whose gated
net reads over 0.72 ns at ss on the extracted wires gets a copy of the
same size beside it, on the same clock, enable and scan enable nets, and
the copy takes the loads on one side of the gate
(``flow/scripts/post_detail_route.tcl``). No stage comes in front of the
loads, but their clock comes earlier, so the routed-database ECO stage that
follows times the copies on their own wires in its hold and setup repairs.

In run r14 the insertion delay came to about 8.3 ns at ss rather than the
4.5 to 5 ns we aimed at: the trunk takes 2.4 to 3.3 ns to the gates, and the
always-enabled branch, which reaches the registers at the west edge, the
dispatcher and every coefficient buffer, is about 1 ns later than the rest.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 36 8 28

   * - Instance
     - Macro
     - Count
     - Use
   * - Coefficient buffers A and B of each engine
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.5 um)
     - 8
     - Port 0 engine writes and reader clears, port 1 reader
   * - Transpose
     - ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.8 x 397.5 um)
     - 1
     - Port 0 column-pass writes, port 1 row-pass reads

A buffer word holds the coefficients at one scan position of two
neighbouring blocks, 16 bits each. A luma component of eight macroblocks has
32 blocks and fills both macros (1,024 words). A chroma component uses
macro A only. The macros give read data after the falling edge, and it is
gone after the next rising edge, so each ``dout1`` bus is captured by a
register beside the macro on that rising edge. That path has half a period.
The select among the capture registers then has a full cycle.

The macros have typical Liberty only. Their timing takes a 10% derate at
every corner, and every figure that rests on it is an estimate.

Sizes and margins
-----------------

Output rate
  Two samples per cycle at 80 MHz give 160 Msample/s. 1080p30 4:2:2 needs
  1920 x 1088 x 2 x 30 = 125.3 Msample/s, because the codec codes 1,088
  lines, so the goal is 125.4 and the output runs at 78% of its peak.

Engine FIFO
  An engine consumes about 3 bits a cycle. The dispatcher works in stream
  order, so while a detailed luma component (about 8,600 bits) trickles into
  one engine, the others can run dry. 32 words of 64 bits per engine carry
  the mixed frame at the goal with a margin, where 16 words did not
  (``model/throughput.py``).

Buffer size
  One luma component of eight macroblocks is 2,048 coefficients of 16 bits,
  exactly the two 512 x 32 macros.

Transpose
  The column pass of block pair ``j + 1`` runs while the row pass reads out
  pair ``j``, so two 64-word buffers are used out of the 256 words.

Adaptation loop
  Each stage holds about seven levels at ss (1.2 ns for a mux4 or a full
  adder). The loop has none to spare: a shift of the bit window (three mux4
  levels), a 32-bit leading-zero count, the codebook table and the length
  adder. It is restructured so that the length and the next codebook class
  are computed for every codebook in parallel from the prefix and suffix
  bits, and only selected at the end. It keeps at least 0.9 ns of reserve for
  the ECO's extra select.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Port
     - Period
     - Notes
   * - ``clk``
     - ``clk``
     - 12.5 ns
     - Core. Setup at ss_100C_1v60, hold at every corner.
   * - ``reg_clk``
     - ``reg_clk``
     - 40 ns
     - Register port only, asynchronous to ``clk``.

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Every
cell and net takes a 5% derate, the macros 10%.

The two modes are func and shift. In shift, ``test_mode`` and ``scan_en`` are
1 and both clocks run at 50 ns. Full scan uses mux-D scan flops, eight chains
on ``clk`` and one on ``reg_clk``, so no chain needs a lockup latch. The reset
synchronizers are scanned too, and in test mode each domain's reset comes
straight from its port.

Every clock gate is ``sky130_fd_sc_hd__sdlclkp`` with its test enable on
``scan_en``. The register bridge crosses with two-stage synchronizers on the
request and acknowledge levels, and the held fields are qualified by them.

Floorplan
---------

Utilization counts standard cells, taps and macros over the core, as the
flow's ``CORE_UTILIZATION`` and sign-off's placement figure do, and starts
at 45%. Synthesis gives 0.729 mm2 of standard cells. The floorplan strips
0.020 mm2 of synthesis buffers, the scan swap adds 0.095 mm2 (15,069 flops)
and the taps 0.082 mm2, so cells come to 0.886 mm2. With 2.467 mm2 of macros
the core must be (2.467 + 0.886) / 0.45 = 7.45 mm2, or 3343 x 2229 um at
1.5 to 1. Whole sites and rows make it 3350.18 x 2233.12 um (44.8% at the
floorplan), 10 um inside a die of 3370.42 x 2254.88 um.

.. code-block:: text

                        north: s_axis_* pins, centre
   +--------------------------------------------------------------+
   |  engine 0            dispatcher              engine 1         |
   |  [A0 MX][B0 MX]   centre channel    [A1 MX][B1 MX]           |
   W  spine: capture registers, dequantizer, IDCT  [transpose R0]  |
   |  [A2 R0][B2 R0]   centre channel    [A3 R0][B3 R0]           |
   |  engine 2            output stage           engine 3         |
   +--------------------------------------------------------------+
                        south: pix_* pins, centre
   west: reg_*, clocks, resets, scan

The eight buffer macros stand in two rows of four, with 60 um side channels,
a 150 um centre channel and a 560 um spine between the rows. The top row is
mirrored (MX), so every ``dout1`` edge faces the spine and every port-0 edge
faces its engine. The transpose macro sits in the spine just east of the
centre channel, so the far engines' FIFO writes pass it on their way down.
A macro's top edge goes 0.8 um above a multiple of 6.9 um, where the pins on
its side edges meet their tracks. ``flow/scripts/macros.tcl`` finds the
macros by master and path and checks the channels.

Every macro has a 5 um keep-out. Both long edges of each SRAM are
pin-dense, so a 20 um band beside each is held at half density in global
placement by a partial blockage, which leaves room for the capture and
address registers. The detailed placer takes partial blockages for hard
ones, so they are removed before it, and after it hard blockages cover the
bands' free sites row by row. The tree, the repairs and the ECO stage then
add no cell there, and the blockages are removed before the fillers
(``flow/scripts/tapcell.tcl``, ``scripts/pin_band_density.tcl``).

Spare cells (flops, buffers, AND, OR and mux gates with tied inputs) are
placed beside each engine's adaptation loop, beside ``vdec_regs``, and about
every 500 um along the spine and centre channels.

Power
-----

Layers met1 to met5 carry signals, met4 and met5 the grid. The parent's grid
meets ours only at the ends of the met5 straps on the west and east edges.
The heaviest load (IDCT, dequantizer and transpose, about 20 mW) sits in the
spine centre, the point farthest from both feeds, so the met5 straps are
denser over the spine. Each macro is counted at 4 mW. The met5 straps are
3.2 um wide every 27.2 um, and 4.8 um over the spine, after a first grid
dropped 1.94% at the south centre once placed. ``flow/scripts/ir_drop.tcl``
writes the strap ends as the sign-off configuration's sources
(``signoff/vdec_power_sources.toml``).

ECO
---

Revision A leaves ``CONTROL`` bit 0 reserved. The ECO adds its codebook
select in series on the frozen loop, about 0.7 to 0.9 ns at ss, so the loop
keeps at least 0.9 ns of slack at ss with OCV. A fresh synthesis of the
patched RTL would restructure the loop around the new class and understate
that delay, so the reserve is set only by running the actual ECO script on a
routed trial base, with the 300-cell limit and every freeze applied, and
reading the extracted loop delay before and after. Revision B adds the bit and the
level rule as a script on the routed base database, with the RTL and test
changes as a patch in ``eco/``. Spare flops, buffers and gates are placed from
the first placement beside each engine's adaptation loop, beside
``vdec_regs`` on its ungated clock leaf and in a core scan chain, and about
every 500 um along the spine and centre channels.
