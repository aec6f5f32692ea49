.. ============================================================================
.. interface.rst : ports, packets and registers of Aoede-MOD
.. ============================================================================

=================================
Aoede-MOD interface specification
=================================

1 Design
========

Aoede-MOD modulates one DAB ensemble in transmission mode I and up to four
DRM+ channels in robustness mode E, and sums them into one complex composite
at 8.192 Msps. The encoder feeds coded cells, tables and settings as packets
on a 32-bit valid/ready stream in the core clock domain. The composite leaves
as 16-bit I and Q on the upconverter clock, one sample every four cycles.

The block is controlled entirely through the packet stream. After a reset it
is stopped, and it produces samples only after a TIMING packet has started
it. Time inside the block is counted in steps, one step being one sample
period at 4.096 Msps. Every step gives two composite samples.

Sections 1 to 9 describe releases 1.0 and 1.1. ECO 1 changes the payload of
the DRM_FRAME packet, adds the SDC_MODE field to DRM_MODE and checks the
position of every DRM+ frame, as given in section 10. Everything else in
sections 1 to 9 applies to ECO 1 as written.

2 Ports
=======

The block has the ports below. Inputs marked static are held for the whole
of a mode and are never switched in functional operation.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 10 63

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 103 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``in_data``
     - in
     - 32
     - ``clk``
     - Packet word
   * - ``in_first``
     - in
     - 1
     - ``clk``
     - High on the header word of every packet, low on payload words
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - ``in_data`` and ``in_first`` are valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - The word is taken at a rising edge of ``clk`` with ``in_valid`` and ``in_ready`` high
   * - ``in_req``
     - out
     - 5
     - ``clk``
     - Bit 0 requests the next DAB symbol of cells, bits 1 to 4 the next cell frame of DRM+ channels 0 to 3
   * - ``uc_clk``
     - in
     - 1
     -
     - Upconverter clock, 32.768 MHz, asynchronous to ``clk``
   * - ``uc_rst_n``
     - in
     - 1
     - async
     - Upconverter-side reset, active low
   * - ``eg_i``, ``eg_q``
     - out
     - 16, 16
     - ``uc_clk``
     - Composite sample, two's complement
   * - ``eg_valid``
     - out
     - 1
     - ``uc_clk``
     - High for one cycle when a new sample is presented
   * - ``test_mode``
     - in
     - 1
     - static
     - Bypasses the reset synchronizers for scan test, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable and clock-gate test enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``uc_clk``
     - Scan chain outputs, chain 7 ends in the ``uc_clk`` domain

``in_ready``, ``in_req`` and every ``eg_*`` output come straight from a
register of their own clock domain, with no combinational path from any
input.

3 Clocks and resets
===================

3.1 Clocks
----------

The two clocks are asynchronous. The only data crossing between them is the
egress FIFO of 16 samples. The clocks are listed below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Use
   * - ``clk``
     - 103 MHz
     - Ingress, mapping, IFFT, interpolation, peak reduction, FIFO write side
   * - ``uc_clk``
     - 32.768 MHz
     - FIFO read side and the ``eg_*`` outputs

A step is made in 24 ``clk`` cycles when the output is not held back, which
is 4.29 Msps at 103 MHz against the 4.096 Msps that the upconverter takes.
The core is therefore paced by the egress FIFO in normal operation.

3.2 Reset behaviour
-------------------

Both resets are asserted asynchronously and released through a two-flop
synchronizer of their own clock. A reset must be held low for at least four
``uc_clk`` periods (123 ns), which covers the synchronizers and the FIFO
pointer clearing of both clocks. Either reset clears the read side of the
egress FIFO at once. ``rst_n`` also clears the write side at once, and
``uc_rst_n`` clears it through a two-flop synchronizer of ``clk``, so a reset
of one domain alone always empties the FIFO.

The effect of each reset is listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Core domain
     - Upconverter domain
   * - ``rst_n`` alone
     - Packet parser, configuration registers (all 0), cell stores (empty),
       expected DAB symbol (2), frame timer (stopped), mapper, IFFT,
       interpolator history and peak reducer state are reset. SRAM contents
       (twiddle, kernel and PRS tables, cells) are not cleared, and a table
       packet that was cut by the reset is left partly written. The parser
       drops words until ``in_first`` is high.
     - The FIFO read side and the egress are reset, so ``eg_valid``,
       ``eg_i`` and ``eg_q`` are 0. Because the core is stopped after the
       reset, no sample follows until a TIMING packet starts it.
   * - ``uc_rst_n`` alone
     - The FIFO write side is in reset and takes no sample, so the core
       stalls. No step is made, the frame timeline slips by the length of
       the stall and the frame alignment given by the last TIMING packet
       is lost. Ingress, stores and settings are unaffected. Samples in the
       FIFO are lost.
     - ``eg_valid`` is low. After the release the read side waits until
       the FIFO holds at least 8 samples, then resumes the one-in-four
       cadence.
   * - Both
     - As ``rst_n`` alone
     - As ``rst_n`` alone

While ``rst_n`` is low, ``in_ready`` and ``in_req`` are low and no word is
taken. ``in_ready`` and ``in_req`` (``5'b11111``) rise together at the third
or fourth ``clk`` edge after ``rst_n`` rises. A word offered in the first
cycle after the release is taken only when ``in_ready`` is high in that
cycle. ``eg_valid`` is low while ``uc_rst_n`` or ``rst_n`` is low.

4 Packet format
===============

4.1 Framing
-----------

Every packet is one header word with ``in_first`` high, followed by its
payload words with ``in_first`` low. Words may be spaced by any number of
cycles with ``in_valid`` low. The header fields are given in the table
below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - Type
   * - [27:24]
     - Channel
   * - [23:16]
     - Index
   * - [15:0]
     - Length in payload words

A header is decodable only when its type, channel, index and length match one
row of the next table exactly.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 10 10 50

   * - Type
     - Name
     - Channel
     - Index
     - Length
     - Payload
   * - 1
     - CONFIG
     - 0
     - 0
     - 11
     - Registers 0 to 10 in order (section 5)
   * - 2
     - DAB_CELLS
     - 0
     - 2 to 76
     - 96
     - Bits of DAB symbol l = index. Bit p(l,n) of logical carrier n is word n/32, bit n%32, for
       n = 0 to 1535 (words 0 to 47), and p(l,n+1536) is word 48+n/32, bit n%32
   * - 3
     - DRM_FRAME
     - 0 to 3
     - 0
     - 1024
     - 8,192 cells of 4 bits for channel c. Cell i is word i/8, bits [4(i%8)+3 : 4(i%8)].
       Bits 1:0 of cell 8191 (bits 29:28 of word 1023) give the frame's position 0 to 3
       in its transmission super frame
   * - 4
     - TWIDDLE
     - 0
     - 0
     - 512
     - Entry k = 0 to 511: [31:16] round(32767 cos(2πk/2048)), [15:0] round(32767 sin(2πk/2048))
   * - 5
     - KERNEL
     - 0
     - 0
     - 512
     - Cancellation kernel sample j = 0 to 511, I in [31:16], Q in [15:0]
   * - 6
     - PRS
     - 0
     - 0
     - 96
     - Phase reference value m(n) of logical carrier n in word n/16, bits [2(n%16)+1 : 2(n%16)]
   * - 7
     - TIMING
     - 0
     - 0
     - 2
     - Word 0: [31] run, [18:0] DAB start position (0 to 393,215). Word 1: [18:0] DRM+ start position (0 to 409,599)

Payload bits not named in the table are ignored.

4.2 Parsing rules
-----------------

The parser applies these rules to the words in the order they are taken:

* After a reset, and after a header that cannot be decoded, every word is
  dropped until a word with ``in_first`` high arrives. That word is parsed
  as a header.
* A word with ``in_first`` high where a payload word was expected ends the
  current packet, which is then cut short, and is parsed as the next header.
* Words with ``in_first`` low after the declared length are dropped.
* A packet that is cut short has the outcomes in the table below.

.. list-table::
   :header-rows: 1

   * - Packet cut short
     - Outcome
   * - CONFIG
     - Nothing is committed, the pending registers keep their values
   * - DAB_CELLS, DRM_FRAME
     - The store stays empty and its ``in_req`` bit rises again
   * - TWIDDLE, PRS
     - The table is left partly written (tables are always reloaded whole)
   * - KERNEL
     - The table is left partly written and stays invalid (section 9)
   * - TIMING
     - Nothing happens

A TIMING packet with a start position beyond its frame (DAB at least 393,216,
DRM+ at least 409,600) is taken off the stream and has no effect.

4.3 Flow control
----------------

The ingress holds up to four words ahead of the parser, so ``in_ready`` is a
register output and can stay high for a continuous stream. It falls when the
buffer fills, which happens while a write waits for a memory that a mapper is
using, or while a KERNEL payload waits for the peak reducer (section 9). A
DAB_CELLS word waits for the DAB mapper for at most 4 ``clk`` cycles and a
DRM_FRAME word for the DRM+ mapper for at most 15, so ``in_ready`` is low for
at most that long at a time. A packet that the block does not take (an
unrequested cell packet, a table packet while running) is still taken off
the stream at full rate and discarded, so it never stalls the stream.

5 Configuration registers
=========================

The registers are written only by a complete CONFIG packet. Its eleven words
are staged and copied into the pending register set in one cycle after the
last word is parsed, so the pending set never holds a mix of two packets.
Each item is then adopted by the unit that uses it at the point given in
the table, and an item changed mid-frame therefore takes effect at its next
adoption point.

.. list-table::
   :header-rows: 1
   :widths: 6 16 34 6 38

   * - Addr
     - Name
     - Bits
     - Reset
     - Adopted at
   * - 0
     - CONTROL
     - [0] dab_enable, [4:1] drm_enable[3:0], [8] peak_enable
     - 0
     - dab_enable at the DAB frame start, drm_enable at the build of DRM+
       symbol 0, peak_enable at the next window quarter boundary
   * - 1
     - DAB_OFFSET
     - [10:0] NCO frequency word in units of 2 kHz, modulo 2048
     - 0
     - DAB frame start
   * - 2 to 5
     - DRM_OFFSET0 to 3
     - [10:0] as DAB_OFFSET, for channel 0 to 3
     - 0
     - Build of DRM+ symbol 0
   * - 6
     - DRM_MODE
     - [c] 1 for 16-QAM on channel c, 0 for 4-QAM
     - 0
     - Build of DRM+ symbol 0
   * - 7
     - DAB_LEVEL
     - [31:16] axis level A, [15:0] diagonal level D, both signed
     - 0
     - DAB frame start
   * - 8
     - DRM_LEVEL
     - [31:16] 4-QAM level a, [15:0] 16-QAM unit level b, both signed
     - 0
     - Build of DRM+ symbol 0
   * - 9
     - DRM_PILOT
     - [15:0] level P of the time and gain reference cells, signed. Boosted
       gain and AFS reference cells take levels derived from P (specification,
       section 4.3.2.1)
     - 0
     - Build of DRM+ symbol 0
   * - 10
     - PEAK_THRESHOLD
     - [15:0] amplitude threshold T, unsigned, 0 for no reduction
     - 0
     - Next window quarter boundary

The build of DRM+ symbol 0 of a frame starts at the start of symbol 39 of the
frame before. The drm_enable bits, DRM_OFFSET0 to 3, DRM_MODE, DRM_LEVEL and
DRM_PILOT are adopted there together and stay with that frame to its end, so
a frame is never played with two sets. A CONFIG packet committed during
symbol 39 therefore takes effect with the frame after the next one.

The NCO word sets the centre of a signal at word × 2 kHz, with words from 1024
up meaning negative offsets. The halfband interpolator passes only the band
near the centre cleanly, so the words must stay in the ranges below. Outside
them the halfband image of the signal rises, to about −18 dB at 1.8 MHz.

.. list-table::
   :header-rows: 1

   * - Register
     - Legal words
     - Signal centre
   * - DAB_OFFSET
     - 0 to 384, 1664 to 2047
     - Within ±768 kHz
   * - DRM_OFFSET0 to 3
     - 0 to 744, 1304 to 2047
     - Within ±1.488 MHz

6 Cell stores and requests
==========================

6.1 DAB symbols
---------------

The DAB store has two slots. Symbol l is kept in slot l mod 2. The block
expects the symbols in the order 2, 3, ..., 76, 2, ... and keeps an
expected symbol number, which is 2 after a reset and after a TIMING packet
that arrives while running (section 7). The number advances by one when the
expected symbol is stored completely. When the build of symbol l finds it
late (6.2), the number becomes l + 1, unless it already lies 0 to 37 symbols
ahead of l + 1 in the cyclic order, so a late report never moves it back.

``in_req[0]`` is high while no DAB packet is being taken and the slot of the
expected symbol is free. A DAB_CELLS packet is taken only if ``in_req[0]``
was high in the cycle its header was accepted and its index equals the
expected symbol number. Every other DAB_CELLS packet is taken off the stream
and discarded. When a header is taken, ``in_req[0]`` is low in the next
cycle, so the encoder sees it low before it can choose another packet. It
rises again when another complete symbol can be stored.

The build of symbol l starts at the start of symbol l−1 (symbol 2 at the
end of the null symbol). A slot is freed when the mapper has read its
cells, shortly after its build starts. The encoder therefore has from the
build start of symbol l−2 to the build start of symbol l to deliver symbol
l, about two symbol periods of 5,104 steps. The phase reference symbol is
built from the PRS table and needs no cells.

6.2 Late DAB symbol
-------------------

If the slot does not hold symbol l when its build starts, the symbol is
late. It is built from all-zero bits, so every carrier advances its phase by
π/4 and the differential phase stays continuous. Symbol l is discarded
wherever it is. A packet for l that is still arriving is taken off the
stream without being stored, even when half received, and a copy of l that
completes at or after the build start is removed from its slot. Symbol l is
therefore never played a frame later.

6.3 DRM+ cell frames
--------------------

Each DRM+ channel has one cell frame store. ``in_req[c+1]`` is high while
the store of channel c is empty and no frame for it is being taken. A
DRM_FRAME packet for channel c is taken only if ``in_req[c+1]`` was high in
the cycle its header was accepted, otherwise it is discarded.
``in_req[c+1]`` is low in the cycle after a taken header.

In releases 1.0 and 1.1 the block keeps no count of transmission super
frames (section 10.3 gives the count of ECO 1). The encoder writes
the position of each frame into its last cell, so the four frames of a super
frame carry 0, 1, 2 and 3 in turn for every channel. The AFS reference cells
are placed in symbol 4 of position 0 and symbol 39 of position 3, and the
number of data cells depends on the position. The block takes the position as
sent and does not check the sequence.

At the build of symbol 0 of a frame each store is either taken or emptied.
A channel plays the frame only if its drm_enable bit is set at that moment
and its cell frame was complete when the build started. Otherwise the store
is emptied (a frame still arriving is discarded to its end) and the channel
is silent for the whole frame. A taken store is freed when symbol 39 has
been mapped, which is early in symbol 38 of the frame that it plays.

The next frame of a channel can therefore be sent once symbol 39 of the
frame being played has been mapped, and it must be complete before the start
of symbol 39 of that frame, when its own symbol 0 is built. This window is
one DRM+ symbol of 10,240 steps (2.5 ms), less up to 17,500 ``clk`` cycles
of mapping. A frame that misses it is discarded, and
the encoder sends the next one when ``in_req[c+1]`` rises again.

7 TIMING packet, start and stop
===============================

7.1 Start
---------

A TIMING packet with run = 1 received while the block is stopped starts the
frame timer at the DAB position Pd and the DRM+ position Pr. The first step
made is step Pd of the DAB frame and step Pr of the DRM+ frame, and
positions then advance by one per step. The start also clears the
interpolator history and the NCO phases, marks every quarter of the peak
reduction window invalid and restarts the window at word 0 with the first
composite sample of the new run.

Every signal is silent until it reaches its next frame start. For DAB a
start at position 0 is a frame start, and the phase reference symbol is
built during the null symbol, so every DAB frame that starts at or after the
start plays in full. A DRM+ channel first plays the frame whose symbol 0
build (at position 399,360 of the frame before) came at or after the start.
The examples below follow from this rule.

.. list-table::
   :header-rows: 1

   * - Pr
     - First DRM+ frame played
   * - 0
     - The frame that starts 409,600 steps after the start. The frame that
       starts at once is silent.
   * - 399,360
     - Symbol 0 is built at once and the frame plays from its start 10,240
       steps later.
   * - 399,361
     - The frame that starts 419,839 steps after the start. The frame that
       starts after 10,239 steps is silent.

The DRM+ NCO words are 0 while a DRM+ frame is silent after a start.

Cells stored while stopped are kept by a start, so the encoder can load the
first DAB symbols and DRM+ frames before it sends the TIMING packet.

7.2 Stop and restart
--------------------

A TIMING packet received while running stops the steps at once. With run = 0
the block then stays stopped. With run = 1 it starts again as in 7.1 once
the following clean-up has finished:

1. Build jobs that have not started are dropped, and jobs already running
   on the mappers or the IFFT run to their end.
2. Every cell store is emptied and the expected DAB symbol number is set to
   2.
3. ``in_req`` is ``5'b00000`` from the second cycle after the TIMING
   packet is parsed until the clean-up ends, then rises to ``5'b11111``,
   except that the bit of a cell packet still arriving can stay low until
   its last word. It rises at most 8,227 ``clk`` cycles after the TIMING packet
   is parsed.

The symbol buffers keep their play and build roles through the clean-up.
A job dropped half way leaves its buffer partly written, but every buffer
is built again after the start before it plays. Composite samples of steps
made before the stop still leave through the old window, and the window
restarts after the last of them. A run of n steps gives exactly 2n samples
at the egress. Its last 1,024 composite samples, still in the window, never
leave.

A cell packet whose header follows such a TIMING packet in the stream is
discarded, even if its ``in_req`` bit was still high when its header was
accepted. The encoder should wait for ``in_req`` to rise before sending
cells again. The composite stream pauses during the clean-up, so the
upconverter sees underflow (``eg_valid`` low) for about as long.

7.3 Table loading
-----------------

TWIDDLE and PRS packets are taken only while the block is stopped. From a
TIMING packet received while running until the last job of the clean-up of
7.2 has finished they are taken off the stream and discarded, as they are
at every other time. After a TIMING packet with run = 0 the block is
stopped once ``in_req`` has risen again. A TWIDDLE or PRS packet whose
header is accepted within 8 ``clk`` cycles before ``in_req`` rises can be
taken or discarded. The order is free. KERNEL packets are taken at any time
(section 9).

8 Output
========

The read side starts after a reset of either domain when the FIFO holds at
least 8 samples. From then on it presents one sample in every fourth
``uc_clk`` cycle, with ``eg_valid`` high for that one cycle, and ``eg_i``
and ``eg_q`` hold their values until the next sample. If the FIFO is empty
in a slot, ``eg_valid`` stays low in that slot (underflow) and the slot grid
continues unchanged.

The peak reducer delays the composite by exactly 1,024 samples, and after a
start its window is invalid, so the first 1,024 composite samples after every
start are zero. Signals that have not yet reached their frame start add
zeros of their own (section 7.1). While the block is stopped no samples are
produced and every slot is an underflow. Samples written since a reset of
either domain wait until the FIFO holds 8, so up to 7 samples of a run
stopped before that leave at the head of the next run.

9 Concurrent requests
=====================

Where two requests can meet on one memory or setting, the outcome is fixed
as in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - TWIDDLE packet while the IFFT reads the table
     - Cannot happen. The table is written only while stopped, and no IFFT
       job runs then. While running the packet is discarded.
   * - PRS packet while the DAB mapper reads it
     - As TWIDDLE, the PRS table is written only while stopped.
   * - KERNEL packet while the peak reducer reads the kernel
     - The header is taken at once. The payload waits (``in_ready`` can
       fall) until the correction passes of the current window quarter have
       finished, which can take up to one quarter (256 samples), and no new
       pass starts until the last kernel word is written. Samples of
       that time leave without correction. Samples are never delayed or
       lost by a kernel load.
   * - KERNEL packet cut short
     - The kernel is valid only from the last word of a complete KERNEL
       packet to the next KERNEL header. It is invalid after a reset. No
       correction pass starts while it is invalid, so a cut packet stops
       peak reduction until a complete KERNEL packet has been loaded.
   * - DAB_CELLS or DRM_FRAME packet for a store that a mapper reads
     - Cannot happen. A slot or store is written only while it is free
       (``in_req`` high at the header) and read only once complete. The
       cell write and the mapper share the memory port with the mapper
       first, so the stream can stall but no data is mixed.
   * - DAB symbol completed within a few cycles of its build start
     - Either the build finds it and plays it, or the symbol is late (6.2),
       the build uses all-zero bits and the symbol is discarded from its
       slot. Which one depends on the cycle and the order is free.
   * - DRM+ frame completed at the moment symbol 0 is built
     - The frame is discarded and the channel is silent for that frame.
       This holds for a frame whose last word is accepted within 8 ``clk``
       cycles plus any stall of the stream before the build. The order is
       free there.
   * - CONFIG changed mid-symbol or mid-frame
     - The pending set changes in one cycle and each item takes effect at
       its next adoption point (section 5). Symbols and frames that are
       being built or played keep the values adopted for them.
   * - CONFIG committed near an adoption point
     - The adoption takes either the complete old or the complete new set.
       Which one depends on the words still buffered ahead of the parser,
       so the order is free for a packet whose last word is accepted within
       8 ``clk`` cycles plus any stall of the stream before the step that
       holds the adoption point.
   * - PEAK_THRESHOLD or peak_enable changed mid-quarter
     - The running quarter keeps its values, the new ones apply from the
       next quarter boundary.
   * - TIMING packet while running
     - Stop and clean-up as in 7.2, then stop or restart.
   * - TIMING packet while stopped with run = 0
     - No effect.
   * - A second TIMING packet during the clean-up of 7.2
     - The last one parsed before the clean-up ends decides between stop
       and restart and the positions. One whose last word is accepted
       within 8 ``clk`` cycles before ``in_req`` rises can be parsed after
       the end, and then stops the run just started, with a clean-up of its
       own.
   * - Reset of one domain during a transfer between the clocks
     - The FIFO is emptied on both sides, samples in it are lost, and no
       partial sample reaches ``eg_i``, ``eg_q``. The read side waits for
       8 samples again (section 3.2).
   * - DAB and DRM+ builds waiting for the IFFT together
     - Internal, the DAB transform runs first. The order is not visible at
       the ports, because both builds finish well inside their symbol.

10 DRM+ frame structure of ECO 1
================================

ECO 1 makes the DRM+ channels follow the frame structure of ETSI ES 201 980
(Digital Radio Mondiale (DRM); System Specification) for robustness mode E.
The block places the FAC, SDC and MSC cells of each frame at the positions of
the standard and counts the position of every frame in its transmission super
frame. The ports, the packet framing, the header of the DRM_FRAME packet
(type 3, channel 0 to 3, index 0, length 1024), ``in_req`` and the frame
window of section 6.3 do not change. The cell positions and the cell counts
are derived in section 10 of the block specification.

10.1 DRM_FRAME payload
----------------------

Cell i of the payload is word i/8, bits [4(i%8)+3 : 4(i%8)], as in section
4.1. The encoder sends the cells of each channel of the frame in the order of
symbol, then carrier, in the regions given below, where f is the position of
the frame in its super frame.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cells
     - Content
   * - 0 to 243
     - The 244 FAC cells of the frame
   * - 244 to 244 + M − 1
     - The M MSC cells of the frame in transmission order, after the cell
       interleaving and the super frame mapping of ES 201 980, clauses 7.6
       and 7.7. M is 6,738, 7,715, 7,715 and 7,674 for f = 0 to 3, and the
       last two MSC cells of f = 3 are the dummy cells of clause 7.7
   * - 7,255 to 8,190
     - The 936 SDC cells of the super frame, for f = 0 only
   * - 8,191
     - Bits 1:0 give f, bits 3:2 are ignored

Cells outside these regions are ignored (6,982 to 7,254 for f = 0, and
7,959 or 7,918 to 8,190 for f = 1 to 3). Each cell is mapped with the
constellation of its channel. A FAC cell is always 4-QAM at level a of
DRM_LEVEL. An SDC cell is 16-QAM at level b when SDC_MODE bit c is set and
4-QAM at level a otherwise, and an MSC cell follows DRM_MODE bit c in the
same way.

10.2 DRM_MODE register
----------------------

DRM_MODE (address 6) gains the SDC_MODE field in bits 7:4, which releases 1.0
and 1.1 ignore. The register is described below.

.. list-table::
   :header-rows: 1
   :widths: 6 16 34 6 38

   * - Addr
     - Name
     - Bits
     - Reset
     - Adopted at
   * - 6
     - DRM_MODE
     - [c] 1 for 16-QAM MSC cells on channel c, 0 for 4-QAM. [4+c]
       SDC_MODE, 1 for 16-QAM SDC cells on channel c, 0 for 4-QAM
     - 0
     - Build of DRM+ symbol 0

Both fields stay with the frame whose symbol 0 build adopted them, like the
other DRM+ settings of section 5.

10.3 Frame position
-------------------

The block keeps a position count for each channel, made of a valid flag and
an expected position from 0 to 3. The position field of a frame is bits 1:0
of its cell 8191. At the build of DRM+ symbol 0 of a frame (the start of
symbol 39 of the frame before, section 6.3) each channel takes or empties its
store as in release 1.1, and in addition a complete frame whose position field
disagrees with a valid count is not played. The outcomes and the count after
the build are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Channel at the symbol 0 build
     - Count
     - Outcome
     - Count after
   * - drm_enable bit clear
     - Any
     - Silent, store emptied
     - Invalid
   * - Enabled, frame not complete
     - Valid, e
     - Silent, store emptied
     - Valid, e + 1 mod 4
   * - Enabled, frame not complete
     - Invalid
     - Silent, store emptied
     - Invalid
   * - Enabled, complete frame of position f
     - Invalid
     - Played as position f
     - Valid, f + 1 mod 4
   * - Enabled, complete frame of position f
     - Valid, e = f
     - Played as position f
     - Valid, f + 1 mod 4
   * - Enabled, complete frame of position f
     - Valid, e ≠ f
     - Silent, store emptied
     - Invalid

A silent frame is silent on all its 40 symbols, and ``in_req[c+1]`` rises
for the next frame as for a late frame (section 6.3). A frame that is late
keeps the count running, so the encoder continues with the position that
follows in time. The cases below follow from the table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Positions sent
     - Frames played
   * - 0, 1, 2, 3, 0
     - All, as sent
   * - 0, 1, 1, 3 (a wrong position)
     - 0 and 1, the third frame is silent, 3 is played and the count
       follows it
   * - 0, 1, 3, 0 (a skipped position)
     - 0 and 1, the third frame is silent, 0 is played and the count
       follows it
   * - 0, 1, late, 3
     - 0, 1 and 3, the late frame is silent
   * - 2, 3, 0 after a start
     - All. The first frame is played as position 2, without SDC cells and
       without AFS references

The count is invalid after a reset (``rst_n``) and after every TIMING packet
that the block acts on, whose clean-up empties every store (section 7.2), so
the first frame that a channel plays after either takes its position from
the encoder. A TIMING packet with a start position beyond its frame has no
effect (section 4.2) and leaves the count as it is. The drm_enable bit is
read only at the build of DRM+ symbol 0: a channel whose bit is clear there
loses its count, and a bit cleared and set again between two such builds
leaves it. DRM_OFFSET, DRM_MODE,
DRM_LEVEL and DRM_PILOT leave the count alone. A reconfiguration of the
multiplex (ES 201 980, clause 6.2.4) that changes a constellation must reach
the block with the frame of position 0 that starts the new super frame, so
its CONFIG packet is committed before the start of symbol 39 of the frame of
position 3 and after the start of symbol 39 of the frame before it
(section 5).

10.4 Concurrent requests
------------------------

ECO 1 adds the outcomes below to the table of section 9.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - DRM_FRAME packet of a channel completed at the moment its symbol 0 is
       built
     - As in section 9, the frame is discarded and counts as not complete
       (late), so a valid count advances
   * - DRM_FRAME packet cut short
     - The store stays empty and keeps no position field. The frame counts
       as not complete
   * - CONFIG packet that clears or sets a drm_enable bit near the symbol 0
       build
     - The build takes the complete old or the complete new set (section
       9), and the count follows the row of the table of section 10.3 for
       the set taken
