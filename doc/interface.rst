Interface specification
=======================

vdec decodes the slices of a DCT intermediate codec (4:2:2, 10 bits, 8x8
blocks, adaptive Rice/exp-Golomb entropy code). Compressed slices arrive one
packet each on a 64-bit AXI4-Stream, and the decoded samples leave two per
cycle on a 20-bit valid/ready stream. Software sets the quantization
matrices and reads status through a request/acknowledge register port on its
own clock. This page defines everything that can be seen at the ports and in
the registers, so that the block can be verified from it. The reference model
(``model/vdec_model.py``) follows it bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 80 MHz. Only the rated clocks are supported, and every
       cycle count on this page holds at them.
   * - ``rst_n``
     - in
     - 
     - Core reset, active low, asserted asynchronously
   * - ``reg_clk``
     - in
     - 
     - Register port clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 
     - Register port reset, active low, asserted asynchronously
   * - ``s_axis_tdata[63:0]``
     - in
     - clk
     - Slice bytes, byte lane 0 (bits 7:0) first
   * - ``s_axis_tkeep[7:0]``
     - in
     - clk
     - Byte enables, read on the last beat of a packet only
   * - ``s_axis_tlast``
     - in
     - clk
     - Last beat of a slice packet
   * - ``s_axis_tuser[2:0]``
     - in
     - clk
     - Slice context, read on the first beat of a packet
   * - ``s_axis_tvalid``
     - in
     - clk
     - Beat valid
   * - ``s_axis_tready``
     - out
     - clk
     - Beat accepted when valid and ready are both high
   * - ``pix_data[19:0]``
     - out
     - clk
     - Two samples: bits 9:0 and bits 19:10
   * - ``pix_valid``
     - out
     - clk
     - Beat valid
   * - ``pix_last``
     - out
     - clk
     - Last beat of a slice
   * - ``pix_ready``
     - in
     - clk
     - Beat taken when valid and ready are both high
   * - ``reg_req``
     - in
     - reg_clk
     - Access request, held until ``reg_ack`` is seen
   * - ``reg_we``
     - in
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr[7:0]``
     - in
     - reg_clk
     - Register address (one 32-bit register per address)
   * - ``reg_wdata[31:0]``
     - in
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - reg_clk
     - Access done, held until ``reg_req`` falls
   * - ``reg_rdata[31:0]``
     - out
     - reg_clk
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 
     - Scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 
     - Test mode, 0 in functional operation
   * - ``scan_in[8:0]``
     - in
     - 
     - Scan chain inputs (chains 0 to 7 on ``clk``, chain 8 on ``reg_clk``)
   * - ``scan_out[8:0]``
     - out
     - 
     - Scan chain outputs

Both streams follow the AXI4-Stream handshake. The source must hold a beat
stable while valid is high and ready is low, and neither side may make valid
wait for ready.

Slice packets
-------------

One packet carries one slice, from its first beat to the beat with
``s_axis_tlast``. The packet's bytes are taken in stream order, byte lane 0
of a beat first. Every beat but the last carries eight bytes, whatever
``s_axis_tkeep`` says. On the last beat the byte count is the number of
consecutive ones in ``s_axis_tkeep`` counted from bit 0, so ``8'b0000_0111``
gives three bytes and ``8'b0000_0000`` gives none.

``s_axis_tuser`` is sampled with the first beat of each packet. It carries
the slice context that the picture header would otherwise give.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - 1:0
     - log2 of the slice's macroblock count: 0, 1, 2 or 3 for 1, 2, 4 or 8
       macroblocks
   * - 2
     - Scan order: 0 progressive, 1 interlaced

A slice of M macroblocks has three components, each coded separately: Y with
4M blocks, then Cb and Cr with 2M blocks each. The packet starts with a slice
header.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 0
     - Header size in bytes in bits 7:3 (bits 2:0 are ignored)
   * - 1
     - Quantizer index
   * - 2, 3
     - Y data size in bytes, most significant byte first
   * - 4, 5
     - Cb data size in bytes, most significant byte first
   * - 6 onwards
     - Skipped, up to the header size

A header size below 6 is taken as 6. The Y data follows the header, then the
Cb data. The Cr data is everything from the end of the Cb data to the end of
the packet. Header bytes that the packet does not contain read as zero.

The quantizer index ``q`` is first limited to 1 to 224. The slice scale is
``S = q`` for ``q <= 128`` and ``S = 4 * (q - 96)`` above, so it runs from 1
to 512.

Damaged packets
~~~~~~~~~~~~~~~

A packet always ends its slice at ``s_axis_tlast``. A component that the
packet ends early keeps only the bytes that arrived, and the components after
it are empty. A Y or Cb size that runs past the end of the packet is therefore
harmless. An empty component is still decoded and gives its full block count
of samples. So every packet gives exactly one slice of output, whatever its
header says, and the next packet decodes normally.

Component data
--------------

A component's bytes form one bit string, most significant bit of each byte
first. Bits beyond the component's last byte read as zero. The decoder reads
codewords from this string.

Codewords
~~~~~~~~~

A codebook has a Rice order ``kr``, an exp-Golomb order ``ke`` and a switch
``s``. Let ``n`` be the number of zeros before the first one bit. The codeword
is decoded as follows.

* Rice, where ``n <= s``: the codeword is ``n`` zeros, a one, then ``kr``
  bits ``r``. Its length is ``n + 1 + kr`` and its value is
  ``(n << kr) + r``.
* Exp-Golomb, where ``n > s``: the codeword is the first
  ``L = ke - s + 2n`` bits, read as an unsigned number ``b``. Its value is
  ``b - 2**ke + ((s + 1) << kr)``.

A codeword whose exp-Golomb length ``L`` would exceed 31 bits is invalid. So
is one with no one bit among its first 32 bits.

.. list-table:: Codebooks
   :header-rows: 1
   :widths: 16 12 12 12 48

   * - Name
     - kr
     - ke
     - s
     - Use
   * - DC0
     - 5
     - 6
     - 0
     - First DC of a component
   * - C04
     - 0
     - 1
     - 0
     - 
   * - C05
     - 0
     - 1
     - 1
     - 
   * - C06
     - 0
     - 1
     - 2
     - 
   * - C0A
     - 0
     - 2
     - 2
     - 
   * - C28
     - 1
     - 2
     - 0
     - 
   * - C29
     - 1
     - 2
     - 1
     - 
   * - C4C
     - 2
     - 3
     - 0
     - 
   * - C4D
     - 2
     - 3
     - 1
     - 
   * - C70
     - 3
     - 4
     - 0
     - 

The codebook for each codeword is chosen from the value of the previous
codeword of the same kind, as in the tables below. ``min(x, m)`` is applied
to the previous value first.

.. list-table:: Codebook selection
   :header-rows: 1
   :widths: 20 20 60

   * - Kind
     - Start value
     - Codebook for previous value 0, 1, 2, ...
   * - DC code (after the first)
     - 5
     - 0: C04; 1, 2: C28; 3, 4: C4D; 5, 6 and above: C70
   * - Run
     - 4
     - 0, 1: C06; 2, 3: C05; 4: C04; 5 to 8: C29; 9 to 14: C28; 15 and
       above: C4C
   * - Level magnitude
     - 2
     - 0: C04; 1: C0A; 2: C05; 3: C06; 4: C04; 5 to 8: C28; 9 and above: C4C

For levels, the previous value is the previous coefficient's magnitude, which
is the level codeword's value plus one. The start values apply at the start
of every component.

Coefficient order
~~~~~~~~~~~~~~~~~

A component with ``B`` blocks (``B`` a power of two) holds its DC
coefficients first and then its AC coefficients, interleaved across blocks.

1. DC: ``B`` codewords, one per block in block order. The first uses DC0 and
   its value ``c`` gives ``dc = (c >> 1) ^ -(c & 1)`` (0, -1, 1, -2, 2, ...).
   Each later codeword ``c`` uses the codebook chosen from the previous code.
   A sign state starts at 0 and is inverted by every odd ``c``, and set to 0
   by ``c = 0``. The DC is then ``dc = dc + (c + 1) / 2`` with that sign
   applied (integer division, a negative sign subtracting). DC arithmetic
   wraps at 16 bits.
2. AC: a position ``p`` starts at ``B - 1``. Each coefficient is a run
   codeword, a level codeword and one sign bit (1 for negative). The run
   moves the position to ``p = p + run + 1``. The coefficient is written at
   scan index ``i = p / B`` of block ``p mod B``, with the value
   ``level + 1`` and the sign, kept as 16-bit two's complement.

Before each run codeword the decoder checks the remaining bit count ``R`` of
the component. If ``R <= 0``, or ``R < 32`` and all of those ``R`` bits are
zero, the component ends. DC codewords are read without this check. The
component also ends at an invalid codeword (DC, run or level), and when a run
takes ``p`` to ``64 * B`` or beyond, in both cases without writing. Every
coefficient that was not written is zero, so an empty component decodes to
zeros and gives samples of 512. Any data after the end is dropped.

The first DC value and every coefficient are kept as 16-bit two's complement
(a level of 32767 with a plus sign is stored as -32768). Codebook selection
uses the values before this wrap.

The scan index ``i`` is turned into a raster position (row times 8 plus
column, row being the vertical frequency) by the slice's scan table.

.. code-block:: text

   progressive
    0  1  8  9  2  3 10 11 16 17 24 25 18 19 26 27
    4  5 12 20 13  6  7 14 21 28 29 22 15 23 30 31
   32 33 40 48 41 34 35 42 49 56 57 50 43 36 37 44
   51 58 59 52 45 38 39 46 53 60 61 54 47 55 62 63

   interlaced
    0  8  1  9 16 24 17 25  2 10  3 11 18 26 19 27
   32 40 33 34 41 48 56 49 42 35 43 50 57 58 51 59
    4 12  5  6 13 20 28 21 14  7 15 22 29 36 44 37
   30 23 31 38 45 52 60 53 46 39 47 54 61 62 55 63

Dequantization
--------------

Each coefficient ``c`` at raster position ``r`` becomes

``d = sat16(c * W[r] * S)``

where ``W`` is the luma matrix for Y and the chroma matrix for Cb and Cr,
``S`` is the slice scale, and ``sat16`` limits to -32768 to 32767. ``d`` is
eight times the DCT coefficient.

Inverse transform
-----------------

The transform is separable, columns first, with the integer basis
``A[k][n] = round(8192 * c(k) / 2 * cos((2n + 1) k pi / 16))``, where
``c(0) = 1/sqrt(2)`` and ``c(k) = 1`` otherwise.

.. code-block:: text

   k=0   2896  2896  2896  2896  2896  2896  2896  2896
   k=1   4017  3406  2276   799  -799 -2276 -3406 -4017
   k=2   3784  1567 -1567 -3784 -3784 -1567  1567  3784
   k=3   3406  -799 -4017 -2276  2276  4017   799 -3406
   k=4   2896 -2896 -2896  2896  2896 -2896 -2896  2896
   k=5   2276 -4017   799  3406 -3406  -799  4017 -2276
   k=6   1567 -3784  3784 -1567 -1567  3784 -3784  1567
   k=7    799 -2276  3406 -4017  4017 -3406  2276  -799

With ``d[v][u]`` the dequantized block (``v`` vertical, ``u`` horizontal
frequency) and ``>>`` an arithmetic shift:

.. code-block:: text

   column pass   g[y][u] = sat16((sum over v of A[v][y] * d[v][u] + 4096) >> 13)
   row pass      x[y][x] = clip(((sum over u of A[u][x] * g[y][u] + 32768) >> 16) + 512, 0, 1023)

The sums are exact. Only the two shifts round.

Output
------

Samples leave slice by slice, in packet order. Within a slice Y comes first,
then Cb, then Cr. A component of ``B`` blocks leaves as ``B/2`` block pairs
(blocks ``2j`` and ``2j+1``), and each pair as 64 beats in raster order (row
0 column 0, row 0 column 1, and so on). A beat carries the sample of block
``2j`` in ``pix_data[9:0]`` and the same position of block ``2j+1`` in
``pix_data[19:10]``. ``pix_last`` marks the last beat of the slice, so a
slice of M macroblocks gives 256 M beats.

In the picture, luma blocks ``4m`` to ``4m+3`` are the top-left, top-right,
bottom-left and bottom-right blocks of macroblock ``m``, and chroma blocks
``2m`` and ``2m+1`` are the upper and lower blocks of its 8x16 chroma area.

The output can carry two samples every cycle, 160 Msample/s at 80 MHz. A
sink may hold ``pix_ready`` low for any time. No sample is lost or repeated.
With four engines the decoder sustains the 125.4 Msample/s that 1080p30
needs for streams whose slices each code at most 2.6 bits per sample (about
127 Msample/s), and for the mixed frame of the verification plan, whose
detailed slices code at about 3.0 bits per sample in runs of four in every
ten and the rest at about 1.1 (about 138 Msample/s). Detailed slices at 3.0
that alternate with flat ones at 1.1 give only about 122 Msample/s. These
figures come from the throughput model over 200 slices
(``model/throughput.py``, ``--rates`` for the uniform and alternating
streams). The rate assumes a sink that holds
``pix_ready`` high whenever it can take a beat, because the output leaves in
bursts at up to the full 160 Msample/s, so a sink whose capacity is only
just above 125.4 misses it.

Registers
---------

A register access is a four-phase handshake on ``reg_clk``. The master sets
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. The block
performs the access in the core domain and raises ``reg_ack``, with
``reg_rdata`` valid for a read. The master then lowers ``reg_req``, and the
block lowers ``reg_ack``. A new request may start once ``reg_ack`` is low.
The block takes ``reg_we``, ``reg_addr`` and ``reg_wdata`` in the cycle in
which it starts the access, and later changes to them do not affect it. An
access starts at the first ``reg_clk`` edge that sees ``reg_req`` high, once
``reg_ack`` has been seen low, and no earlier than the fifth edge after
``reg_rst_n`` rises. ``reg_ack`` is then seen high at the fourth
edge after that one (the fifth where the core's acknowledge meets the
bridge's synchronizer at an edge), and seen low at the edge after the first
edge that sees ``reg_req`` low. The master may keep ``reg_req`` high for any
time after ``reg_ack``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 16 46

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x7DEC0001
     - Block identification
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``LEVEL_RULE``, reserved in revision A (reads 0, writes
       ignored). Other bits reserved, read 0.
   * - 0x02
     - ``STATUS``
     - RO
     - 0x2 during the clear
     - Bit 0 ``BUSY``: a slice is inside the decoder. Bit 1 ``CLEARING``:
       the coefficient buffers are being cleared after a core reset.
   * - 0x03
     - ``SLICES``
     - RO
     - 0
     - Slices completed on the pixel port (beats taken with ``pix_last``),
       counting modulo 2**32
   * - 0x40 to 0x4F
     - ``LUMA_QM``
     - RW
     - 0x04040404
     - Luma matrix, entry ``4a + j`` in bits ``8j+7:8j`` of address
       ``0x40 + a``
   * - 0x50 to 0x5F
     - ``CHROMA_QM``
     - RW
     - 0x04040404
     - Chroma matrix, laid out the same way

Every other address reads 0 and ignores writes. ``BUSY`` is high from the
first beat of a packet accepted until the last beat of that slice, and of
every slice accepted after it, has been taken on the pixel port.

A read returns the register as it was at one core clock edge between the
rise of ``reg_req`` and the rise of ``reg_ack``. ``BUSY`` reads 1 from the
first core edge after the one that accepts the first beat of a packet, and
falls two core edges after the one that takes the last beat of the last
slice inside. ``SLICES`` counts a slice from the second core edge after the
one that takes its last beat. ``CLEARING`` reads 0 from the core edge at
which ``s_axis_tready`` first rises after the clear.

A matrix write takes effect from the next coefficient word read out of a
coefficient buffer. The slice being decoded at that moment may therefore use
the old entry for some coefficient words, even within one block pair, and
the new one for the rest, and where the switch falls is not defined.
Software that needs whole slices on one matrix first holds the stream
source, then waits until ``BUSY`` reads 0, and only then writes.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own clock domain.

A core reset (``rst_n`` low) empties the decoder. Slices in flight are lost,
``pix_valid`` falls, and ``CONTROL``, ``SLICES`` and both matrices return to
their reset values. After the release the coefficient buffers are cleared,
which takes 512 core cycles, and only then does ``s_axis_tready`` rise, within
520 core cycles of ``rst_n`` rising. The first beat accepted after that starts
a packet, so a packet cut by the reset must not be continued. The register
domain sees the core reset only through the core's acknowledge, which the
reset leaves as it is. An access that the core performed before ``rst_n``
fell is acknowledged by the third ``reg_clk`` edge after the fall (the
fourth where the core's acknowledge meets the bridge's synchronizer at an
edge), and the reset undoes its write like that of an access acknowledged
before the reset. The core never performs it again, however short the
reset. No other request is acknowledged during the reset. A pending
request, one that the core had not performed when ``rst_n`` fell, completes
once the core reset has been released. An access acknowledged before the
reset is performed once, however long the master keeps ``reg_req`` high
after ``reg_ack``.

A register port reset (``reg_rst_n`` low) affects only the bridge. ``reg_ack``
stays low during it, and the streams and registers are not touched. A request
that had already reached the core when the reset came is carried out exactly
as it was issued, or not at all. No other register changes. The master starts
again with ``reg_req`` low.

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` is low during a core reset and the buffer clear, and no
request is acknowledged during either reset beyond the first edges of a
core reset given above.

Test mode
---------

With ``test_mode`` at 1 each domain's reset comes straight from its port,
bypassing the synchronizers, and the tester holds both resets inactive during
shift. With ``scan_en`` at 1 every flip-flop shifts along its chain, and every
clock gate is open. The chains are balanced and each ends on a flip-flop that
is not a synchronizer's first stage.

Revision B
----------

Revision B adds the level rule. ``CONTROL.LEVEL_RULE`` becomes read/write
with reset value 0. While it is 1, a level codeword whose previous magnitude is
8 or more uses codebook E8 (``kr`` 2, ``ke`` 4, ``s`` 0), in place of C28 and
C4C. Each engine samples the bit at the start of every component, so
software that needs whole slices under one rule first holds the stream
source, then waits until ``BUSY`` reads 0, and only then writes the bit.
Revision A decodes every stream with the
tables above. The parameters of E8 are the project's working assumption until
the customer's encoder is qualified, and are listed as an open item.
