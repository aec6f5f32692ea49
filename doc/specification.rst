.. ============================================================================
.. specification.rst : Aoede-MOD block specification
.. ============================================================================

=========================
Aoede-MOD specification
=========================

1 Design
========

Aoede-MOD modulates one DAB ensemble in transmission mode I and up to four
DRM+ channels in robustness mode E, and sums them into one complex composite
at 8.192 Msps for the upconverter of a Band III exciter. It is one flat block,
``aoede_mod``, in IHP SG13G2 with ten SRAM macros and about 64,000 logic
cells at four MAC lanes (section 7.8). The core clock ``clk`` runs at
103 MHz. Samples leave on the upconverter clock ``uc_clk`` at 32.768 MHz, one
every four cycles.

The block is hardened flat. A partition boundary would cut the symbol-buffer
buses that the IFFT, the MAC engine and the peak reducer share, so sign-off
has one level and flat timing across a hierarchy does not apply.

The ports, packets and registers are specified in the interface document.
This document gives the function, the arithmetic and the physical design.

1.1 Standards
-------------

The DAB signal follows ETSI EN 300 401 (Radio broadcasting systems; Digital
Audio Broadcasting to mobile, portable and fixed receivers), clause 14, for
transmission mode I. The DRM+ signal follows ETSI ES 201 980 (Digital Radio
Mondiale; System Specification) for robustness mode E, with the
simplifications stated in section 4.3.3. Coding, multiplexing and time
interleaving stay upstream in the encoder.

Sections 4.3.2 and 4.3.3 describe the DRM+ mapper of releases 1.0 and 1.1.
ECO 1 changes the DRM+ frame structure, the mapper and the frame timer as
given in section 10, and every other section applies to it as written.

2 Data flow
===========

Data moves west to east through the units below. Each unit is one module, or
a few, in its own files.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Modules
     - Function
   * - Ingress
     - ``ingress``
     - Parses packets, writes the configuration registers, the tables and the
       cell stores, and raises ``in_req``
   * - Frame timer
     - ``frame_timer``
     - Counts 4.096 Msps steps, keeps the DAB and DRM+ symbol and frame
       positions, starts the build jobs and swaps the symbol buffers
   * - DAB mapper
     - ``dab_mapper``
     - Phase reference, QPSK mapping, frequency interleaving and differential
       modulation per carrier
   * - DRM+ mapper
     - ``drm_mapper``
     - 4-QAM and 16-QAM mapping, reference cells. Releases 1.0 and 1.1
       interleave the data cells within a transmission frame. ECO 1 places
       the FAC, SDC and MSC cells of the standard and does no cell
       interleaving (section 10.2)
   * - IFFT
     - ``ifft``, ``ifft_butterfly``
     - Memory-based in-place IFFT with radix-8 and radix-4 passes
   * - Symbol store
     - ``symbol_store``
     - Port routing and ping-pong roles of the four symbol macros
   * - MAC engine
     - ``mac_engine``, ``mac_lane``
     - Cyclic polyphase interpolation to 4.096 Msps, one NCO per signal, sum,
       halfband to 8.192 Msps
   * - Peak reducer
     - ``peak_reducer``
     - Joint tone reservation on the composite with the cancellation kernel
   * - Egress
     - ``egress_fifo``, ``egress``
     - Asynchronous FIFO to ``uc_clk``, one sample every four cycles
   * - Wrappers
     - ``sram_sp_1024x64``, ``sram_sp_512x32``, ``sram_dp_1024x32``,
       ``clock_gate``, ``sync_cell``, ``reset_sync``
     - Macros, clock gates and synchronizers

The symbol buffers are double buffered per signal class. While the MAC engine
plays one DAB buffer and one DRM+ buffer, the mappers and the IFFT build the
next symbols in the other two. At each symbol boundary the roles swap and the
build of the following symbol starts at once, because the interpolator reads
only the symbol that is playing.

3 Rates and schedule
====================

3.1 Signal parameters
---------------------

A step is one sample period at 4.096 Msps. The two signals have the
parameters below, with sample counts at 4.096 Msps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Parameter
     - DAB mode I
     - DRM+ mode E
   * - IFFT size and passes
     - 2048, radix 8, 8, 8, 4
     - 512, radix 8, 8, 8
   * - Active carriers
     - 1536
     - 213 per channel
   * - IFFT output rate
     - 2.048 Msps
     - 227.56 ksps
   * - Interpolation to 4.096 Msps
     - 2
     - 18
   * - Useful part, guard, symbol (steps)
     - 4096, 1008, 5104
     - 9216, 1024, 10240
   * - Frame (steps)
     - null symbol of 5312 and 76 symbols, 393,216 (96 ms)
     - 40 symbols, 409,600 (100 ms)

3.2 Step and sample rate
------------------------

The MAC engine makes one step in 24 core cycles and emits two composite
samples per step, so the core can supply one composite sample every 12
cycles (8.583 Msps at 103 MHz). The upconverter takes 8.192 Msps, one sample
per 122.07 ns, which is 12.57 cycles of the 9.708 ns core period. The core is
therefore 4.8% faster than the output, and the egress FIFO holds it back to
the upconverter's rate (section 3.5). The testbench measures 12.000 core
cycles per sample when the FIFO does not hold the core back (section 9.4).

3.3 Build budget per symbol
---------------------------

A DAB symbol lasts 5,104 x 24 = 122,496 cycles and a DRM+ symbol
10,240 x 24 = 245,760 cycles. An IFFT pass reads and writes every word once
at one sample per cycle, so an IFFT of N points with P passes takes P N
cycles plus 31 (section 4.4.6). The budgets and the job lengths of the RTL
are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Job
     - Budget (cycles)
     - RTL (cycles)
     - Section
   * - DAB mapper
     - 2,600
     - 1,548 to 1,550
     - 4.3.1.6
   * - IFFT of 2048 points
     - 8,200
     - 8,223
     - 4.4.6
   * - DRM+ mapper, one channel
     - 1,000
     - 443 to 734
     - 4.3.2.6
   * - IFFT of 512 points
     - 1,550
     - 1,567
     - 4.4.6

A DAB build is the mapper job followed by the IFFT of 2048 points. A DRM+
build is, for each of up to four channels, the mapper job followed by an IFFT
of 512 points. The two chains share the one IFFT, and the DAB transform goes
first when both wait (section 4.2.2.2). The worst case is a DRM+ build that
starts together with a DAB build, and its budget is derived in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Build
     - Alone (cycles)
     - Worst wait (cycles)
     - Share of its symbol
   * - DAB, mapper then IFFT 2048
     - 2,600 + 8,200 = 10,800
     - 1,550 (one DRM+ IFFT)
     - 10.1%
   * - DRM+, four channels of mapper then IFFT 512
     - 4 x (1,000 + 1,550) = 10,200
     - 8,200 (one DAB IFFT)
     - 7.5%

The share is the build and its worst wait over the symbol,
(10,800 + 1,550) / 122,496 for DAB and (10,200 + 8,200) / 245,760 for DRM+.

The frame timer's unit testbench (``tests/unit/frame_timer``, deadline run)
measured 12,223 cycles for the slowest DAB build and 15,743 cycles for the
slowest DRM+ build of four channels, with the budgeted job lengths over one
DRM+ frame and one DAB frame. Both stay far inside the symbol, so a build is
complete before its buffer starts to play. The margin also covers a MAC
engine that is held back by the egress FIFO, which only lengthens the
symbol. With the RTL lengths the IFFT is busy 8,223 / 122,496 + 4 x 1,567 /
245,760, about 9.3% of the time.

3.4 Peak pass budget per quarter
--------------------------------

The peak reducer works in quarter periods of 256 composite samples
(section 4.6.1). At the fastest composite rate of one sample per 12 cycles a
quarter period lasts 256 x 12 = 3,072 cycles. The engine work of one period
without stalls is bounded in the table below.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Step
     - Cycles
     - Note
   * - Start after the first slot
     - 1
     -
   * - Scan of the centre quarter
     - 256
     - one address per cycle
   * - Loop drain and detector
     - 10
     - stages 0 to 8 plus the empty check, 8 when the sweep ends outside
       the centre
   * - Square root, check, division, last accumulation
     - 35
     - 1 + 16 + 1 + 15 + 2
   * - Pass
     - 512
     - one address per cycle
   * - Per pass with its scale
     - 557
     - 512 + 10 + 35
   * - Period, scan and four passes
     - 2495
     - 1 + 256 + 45 + 3 x 557 + 512 + 10

Each composite slot stalls the address stream by one cycle, at most 256 per
period, so a period needs at most 2,751 cycles. This leaves 321 of the 3,072
cycles, and four passes therefore fit in a quarter period at the fastest
composite rate. The measured figures are given in section 4.6.5.

3.5 Egress FIFO depth and start level
-------------------------------------

The egress FIFO has 16 entries, and the egress starts after a reset once 8
samples are in it. Because the core supplies one sample per 12 cycles and
the upconverter takes one per 12.57 cycles (section 3.2), the FIFO fills in
operation, ``wr_ready`` holds the core back and the level stays near 16.

A written sample reaches the read side one to three ``uc_clk`` cycles after
its write (30.5 to 91.6 ns), through the two synchronizer flops. A pop
reaches the write side two to three ``clk`` cycles later (19.4 to 29.1 ns).
This is less than one sample period, so the full flag costs at most one
entry of headroom.

The start level must cover the longest gap in the core's supply. The MAC
engine delivers two samples per 24-cycle step, a sample holds the peak
reducer for nine cycles (section 4.6.4), no correction pass holds a slot
(section 3.4), and a kernel load never stalls the composite. The longest gap
is therefore about 33 cycles, under three egress samples. Eight samples
bridge 977 ns (100 core cycles). From then on the faster core raises the
level toward 16, which bridges about 190 cycles. The depth of 16 is the
start level plus as many entries of headroom, and a power of two for the
Gray pointers.

3.6 Memory access time
----------------------

The slow-corner access time of the macros is 6.4 ns (512x32) to 7.5 ns
(two-port 1024x32). With the 5% late derate of section 8.1 the longest
access becomes 7.88 ns, and with the setup uncertainty of 0.292 ns it leaves
1.54 ns of the 9.708 ns period (2.70 ns for the 512x32 macros) for the wire
to the first register, its setup time and the clock skew. No logic can
therefore stand between a macro output and its register (section 5).

4 Units
=======

.. include:: parts/ingress.rst
.. include:: parts/frame_timer.rst
.. include:: parts/mappers.rst
.. include:: parts/ifft.rst
.. include:: parts/mac_engine.rst
.. include:: parts/peak_reducer.rst
.. include:: parts/egress.rst

5 Memories
==========

Every macro is the kit's, with its BIST inputs tied inactive and ``A_DLY``
and ``B_DLY`` tied to 1. The read data of each macro goes straight into a
register in its wrapper with no logic in front of it, because the access time
leaves too little of the period for any (section 3.6). Each wrapper gates its
macro clock with the request, so a macro is clocked only in cycles with an
access. Every register that drives a macro pin or the enable of a macro
clock gate is reset synchronously, and each unit clock gate in front of
such registers stays open in reset, so an ``rst_n`` assertion moves the
macro pins only at a ``clk`` edge. A write enable also needs the write
request, so no reset can start a write.

The table lists every macro instance and its content.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Instance
     - Macro
     - Content
   * - ``u_symbol_dab0``, ``u_symbol_dab1``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - One DAB symbol, 2048 samples of 16-bit I and Q, two per word
   * - ``u_symbol_drm0``, ``u_symbol_drm1``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - One symbol of each DRM+ channel, 256 words per channel
   * - ``u_cellframe0``, ``u_cellframe1``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - DRM+ cell frames of channels 0 and 1, and 2 and 3, 512 words per
       channel, sixteen 4-bit cells per word
   * - ``u_dabcell``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Two DAB symbols of cells, the differential phase of 1536 carriers in
       logical order, and the phase reference table
   * - ``u_twiddle``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Quarter wave of exp(j 2 pi k / 2048), k = 0 to 511
   * - ``u_kernel``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Cancellation kernel, 512 composite samples
   * - ``u_window``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - Peak-reduction window, four quarters of 256 composite samples

Word layouts are given with each unit in section 4. A complex sample is 32
bits, I in bits 31 to 16 and Q in bits 15 to 0, both signed. The even sample of
a 64-bit word is in bits 31 to 0.

6 Clocks, resets and test
=========================

6.1 Clocks
----------

The core clock ``clk`` and the upconverter clock ``uc_clk`` are asynchronous
in functional operation, and the egress FIFO is the only data crossing
between them. In scan shift the tester drives both from one source. The
periods, the modes and the uncertainties are given in section 8.1.

6.2 Resets
----------

Each reset is asserted asynchronously and released through its own
synchronizer, which ``test_mode`` bypasses. ``rst_n`` resets the core.
Either reset clears the read side of the egress FIFO at once. ``rst_n`` also
clears the write side at once, and ``uc_rst_n`` clears it through a two-flop
synchronizer of ``clk``, so samples in the FIFO are lost. While a domain is
in reset its ports accept nothing. ``in_ready`` and ``in_req`` are low
during the core reset, and ``eg_valid`` is low during either reset. Each
reset must be held low for at least four ``uc_clk`` periods (123 ns), which
covers the two synchronizer stages of both clocks and the FIFO pointers
behind them.

6.3 Test
--------

Scan is full, over eight chains of nearly equal length. The ``uc_clk`` flops
share chain 7 with ``clk`` flops behind a lockup latch. Every clock gate is
``sg13g2_slgcp_1`` inside ``clock_gate``, with its test enable on ``scan_en``.
Coarse gates stand in the RTL for each unit that idles and for each memory
port, and synthesis gates register banks of eight bits or more (section 7.7).

7 Physical design
=================

.. include:: parts/floorplan.rst

8 Timing constraints
====================

.. include:: parts/constraints.rst

9 Verification
==============

.. include:: parts/verification.rst
.. include:: parts/own_checks.rst

10 DRM+ frame structure of ECO 1
================================

ECO 1 is the first change of the block after release 1.1. It makes every
DRM+ channel follow the frame structure of ETSI ES 201 980 (Digital Radio
Mondiale (DRM); System Specification) for robustness mode E. The mapper
places the FAC, SDC and MSC cells at the positions of the standard, maps the
FAC cells in 4-QAM and the SDC cells in a constellation of their own, and the
frame timer counts the position of every frame in its transmission super
frame. The ports, the pins, the packet framing and the packet lengths do not
change. The encoder sends the three channels of a frame in fixed regions of
the DRM_FRAME payload, and the new payload layout, the SDC constellation field
and the position rules are given in section 10 of the interface
specification.

The time, gain and AFS reference cells keep the positions, phases and values
of section 4.3.2.1, and the QAM bit mapping and levels of section 4.3.2.2
apply to every data cell. The job order, the memory ports and the write
order of the build buffer are those of sections 4.3.2.3 to 4.3.2.5.

10.1 Cells of a transmission frame
----------------------------------

Every cell that is not a reference cell is a data cell, and each data cell
belongs to exactly one of three channels:

* **FAC.** ES 201 980, clause 8.5.2.1 (position of the FAC cells in
  robustness mode E), places 244 FAC cells in every frame, in symbols 5 to
  26. Their carriers are given in the table below.
* **SDC.** Clause 8.5.3.1 makes every data cell of symbols 0 to 4 of the first
  frame of a super frame (position 0) an SDC cell. These are 936 cells
  (179, 199, 199, 200 and 159 in symbols 0 to 4).
* **MSC.** Every other data cell is an MSC cell (clause 7.7).

The FAC carriers of symbol s depend on s mod 4 and run in steps of 16 as
listed below. Symbol 26 holds only k = -90, -74 and -58.

============ =============== ============== =================
s mod 4      First carrier   Last carrier   Cells per symbol
============ =============== ============== =================
1            -78             82             11
2            -90             86             12
3            -86             90             12
0            -82             78             11
============ =============== ============== =================

These are the carriers with k = 2 + 4 ((s - 1) mod 4) modulo 16 and
\|k\| <= 90, four carriers below the gain references of the symbol, so no FAC
cell is ever a reference cell. The cell counts of a frame follow for each
position f.

====== ============ ========== ========== ==========
f      Data cells   FAC        SDC        MSC
====== ============ ========== ========== ==========
0      7,918        244        936        6,738
1      7,959        244        0          7,715
2      7,959        244        0          7,715
3      7,918        244        0          7,674
====== ============ ========== ========== ==========

A super frame therefore holds 29,842 MSC cells, the number of available MSC
cells N_SFA that clause 7.7 gives for mode E, of which 29,840 carry the four
multiplex frames of N_MUX = 7,460 cells and N_L = 2 are dummy cells.

10.2 MSC cells and the multiplex frames
---------------------------------------

The cell interleaver of clause 7.6 permutes the 7,460 MSC cells of one
multiplex frame and never FAC or SDC cells. Clause 7.7 strings the four
interleaved multiplex frames of a super frame together, appends the two
dummy cells, and fills the MSC cells of the super frame with them in order
of symbol, then carrier. Because the first frame gives 936 cells to the SDC,
the multiplex frames do not line up with the transmission frames, as the
table below shows for multiplex frames 0 to 3 of a super frame.

======== ============ =================================================
f        MSC cells    Content in transmission order
======== ============ =================================================
0        6,738        Frame 0, cells 0 to 6,737
1        7,715        Frame 0, cells 6,738 to 7,459, then frame 1, cells
                      0 to 6,992
2        7,715        Frame 1, cells 6,993 to 7,459, then frame 2, cells
                      0 to 7,247
3        7,674        Frame 2, cells 7,248 to 7,459, then frame 3, cells
                      0 to 7,459, then the two dummy cells
======== ============ =================================================

Every transmission frame after the first draws on two multiplex frames, and
any output cell of the interleaver can come from any of the 7,460 input cells
of its multiplex frame, so a multiplex frame must be held whole before its
first cell is mapped. The block holds one transmission frame per channel (8,192 cells), so
it cannot hold the two multiplex frames in input order, and position 0 alone
would need 7,460 + 244 + 936 = 8,640 cells. The encoder therefore applies the
cell interleaver of clause 7.6 and the mapping of clause 7.7, dummy cells
included, and sends the MSC cells of each frame in transmission order. The
block places them on the MSC cells of the frame in that order. In ECO 1 the
cell interleaver of section 4.3.2.2 is not used.

This departs from the requirements, which give the mapper the cell
interleaving within a transmission frame. The standard's cell interleaving
works within a multiplex frame, which does not line up with the
transmission frames, and the cell frame macros hold exactly one
transmission frame per channel, so the block cannot do it. The departure
is listed in the design review (section 8).

10.3 Store order and constellations
-----------------------------------

The mapper takes the cells of each channel from the cell frame in the order
of symbol, then carrier. The n-th FAC cell of the frame (n from 0) is stored
cell n, the n-th MSC cell is stored cell 244 + n, and the n-th SDC cell is
stored cell 7,255 + n. Cell 8191 still holds the position field. Stored cell
i is bits 4 (i mod 16) + 3 to 4 (i mod 16) of word i / 16 of the channel's
half of its cell frame macro, as in release 1.1.

Each data cell takes the constellation of its channel, as listed below. The
4-bit cell, the bit mapping and the levels a and b of DRM_LEVEL are those of
section 4.3.2.2.

======== =================================================== ========
Channel  Constellation                                       Level
======== =================================================== ========
FAC      4-QAM always (clause 8.5.2.2)                       a
SDC      16-QAM when SDC_MODE bit c is set, else 4-QAM        b or a
MSC      16-QAM when DRM_MODE bit c is set, else 4-QAM        b or a
======== =================================================== ========

A 16-QAM channel therefore uses both levels. Its 4-QAM cells have the mean
power of its 16-QAM cells when a = round(√5 b), for example a = 11,180 with
b = 5,000.

10.4 Super-frame position
-------------------------

The block keeps a position count for every channel. The count has a valid
flag and an expected position from 0 to 3. The ingress keeps the position
field of each channel's complete frame (bits 1:0 of cell 8191, bits 29:28 of
payload word 1023), and the frame timer decides at the take of the step at
DRM+ position 399,360 (section 4.2.2.3). A channel that is enabled and has a
complete frame plays it when the count is invalid or the position field
equals the expected position. Otherwise it gets ``drm_frame_abort``, its
store is emptied and it is silent for that frame. The outcomes and the count
after the take are given in section 10.3 of the interface specification.

A played frame always carries the position of the count, so the mapper keeps
taking the frame position from cell 8191 in the first cycle of every job
(section 4.3.2.5), and the AFS references, the SDC cells and the cell counts
follow it.

The count is invalid after a reset and after every TIMING packet that the
block acts on, whose clean-up empties every store. A TIMING packet with a
start position beyond its frame has no effect (interface specification,
section 4.2) and leaves the count as it is. A channel whose drm_enable bit is clear at a
take also loses its count. A channel that starts in the middle of a super
frame, after a reset, a TIMING packet or a newly set drm_enable bit, takes
the position of its first played frame from the encoder. The settings that
are adopted at the take (DRM_OFFSET, DRM_MODE with its SDC_MODE field,
DRM_LEVEL and DRM_PILOT) do not touch the count. A reconfiguration of the
multiplex (clause 6.2.4) is timed by the encoder, which commits the CONFIG
packet during the frame before the frame of position 0 that must use it
(interface specification, section 5).

10.5 Unit changes
-----------------

ECO 1 changes three units and adds 32 flops. No port of the block or of a
macro changes.

================ ==============================================================
Unit             Change
================ ==============================================================
``ingress``      Keeps bits 29:28 of payload word 1023 of each taken DRM_FRAME
                 packet per channel (8 flops) and passes them to the frame
                 timer. DRM_MODE is 8 bits wide in the staging and committed
                 registers (8 more flops)
``frame_timer``  Keeps the valid flag and the expected position per channel
                 (12 flops). A channel plays only when the position field
                 agrees with the count, as in section 10.4. The timer adopts
                 DRM_MODE bits 7:4 with bits 3:0 at the same take (4 more
                 flops) and passes them to the mapper
``drm_mapper``   Classes each data cell as FAC, SDC or MSC (section 10.1), reads
                 it from its region (section 10.3) instead of at PI(j), and
                 selects the constellation of its channel
================ ==============================================================

The unit ports that change are listed below. The rest of the port table of
section 4.3.2.4 stays.

===============================  =========================  =============================================
Port                             Release 1.1                ECO 1
===============================  =========================  =============================================
``ingress.drm_frame_position``   none                       2 bits per channel, to ``frame_timer``
``frame_timer.act_drm_mode``     4 bits, to ``drm_mapper``  8 bits, bits 7:4 are SDC_MODE
``drm_mapper.cellframe_r_addr``  word of cell PI(j)         word of the cell in its region (section 10.3)
===============================  =========================  =============================================

The mapper's read address of a data cell follows from three cell counts of
the job's channel: FAC cells, SDC cells and MSC cells already mapped in the
frame. Like the interleaver value of release 1.1 (section 4.3.2.3) they are
cleared by a job for symbol 0 and saved per channel at the end of every job,
so a job for symbol s > 0 is correct only if the channel's previous job was
for symbol s - 1 of the same frame. The counts can also be computed from s
and the frame position, since the FAC and SDC cells of each symbol are
fixed.

A data cell costs one cycle and a reference cell eight, as in release 1.1.
Skipped interleaver values no longer occur, so no job is longer than in
release 1.1 (at most 734 cycles, section 4.3.2.6), and the budget of 1,000
cycles of section 3.3 stays.

10.6 Verification of ECO 1
--------------------------

The reference model maps a frame either as releases 1.0 and 1.1 or as ECO 1.
The frozen cases in ``tests/cases`` are made with the release structure and
stay as they are, and the ECO 1 cases in ``tests/cases/eco1`` are made with
the ECO 1 structure by their own generator (``model/gen_eco1_cases.py``).
A full run of ``model/gen_cases.py`` calls it, so ``make model`` compares
both sets with the checkout.
Each ECO 1 case is a stimulus and a window of at most six symbols of the
expected egress samples, which the testbench compares sample by sample as in
section 9. The constellation and position cases send frames whose cells are
all equal, so that both structures map them alike except for the behaviour
under test. The FAC cases and ``position_next`` send random cells, so that a
cell read from a wrong address shows in the window. The generator checks
that the release structure gives another window for every case. The cases
are listed below with what each one checks.

================== ========================================== =================== ========================================
Case               Stimulus                                   Window              Checked
================== ========================================== =================== ========================================
``fac_16qam``      16-QAM MSC, uniform frame of position 1    Symbols 3 to 6      FAC cells in 4-QAM
``sdc_4qam``       16-QAM MSC and 4-QAM SDC, uniform frame    Symbols 0 to 4      SDC cells in the SDC_MODE constellation
                   of position 0
``msc_order``      Four interleaved multiplex frames, split   Symbols 0 to 5      MSC store order of positions 0 and 1,
                   as in section 10.2, positions 0 and 1 on                       FAC cells of symbol 5
                   channels 0 and 1
``fac_start``      16-QAM MSC, random frame of position 1     Symbols 5 to 10     FAC store address for every s mod 4
``fac_end``        As ``fac_start``                           Symbols 21 to 26    FAC store address, the three FAC cells
                                                                                  of symbol 26
``position_wrong`` Uniform frames of positions 1 and 1        Symbol 39, then     Frame of a wrong position silent
                                                              symbols 0 and 1
``position_skip``  Uniform frames of positions 1 and 3        Symbol 39, then     Frame of a skipped position silent
                                                              symbols 0 and 1
``position_late``  Uniform frame of position 1, none for the  Symbols 0 and 1 of  Count advanced by a late frame
                   next frame, random frame of position 3     the third frame
``position_next``  Random frames of positions 1 and 2         Symbols 0 to 5 of   Frame of the expected position played,
                                                              the second frame    MSC store order of position 2
``workload``       Frozen stream, DAB and four DRM+ channels  Whole run           The four channels under ECO 1
``protocol``       Frozen stream, two DRM+ frames             Whole run           Packet rules under ECO 1
================== ========================================== =================== ========================================

The workload and protocol rows are the frozen streams with the expected
samples of ECO 1, which the same generator writes to ``tests/cases/eco1``.
The frozen runs read them with ``+expect=eco1``, and they end within six
DRM+ symbols. The sign-off takes twelve bench runs, so the nine frozen runs
are kept and the ECO 1 cases share three runs (``+test=eco1 +case=A,B``),
with both resets between cases. Their lengths are given in the table below.

=== ================================================================= =================
Run Cases                                                             Egress samples
=== ================================================================= =================
10  ``fac_16qam``, ``sdc_4qam``, ``msc_order``, ``fac_end``,          1,971,200
    ``position_next``
11  ``position_wrong``, ``position_skip``                             1,763,328
12  ``position_late``, ``fac_start``                                  1,947,648
=== ================================================================= =================

A case passes on the ECO 1 RTL when every compared sample matches, and it
must fail on the RTL of release 1.1. The make fragment ``eco/eco1_bench.mk``
applies ``eco/eco1_bench.patch`` to a copy of the frozen testbench, which
adds the ECO 1 runs and the window, and builds it with Verilator. Its
target ``eco1-bench-frozen`` runs the cases one by one on ``rtl/`` and
passes only when every case fails, and ``eco1-bench`` runs them on the
patched copy and passes only when every case passes. The frozen testbench
and its runs are not changed.
