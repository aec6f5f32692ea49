.. ============================================================================
.. design_review.rst : review findings against the plan and their fixes
.. ============================================================================

=============================
Aoede-MOD design review table
=============================

1 Scope
=======

The plan was reviewed before design work against the requirements alone, by
reading it independently of its writing. Each finding below comes with a
failing case that was worked through step by step. A second review of the plan
added the cases of section 3. Changes that the implementation made to the plan
are listed in section 4 with the cases they answer. Section 6 gives the
sources of the reference figures of C5 and the departures from ES 201 980
that stay open.

Severity is high where the failing case corrupts the output or stops the
block, and medium where it breaks a target or a rarely used path.

2 First review
==============

The table gives each finding, its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The polyphase filter near the start of a symbol needs samples from the
       end of the previous symbol, which the mapper clears within about 1,900
       cycles while the filter still reads it for 3,456 cycles.
     - High
     - The interpolator is cyclic within each symbol's own buffer
       (specification, section 4.5), so no tap ever reads the previous
       symbol. The build of the next symbol starts at the boundary and the
       play-out and the build never share a macro.
     - Bench run ``test=workload``, sample-exact across six DAB and three
       DRM+ symbol boundaries. Assertion in ``frame_timer`` that no build
       job targets the playing buffer.
   * - R2
     - ``rst_n`` pulses alone at word 300 of a DRM+ frame packet. After release
       the parser takes a cell word as a header and later words reach the
       twiddle table.
     - High
     - ``in_first`` marks every header. After a reset or an undecodable header
       the ingress drops words until ``in_first`` is high again.
     - Bench runs ``test=protocol`` (unknown and truncated headers, tables
       and registers unchanged, next packet taken) and ``test=core_reset``
       (core reset mid-packet).
   * - R3
     - Scan chain 7 crosses from ``clk`` to ``uc_clk`` flops through a lockup
       latch, but the clocks were declared asynchronous in every mode, so a
       drift of the two trees would lose a bit with sign-off clean.
     - Medium
     - In ``shift`` both clocks come from one source in phase and the shift
       constraints time them together. They are asynchronous in ``func``
       only.
     - Sign-off timing in mode ``shift``. Scan shift simulation through every
       chain on the final netlist (after chain stitching).
   * - R4
     - ``MAC_LANES`` = 8 scales DRM+ to 12 or 13 taps per phase and needs up to
       28 word reads per 24-cycle step from one macro.
     - Medium
     - DRM+ stays at no more than 9 taps per phase for every lane count, and
       the lane count moves the DAB filter.
     - Bench figure ``core_cycles_per_sample`` (at most 12). RTL assertion
       that a step never exceeds 24 cycles. Elaboration at every lane count
       from 4 to 8.
   * - R5
     - With the phase state stored by carrier, the scrambled carrier order
       shares a word between consecutive cells and a read ahead of the
       previous write-back loses an update.
     - Medium
     - The phase state is stored in logical carrier order, so each word is
       read and written once per symbol in sequence.
     - Bench run ``test=workload`` over four DAB data symbols after the phase
       reference. Mapper unit test, every carrier checked.
   * - R6
     - A kernel cut at block edges puts about 10% of the correction energy on
       used carriers.
     - Medium
     - The window works in four quarters of 256 samples. Peaks are sought in
       the centre quarter and the whole 512-sample kernel corrects it and both
       neighbours.
     - Peak model test with peaks at the first and last sample of a centre
       quarter. Bench run ``test=peak`` through the peak reducer.
   * - R7
     - A blockage of minimum wire plus spacing on both sides removes three
       Metal5 tracks in four.
     - High
     - Each blockage is exactly a minimum-width wire on the reserved track, on
       the 0.42 um Metal5 pitch, and the router keeps the spacing.
     - Floorplan check in CI (blockage widths and pitch). Global-route Metal5
       capacity and the rule-compliance report once the block is routed.
   * - R8
     - A correction pass that holds window port A every cycle lets the egress
       FIFO run empty about 201 cycles into the pass.
     - High
     - The whole correction loop stalls one cycle in every composite slot, and
       the egress read and the new-sample write use that cycle.
     - Bench run ``test=workload`` at the true clocks with no egress underflow
       after start-up (``uc_cycles_per_sample`` = 4).
   * - R9
     - 2.087 mm2 of macros and 0.6 mm2 of cells at the stated 2.66 mm by
       1.78 mm give 56.7%, not 56%.
     - Medium
     - The outline is computed from the measured cell area as
       W = sqrt(1.5 A), H = W / 1.5, rounded up to the site and row grid.
     - Floorplan check in CI (utilization before padding within 0.5 points of
       56%, aspect 3:2).

3 Second review
===============

The second review read the plan and the requirements without running anything.
The table gives each case as it applied to the plan and what the implementation
does about it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At a DRM+ symbol boundary the two sample grids meet with a gap of 34
       steps, so the output one step before the boundary falls near the zeros
       of the 18-fold filter and a constant input drops to about a tenth.
     - High
     - Does not arise in the implementation. The interpolator is cyclic
       within each symbol (R1), so no output ever combines two grids.
     - Bench run ``test=workload`` across three DRM+ boundaries.
   * - S2
     - After ``rst_n`` alone the frame restarts while the encoder carries on,
       so symbol 41 is mapped at position 2 and every later frame stays
       rotated.
     - High
     - The DAB cells packet carries its symbol number. The ingress takes only
       the symbol that the frame position asks for and discards others,
       late ones included, while ``in_req[0]`` stays high.
     - Bench run ``test=protocol`` (wrong and late symbol numbers).
   * - S3
     - ``in_req`` that stays high until a frame is complete lets a
       back-to-back encoder send a second DRM+ frame for the same channel,
       which then blocks the stream for nearly 100 ms.
     - High
     - A request falls in the cycle after its packet's header is accepted
       and rises only when another complete unit can be stored. Unrequested
       packets are discarded, not stalled.
     - Bench run ``test=protocol`` (request timing) and the ingress unit test.
   * - S4
     - A configuration packet written on arrival changes an NCO within the
       last symbols of the previous frame, and a kernel load mixes two kernels
       in running passes.
     - Medium
     - Offsets, modes and levels go to a pending set and each stage adopts
       them at its adoption point (interface specification, section 5). No
       correction pass runs from the first to the last word of a kernel
       load.
     - Bench run ``test=protocol`` (three configuration changes, none in
       effect before its adoption point). Peak reducer unit test for the
       kernel load.
   * - S5
     - After a core reset the window holds stale or random samples, so 1,024
       old samples reach the amplifier.
     - Medium
     - A valid flag per window quarter, cleared by reset and by a start,
       sends zeros for a quarter until it has been refilled and keeps it out
       of peak search and correction.
     - Bench runs check that the first 1,024 egress samples after a start are
       zero.

4 Changes to the plan
=====================

The implementation departs from the plan in the points below. Each was made to
remove a failing case or a conflict on a single macro port.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Cyclic interpolation within each symbol
     - Removes R1 and S1 at the source. The guard interval is the cyclic
       continuation of the interpolated useful part, as in an oversampled
       IFFT.
   * - NCO offsets in steps of 2 kHz with a fixed cosine table
     - The rotation factors then lie exactly on a 2048-point circle. The
       twiddle macro's single port belongs to the IFFT, so the NCO has its
       own table in logic.
   * - Frame timer started by a timing packet
     - Aligns the frames to the encoder (single-frequency networks) and gives
       a defined first output sample. Twiddle and phase-reference tables load
       only while the timer is stopped.
   * - DRM+ reference cells of ETSI ES 201 980, clause 8.4, made in the
       mapper
     - Answers C5. The time, gain and AFS references of robustness mode E
       are placed and phased as clause 8.4 gives them, with the power 2 of
       time and gain references, power 4 at k = -106, -102, 102 and 106, and
       power 1 for the AFS references. The mapper steps the gain phase over
       every fourth carrier as a quadratic sum, which also gives the AFS
       phases, and makes each value with a radix-4 Booth multiply of six
       cycles. A job takes 443 to 734 cycles against the budget of 1,000.
       FAC and SDC cells still arrive placed in the cell frame (section 6).
   * - Frame position in the last cell of a DRM+ frame
     - AFS references lie only in symbol 4 of the first frame and symbol 39
       of the fourth frame of a transmission super frame, and the block
       counts no super frames. The encoder, which places FAC and SDC, writes
       the frame's position (0 to 3) into bits 1:0 of cell 8191 of the
       DRM_FRAME packet. That cell is never a data cell, because a frame has
       at most 7,959 of them.
   * - A copy of the operation registers in each MAC lane
     - The worst setup path of run 21 (-0.519 ns, ``func``, slow corner)
       started at the one ``op`` register of the MAC engine, whose fanout
       buffers took 0.46 ns before the operand decode, and crossed about
       1 mm of wire to lane 3, placed 400 µm away. Each lane now holds its
       own ``op``, ``op_valid`` and the parity, on and mute values that
       select its operand, loaded from the engine's next-state logic, so it
       behaves cycle for cycle as before. Run 25 met setup by +0.079 ns on
       a path inside lane 3.

5 Review of the changes
=======================

The changes of section 4 were reviewed in the same way, independently of
their writing. The table gives each finding and its disposition. The two
rows on the DRM+ reference cells, which answer C5, came after this review
and have not been reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A timing packet while running resets the expected DAB symbol to 2
       but leaves both cell slots full, so ``in_req[0]`` stays low and
       29 symbols go out as filler. A busy DRM+ store is never released.
     - High
     - A timing packet while running stops the steps, lets the running jobs
       finish and then empties every cell store before the timer stops or
       starts again (interface specification, section 7.2). A stop returns
       every cell store to its state after reset.
     - Ingress and frame timer unit tests (stop and restart). Bench run
       ``test=stop`` for a stop while running. The bench does not restart
       the timer while running.
   * - C2
     - A restart while a mapper or IFFT job runs lets the restarted build
       share a macro with the old job, and a twiddle load after a stop can
       meet an IFFT read.
     - High
     - As C1. Twiddle and phase-reference packets are discarded unless the
       timer is stopped and the last job has finished.
     - Frame timer unit test.
   * - C3
     - A DAB symbol whose last word is taken in the cycle its build starts
       is declared late, but the slot fills anyway and airs a frame later.
     - High
     - On a late symbol the ingress discards both a fill of that symbol and
       a slot that holds it, and the expected number never moves back.
     - Ingress unit test (last word in the build-start cycle).
   * - C4
     - The DRM+ enable is adopted at the build of symbol 0 and the offset one
       symbol later, so a reconfiguration can overlap two channels for a whole
       frame.
     - High
     - The offsets are adopted with the enable at the build of symbol 0 and
       travel with the frame.
     - Frame timer unit test.
   * - C5
     - Reference cells of one fixed phase cannot be used by a DRM+ receiver,
       which expects the standard's gain, time and AFS reference phases.
     - High
     - The mapper makes the reference cells of ETSI ES 201 980, clause 8.4,
       for robustness mode E (section 4). Data cells skip every reference
       position, so a frame has 7,918 data cells in positions 0 and 3, which
       hold AFS references, and 7,959 in positions 1 and 2. The cell
       interleaver skips values of the frame's count and above. The figures
       come from public implementations of the standard, and the departures
       that stay open are given in section 6.
     - Mapper unit test, one frame of four channels in positions 0 to 3 and
       pilot levels 16,000, -32,768 and 30,000. Bench run ``test=workload``
       through symbol 4 of channel 0 in position 0, with its 41 AFS cells.
       No cell that the bench compares has a limited B, so the limit is
       checked by the unit test alone.
   * - C6
     - A DRM+ start position in the last symbol of a frame or at 0 unmutes a
       channel whose symbol 0 was never built.
     - Medium
     - DRM+ first plays the frame whose symbol-0 build started at or after
       the start.
     - Bench run ``test=workload`` (start at symbol 39).
   * - C7
     - Cyclic interpolation switches symbols hard at 4.096 Msps, so the
       out-of-band emission is about -41 dB at 200 kHz from a DRM+ channel
       and -43 dB at 1.75 MHz from the DAB centre, against the stopband
       attenuation of the filters alone (specification, section 4.5.10).
     - Medium
     - Open. Section 4.5.10 of the specification refers to this case, and
       the upconverter path must filter. A time-domain window at the boundaries
       needs more MAC operations than the step has spare.
     - Listed in the sign-off pending list.
   * - C8
     - An NCO word near the band edge leaves a halfband image at -18 dB.
     - Medium
     - The interface document gives the legal offset range. Words outside
       it are the encoder's fault and give an image.
     - None (a configuration rule).
   * - C9
     - A truncated kernel packet leaves a mixed kernel that passes go on
       using.
     - Medium
     - A kernel valid flag is cleared by a kernel header and set only by a
       complete packet. No pass runs without it.
     - Peak reducer unit test.
   * - C10
     - The window position after a restart is undefined, so the first
       samples after a restart differ from the model.
     - Medium
     - A start clears the quarter flags and restarts the window at word 0.
     - Peak reducer unit test. Bench runs that restart the timer.
   * - C11
     - A start position beyond the frame length is counted differently by a
       wrapping counter and by the model.
     - Medium
     - A timing packet with a position beyond its frame is taken off the
       stream and has no effect.
     - Ingress unit test.

6 Reference figures and open points of C5
=========================================

The positions, phases and powers of the mode E reference cells (ES 201 980,
clauses 8.4.3 to 8.4.5) and the DAB phase reference table used by the test
vectors (EN 300 401, clause 14.3.2, mode I) were taken from public
implementations of the two standards that agree with each other, because
the stored text of both standards could not be read beyond the title page.
No figure was compared with the text of a standard. The power 1 of the AFS
references that are not gain references rests on the same sources. The
checks made for consistency are listed below.

* The mode E gain phase (p² R[n][m] + p Z[n][m] + Q[n][m]) mod 1024,
  evaluated at every fourth carrier and rounded half up, reproduces all 108
  phases of the AFS table of clause 8.4.5. At the 26 AFS positions that are
  gain cells the two are equal, which the model self-test checks.
* Mode E has its own gain phase form with three 4 x 10 matrices, not the
  Z256, W1024 and Q1024 form of modes A to D, in the sources used.
* The data cells of a super frame (2 x 7,918 + 2 x 7,959) less 244 FAC cells
  a frame and 936 SDC cells leave 4 x 7,460 MSC cells and 2 dummy cells, the
  mode E figures of the same sources, and the 936 SDC cells are exactly the
  data cells of symbols 0 to 4 of the first frame. The model self-test
  checks the first of these.
* The 48 carrier ranges of the DAB table cover the 1,536 carriers of mode I
  exactly once. The table has no further check.

The departures below stay open. The first four are listed in the sign-off
pending list.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Departure
     - Consequence
   * - FAC and SDC cells are placed by the encoder
     - The encoder stores a FAC or SDC cell that must land on data cell j at
       position PI(j). The cell interleaver therefore spans all 7,918 or
       7,959 data cells of a frame instead of the 7,460 MSC cells, with 244
       FAC cells a frame in symbols 5 to 26 and 936 SDC cells in symbols 0 to
       4 of the first frame taking the rest, and two dummy cells a super
       frame.
   * - One constellation per DRM+ channel
     - Every data cell is mapped with the channel's DRM_MODE constellation.
       A 16-QAM channel cannot send its FAC cells, or a 4-QAM SDC, in 4-QAM,
       because the nearest 16-QAM points lie 2.6 dB above or 7.0 dB below a
       4-QAM cell of the same mean power.
   * - Frame position taken unchecked
     - The position comes only from cell 8191 of each frame. A wrong
       position moves, adds or drops AFS references and changes the data cell
       count, and with it the interleaver order of the whole frame. Nothing in
       the block checks the sequence 0, 1, 2, 3.
   * - Reference figures from public implementations
     - As above. A figure that differs from the standard would give a
       receiver a wrong channel estimate on the cells concerned, and the bench
       would not see it, because the model uses the same figures.
   * - Reference value arithmetic
     - The unit vector has 10 fraction bits, which moves a reference by at
       most 0.05% of its level. B = round(1448 P / 1024) is limited to
       ±32,767, so boosted and AFS references saturate when P is 23,173 or
       more in magnitude, and P = -32,768 is used as -32,767.

The reference cells make ``drm_mapper`` larger. A stand-alone synthesis of
the module with the Yosys and ABC steps of the flow's synthesis gave 3,776
cells without buffers against 2,099 before the change, of which 413 and 261
are flops, and 52,866 µm² against 31,645 µm² with buffers. The flow's
synthesis of the whole block (``make synth``) gave 58,656 logic cells
against 63,865 for the RTL before the change, so the spread of ABC between
the two flat runs is larger than the growth of the mapper.

7 Review of the revisions after release 1.0
===========================================

The revisions that follow release 1.0 (the outline of the re-freeze, the
clock trunks routed first and held, and a data transition limit) were
reviewed against the requirements, the locked limits and the figures of
release 1.0, by reading and by working concrete cases through them. The
table gives each finding, its fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Held as fixed special wires, a trunk gets only the minimum spacing
       from the router, because a net's wider spacing applies to unfixed
       shapes only. A signal can end one Metal5 track away at 0.21 µm
       against the rule's 0.42 µm.
     - High
     - While the trunks are held, routing blockages extend each held shape
       by the rule's extra spacing. They are removed before the join, and
       the compliance report's spacing is checked on every joined database.
     - The compliance report's trunk spacing count on every joined
       database (``scripts/check_joined.sh`` in ``make route`` and ``make
       route-eco``) and on the release run. Its negative test plants a
       Metal4 signal wire 0.21 µm beside a trunk, which must add one
       exception. The report does not see the router's patches at via
       stacks (run 37), so the kit's DRC of the joined database is the
       measure there.
   * - S2
     - Antenna repair ignores special nets and nets without regular wire.
       A 250 µm Metal4 drop to a clock gate's 0.40 µm² gate gives a ratio
       of about 250 against a limit of 200, seen only at sign-off.
     - High
     - The trunks' antennas are checked and repaired in the trunk pass,
       while they are regular nets, before the hold.
     - The trunk pass, which stops unless no trunk has an antenna
       violation (``flow/trunk_route.tcl``), and the sign-off antenna check
       of the release run. In run 37 no trunk had a violation, so the
       repair loop of the trunk pass has not run.
   * - S3
     - About 9% of trunk pins lie under the 1.44 µm Metal4 straps and need
       a short Metal3 step, which a Metal4 to Metal5 pass cannot make.
       Between two fixed shapes the router reports nothing, so a violation
       left by the trunk pass shows only in the kit's DRC.
     - High
     - The trunk pass may use Metal2 and Metal3 within pin access. The
       trunks are held only after a pass with zero violations, and the
       kit's DRC runs on each joined database.
     - Run 37, the trial on run 34's global route: no router violation, no
       open net and no marker of the kit's metal and via tables, after a
       first joined database had 230 markers because the held shapes
       lacked the router's patches. The joined check runs the same tables
       in ``make route`` and ``make route-eco``, and the release run's DRC
       runs the whole deck.
   * - S4
     - The smallest exact 3:2 die on the track grids that holds the core at
       (10.08, 6.72) µm is 2903.04 × 1935.36 µm, with far margins of 5.76
       and 0.84 µm. The flow builds equal margins, so its die of
       2907.36 × 1941.24 µm would not be 3:2.
     - Medium
     - The die is the smallest exact 3:2 rectangle on the grids with at
       least (10.08, 6.72) µm on every side, 2913.12 × 1942.08 µm, and the
       core is centred in it at (12.96, 7.14) µm, on both grids
       (section 7.1 of the specification).
     - The floorplan check (core size from the formula, die from the core,
       ratio, offsets), which fails on the outline of release 1.0 in its
       negative test. Run 36 built the outline.
   * - S5
     - The slew after global route, even within its margin, signs off up
       to 1.57 times higher (``operand[2]/D``, 1.641 ns estimated and
       2.571 ns at sign-off in run 21).
     - Medium
     - A transition limit of 0.97 ns on every net in both modes
       (section 8.6). The routed repair meets it on the flow's extraction
       scaled as sign-off scales it, with the trunks present as regular
       wires, and the sign-off's slew figure is the measure.
     - The sign-off electrical check against the limit on the release run.
   * - S6
     - The routed repair estimates its design repair's wires from the
       placement. It counted 37 slew violations on the extracted wires of
       run 40 (scan-enable nets behind ``sg13g2_buf_1``, up to 1.173 ns)
       and repaired none, and it left eight wire buffers of the placement
       repair with 13 loads against the kit's limit of 8.
     - High
     - ``flow/extracted_repair.tcl`` copies buffers over the fanout limit
       and sizes up the drivers of violating nets on the extracted values
       before the design repair.
     - Run 43 (the repair on run 40's database): electrical 19 of 19 and
       slack 42 of 42 at sign-off. The next whole run is the measure.
   * - S7
     - A round of the route that takes a trunk's wire off and repairs
       antennas in the same session: the repair gives the unrouted trunk a
       wire made from its global route, the hold keeps it, and the trunk is
       left open (run 40).
     - High
     - A round routes either the nets of the last report's violations and
       every open trunk, or, when there are none, holds the trunks and then
       repairs antennas (``flow/route_rounds.tcl``).
     - The joined check's open-net trace on every joined database, which
       failed on run 40's first route and passed on its second.
   * - S8
     - The routed repair held every cell on a trunk ``dont_touch``, so the
       design repair stopped (RSZ-3006) on a slew violation of the enable
       net of a clock gate whose clock pin is on a trunk.
     - Medium
     - Only the trunk buffers are held. The check after the repair stops
       the stage if a trunk net's pins changed.
     - Run 40's second routed repair and run 43, each without a stop and
       with the trunk check passing.
       On run 34's database with the sign-off's slow extraction, 1,172 pins
       were over 0.97 ns, the worst at 2.14 ns.
   * - S9
     - The fanout copies of S6 shared the input net of their buffer and
       stood among their far loads, so two copies stretched that net to
       1.1 mm behind an ``sg13g2_inv_1``. The repair kept the net's
       extracted values and did not see it, and the sign-off read 1.643 ns
       at ``datafanout_18/A`` (run 44).
     - High
     - The nearest loads stay on the buffer, and the copies hang on its
       own output net, which keeps at most 8 pins.
     - Run 46: electrical 19 of 19 and slack 42 of 42 at sign-off on the
       flow's own finish, setup +0.280 ns slow. The clean release run is
       the measure.

8 Review of ECO 1
=================

ECO 1 (specification, section 10) was reviewed by reading before its
layout work, against ES 201 980, the requirements and the frozen design,
with concrete cases worked through and one-line mutants of the patched RTL
run on its cases. No fault was found in the RTL. The table gives each
finding, its fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Every ECO 1 case compared at most six symbols, so four mutants of the
       patched RTL passed every run: FAC cells of symbols 6, 7, 10 and 11
       read from the wrong address, an MSC cell of symbol 26 taken as FAC,
       a late frame that no longer advances the count, and every second
       in-order frame silenced.
     - Medium
     - Cases ``fac_start`` (symbols 5 to 10 of a random frame), ``fac_end``
       (symbols 21 to 26), ``position_late`` and ``position_next`` (frames
       of positions 1 and 2, the second played).
     - Each of the four mutants fails its case, and every case fails on
       the frozen RTL and passes on the patched copy (``make
       eco1-bench-frozen``, ``make eco1-bench``).
   * - E2
     - The requirements give the mapper the cell interleaving within a
       transmission frame, and ECO 1 does none. Section 10.2 presented the
       encoder's clause 7.6 interleaving as that requirement, although
       clause 7.6 works within a multiplex frame of 7,460 cells.
     - Low
     - Section 10.2 states the departure and its cause: a multiplex frame
       spans two transmission frames, and position 0 alone would need
       7,460 + 244 + 936 = 8,640 cells against 8,192 a channel. Sections 1.1
       and 2 say what ECO 1 changes.
     - The departure stands. Case ``msc_order`` checks that the MSC cells
       of four interleaved multiplex frames are placed in transmission
       order.
   * - E3
     - The count was said to be lost after every TIMING packet and when
       drm_enable is set again. The RTL keeps it over a TIMING packet with
       a start position beyond its frame, which the block ignores, and
       over an enable bit cleared and set between two symbol 0 builds.
     - Low
     - Both documents now state what the RTL does.
     - No case sends an out-of-range TIMING packet to a running channel.
       Listed as not tested.
   * - E4
     - Section 10.5 counted 20 added flops and no changed unit port,
       while the patch adds 32 (DRM_MODE is 8 bits wide in three places).
     - Low
     - Section 10.5 lists all 32 flops and the unit ports that change.
     - ``make eco1-size``: 32 registers added, 7,402 to 7,434 flops.
   * - E5
     - The ceiling of 2,050 rerouted nets in the ECO's sign-off
       configuration was set from the 1,561 new and touched nets of the
       size report. The sign-off also counts each net that the sweep
       deletes, and the edits and the sweep alone reroute 2,754 nets on
       release 1.1 (runs 49 and 50), so no layout can meet the goal.
     - Medium
     - Both. The comparison (``eco/eco1_diff.py``) now also offers the
       nets of the swept cones to the patch: a patched net equal to one of
       them, driven by a cell that the release's final netlist still holds
       with the same function, reuses it, and that cell's cone stays. 202
       release cells stay so, the copy falls from 1,139 to 942 logic cells
       and the sweep from 952 to 750. The ceilings are set again from that
       size report, each with the 30% of the first: cells added
       974 x 1.3, at most 1,300; nets rerouted counted as the sign-off
       counts them, 974 new + 750 deleted + 445 with new pins = 2,169,
       x 1.3, at most 2,850.
     - Closed by run 58: 1,200 cells added (goal 1,300) and 2,830 nets
       rerouted (goal 2,850), both goals passing in its sign-off. Run 53
       measured 3,125: the layout stage added to the size report's nets
       the 278 held nets that it freed for pin access, the nets of 228
       buffers and of the repairs, and the nets rerouted by its rounds.
       Since run 58 a new cell that a held release wire covers at any via
       site of its pins moves to the nearest clear place
       (``eco/eco1_access.tcl``), which left 23 held nets to free, and the
       second repair sizes cells whose nets are already counted first.
       Run 49 measured 3,332 against 2,050.
   * - E6
     - The 32 registers that the patch adds (bits 7:4 of act_drm_mode,
       cfg_drm_mode and stage_drm_mode, position_expected, position_valid
       and drm_frame_position) are placed as the patched netlist maps
       them, ``sg13g2_dfrbpq_1``, and join no scan chain, while every
       register of release 1.1 is a scan flop on one of its chains.
     - Medium
     - None in ECO 1: stitching them in would change the release's chains
       and their order, which the scan shift of the own checks reads from
       release 1.1.
     - Closed by run 59, which lays the block out again from RTL that
       holds ECO 1: the flow makes every register a scan flop, and the
       scan shift of the own checks reads the chains of that layout.

The review also found these not compared by any case: the two dummy cells
and the AFS symbol 39 of a frame of position 3, and the 16-QAM values of
the dummy cells, which come from a public implementation of the standard.

9 Faults found after ECO 1
==========================

Six faults were found in the RTL with ECO 1 applied and in the hand-off.
Each is mended in the RTL or the hand-off, and each has a bench test, or a
check where simulation cannot show it, that fails on the RTL of commit
95913e2 and passes after the mend. Run 59 lays the block out once with all
of them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With the engine taking steps back to back (after ``uc_rst_n`` alone,
       or with ``clk`` below about 98.5 MHz), the last step of a symbol
       read the other symbol buffer's word for its last operations, since
       the read-data select followed the play role of two cycles earlier.
       S of that step was wrong by up to about 200 LSB for DAB.
     - High
     - Each read-data select of the symbol store (DAB play, DRM+ play,
       IFFT) takes the macro of a read when its data arrives and holds it
       until the next read's data.
     - Bench run ``uc_reset``: a ``uc_rst_n`` release about 100 steps
       before the DAB symbol 2 boundary. The old symbol store fails at
       sample 21,865.
   * - F2
     - A TWIDDLE or PRS header parsed in the cycle after the last word of
       a starting TIMING packet was taken, because ``running`` rises two
       cycles after that word.
     - High
     - The ingress refuses such a header while the starting TIMING packet
       is on its way to the timer.
     - Bench runs ``workload`` (a conjugated TWIDDLE packet back to back
       behind the start) and ``peak`` (a PRS packet with gaps), each
       discarded at full rate with ``in_ready`` high. The old ingress fails
       both at sample 11,653.
   * - F3
     - A restart with no job to wait for entered run mode in the cycle in
       which the stores were emptied, so the first hand-over could take
       DRM+ frames stored before the TIMING packet.
     - Medium
     - A restart after the clean-up waits one cycle, in which the stores
       are emptied, before the first step.
     - Bench runs ``throughput`` and ``stop``: 24 restarts at DRM+
       position 399,360 with frames stored, the TIMING packet held 0 to 23
       cycles, and a failure on any request bit that falls with no header
       accepted. The old frame timer fails at the first restart.
   * - F4
     - ``uc_rst_n`` alone cleared the FIFO write side asynchronously, so
       ``wr_ready`` could fall inside the capture window of the peak
       reducer's output registers and leave them split, which could stop
       the core for good.
     - High
     - The write side is cleared asynchronously by ``rst_n`` only.
       ``uc_rst_n`` reaches it through a two-flop synchronizer of ``clk``
       as a synchronous clear, which also closes ``wr_ready`` in its first
       cycle. The read side is still cleared at once by either reset.
     - ``make reset-paths`` (own checks): no ``clk`` flop is cleared
       through ``uc_rst_n``, and every flop of a clock is cleared by the
       same reset ports. The RTL of 95913e2 gives 24 misses, and ``make
       reset-paths-negative`` plants the fault again.
   * - F5
     - An ``rst_n`` assertion between ``clk`` edges during a twiddle or
       PRS read cleared the request flops asynchronously, which could
       raise the macro's write enable while its address switched. The
       damaged entry would stay, since the encoder does not resend those
       tables after a reset.
     - High
     - Every flop that drives a macro pin or a macro clock gate enable is
       reset synchronously, and each unit clock gate stays open in reset
       so that the cleared controls reach the pins. A macro's write enable
       also needs its write request.
     - ``make reset-paths``: no macro pin and no macro gate enable sees an
       asynchronously cleared flop or a reset port. The RTL of 95913e2
       gives 59 misses.
   * - F6
     - The constraint files source the sign-off helper by its install
       path, and the hand-off copied them verbatim, so they could not be
       read without the sign-off tool, and where it is installed the
       reference pins were chosen again on whatever database read them.
     - Medium
     - The hand-off carries one file a mode and corner, with the helper's
       answers written out (specification, section 8.7).
     - ``make handoff-sdc-check``: each file is read alone with
       ``source`` and ``proc`` refused and must give the timer the
       constraints of the project file read through the helper. The
       verbatim project file and a file without its reference pin are
       planted and must fail.

Two weaknesses of the mends remain. The write-side clear of F4 and the
synchronized read pointer take two ``clk`` edges each, so if the first
stage of the clear resolves one cycle late, one more sample can be written
and lost after ``uc_rst_n`` falls. The synchronous resets of F5 sample an
asynchronously asserted reset, so a flop can still go metastable at the
edge at which the reset arrives, and its macro pin then settles late in
that cycle. Neither is modelled by the bench or by the check.


10 Faults found after run 61
============================

One fault was found at lane counts that the block supports but is not laid
out at. It is mended in the RTL, and its bench run fails on the RTL of
commit 747771a and passes after the mend.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F7
     - With six or eight MAC lanes and steps back to back (after
       ``uc_rst_n`` alone, or with ``clk`` below about 98.5 MHz), the DRM+
       play read of count 23 in the last step of a symbol is presented in
       the cycle after the take that swaps the roles. The symbol store
       routed it by the new role, so that step took its last operand from
       the next symbol's buffer. S of the step was wrong by about one LSB
       at the usual levels.
     - Medium
     - The symbol store routes the macros and takes the read selects by
       copies of the play selects one cycle late. An assertion checks
       that no build request falls in the cycle after a swap.
     - ``make bench-lanes``: run ``back_to_back`` at eight lanes, a
       ``uc_rst_n`` release 43 steps before DRM+ symbols 1 and 2. The old
       symbol store fails at sample 42,475.
