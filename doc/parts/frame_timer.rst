.. ============================================================================
.. frame_timer.rst : frame timer section of the specification
.. ============================================================================

4.2 Frame timer
---------------

The frame timer counts 4.096 Msps steps on one DAB timeline and one DRM+
timeline shared by the four channels. It gives the MAC engine the values of
each step, assigns the play and build roles of the symbol buffers, starts the
mapper and IFFT jobs that build the next symbols, and adopts the pending
configuration at the points where each item may change. It is stopped after
reset and is started and stopped by the TIMING packet.

4.2.1 Step interface
~~~~~~~~~~~~~~~~~~~~

The timer presents the values of the step about to be made with
``step_valid`` high. The MAC engine pulses ``step_take`` in the cycle in which
it takes them, and the timer shows the next step's values from the following
cycle. While stopped, and during the clean-up after a TIMING packet,
``step_valid`` is low and ``step_take`` is ignored.

The values of one step are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Value
   * - ``dab_on``
     - DAB frame start reached since the start, dab_enable adopted, and not in the null symbol
   * - ``dab_n0``, ``dab_phase``
     - u div 2 and u mod 2, with u = (τ − 1008) mod 4096 and τ the step within the symbol
   * - ``dab_sel``
     - Buffer that this step plays
   * - ``dab_frame_start``
     - The step is the first of a DAB frame (the NCO phase is cleared before use)
   * - ``dab_freq``
     - DAB_OFFSET adopted at the last DAB frame start
   * - ``drm_on[c]``
     - DRM+ frame start reached since the start and channel c plays the current frame
   * - ``drm_n0``, ``drm_phase``
     - u div 18 and u mod 18, with u = (τ − 1024) mod 9216
   * - ``drm_sel``
     - Buffer that this step plays
   * - ``drm_frame_start``
     - The step is the first of a DRM+ frame
   * - ``drm_freq[c]``
     - DRM_OFFSETc of the current frame, adopted at its symbol 0 build, and
       0 from a start until the first frame start after it
   * - ``history_clear``
     - First step after a start (halfband history and NCO phases are cleared)

No division is made in hardware. The DAB cyclic position u is a 12-bit
counter loaded with 3088 (that is −1008 mod 4096) at each symbol start, so it
wraps to 0 exactly at the end of the guard interval. The DRM+ position is
kept as a phase counter from 0 to 17 and a 9-bit n0 counter, both loaded at
each symbol start with the values for u = 8192 (n0 = 455, phase = 2). Since
9216 = 18 × 512, n0 wraps to 0 at the end of the guard interval together
with u.

A frame position counter per signal (19 bits) finds the frame starts. The
symbol counters and τ are loaded at each frame start and are meaningful only
once the signal has reached its first frame start after a start. Before that
the signal is silent, and the position counter alone decides when the frame
starts and, for DRM+, when symbol 0 of the next frame is built.

4.2.2 Build schedule
~~~~~~~~~~~~~~~~~~~~

4.2.2.1 Buffer roles
^^^^^^^^^^^^^^^^^^^^

Each signal has two symbol buffers, one played by the MAC engine and one
built. ``dab_play_sel`` and ``drm_play_sel`` name the played buffer. At the
take of the first step of a symbol the roles swap, and the buffer that has
just stopped playing is handed to the build of the next symbol. ``dab_sel``
of a first step already names the new buffer, so the select of a taken step
always equals the play select after its take.

The play-out presents the reads of a step in cycles 1 to 24 after its take
(section 4.5.3). With steps back to back, the read of cycle 24 falls in the
first cycle after the take of the next step, when the play select has
already swapped. With four or five lanes no step reads in that cycle. With
six or eight lanes a DRM+ step with odd n0 does, and the last step of a
DRM+ symbol has n0 = 511. At seven and eight lanes a DAB step with even n0
reads in that cycle too, but the last step of a DAB symbol has n0 = 2,047,
so it cannot meet a swap. The symbol store therefore routes the macros
by copies of the play selects one cycle late (``dab_role_sel``,
``drm_role_sel``), so every play read reaches the buffer of its own step.
The build side sees its role one cycle late as well. No build access falls
in the first cycle after a swap, because the first access of a job comes at
least two cycles after the take that starts it, and an assertion in the
symbol store checks this. Each read-data select (DAB play, DRM+ play and
IFFT) takes its macro from the same copies when a read is presented and
holds it until the next read's data, because the lanes use the last word of
a step for up to three cycles after it arrives.

Because the interpolation reads only the symbol's own buffer, nothing of
the previous symbol is read after the last step of that symbol.

The DAB roles swap at the start of symbols 1 to 76. There is no swap at the
frame start, since the null symbol plays nothing. The DRM+ roles swap at the
start of every symbol.

4.2.2.2 Jobs
^^^^^^^^^^^^

Jobs are started at the take of these steps:

* DAB frame start: the phase reference symbol (l = 1), during the null
  symbol.
* Start of DAB symbol l, for l = 1 to 75: symbol l + 1. Nothing is built
  during symbol 76, as the next frame begins with its null symbol.
* Start of DRM+ symbol 39 (position 399,360): symbol 0 of the next frame for
  every channel that plays it. This step also counts while the DRM+ signal
  is still silent after a start.
* Start of DRM+ symbol s, for s = 0 to 38: symbol s + 1 for every channel
  that plays the current frame.

A DAB build is the mapper job followed by an IFFT of 2048 points. A DRM+
build is, for each playing channel in ascending order, the mapper job of that
channel followed by an IFFT of 512 points on the channel's region. A channel
that does not play the frame is skipped and has ``drm_on`` low. The DRM+
mapper and IFFT work on the same buffer macro, so the channel jobs run
strictly one after another. The DAB and DRM+ chains run side by side and
share the one IFFT. When both wait for it in the same cycle the DAB
transform goes first.

DAB builds are made whatever the dab_enable setting, so the cells are
consumed and the differential phase stays continuous while the output is
muted.

4.2.2.3 DRM+ frame hand-over
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At the take of the step at position 399,360 the timer samples
``drm_frame_full`` and the drm_enable bits. A channel that is enabled and
has a complete frame gets ``drm_frame_take`` and plays the next frame. Every
other channel gets ``drm_frame_abort`` and is silent for that frame. The
playing set is kept for the builds of symbols 1 to 39 and moves to the
``drm_on`` outputs at the frame start. ``drm_frame_release`` is pulsed when
the mapper job of symbol 39 of a channel ends.

4.2.3 Job timing budget
~~~~~~~~~~~~~~~~~~~~~~~

The job lengths, the worst waits for the shared IFFT and the share of each
symbol that a build takes are derived in section 3.3. An assertion in the
timer checks that no mapper or IFFT job is active on the buffer that plays,
and that no build is running or queued when the roles of its signal swap.
The unit testbench shows it firing with an IFFT longer than a DAB symbol.

4.2.4 Adoption of settings
~~~~~~~~~~~~~~~~~~~~~~~~~~

The timer keeps the active copies of the settings that belong to it and
takes them from the pending set at the points in the table below.

.. list-table::
   :header-rows: 1

   * - Setting
     - Adopted
     - Used by
   * - dab_enable, DAB_OFFSET, DAB_LEVEL
     - When the DAB frame start step is presented
     - ``dab_on``, ``dab_freq``, ``act_dab_level``
   * - drm_enable, DRM_OFFSET0 to 3, DRM_MODE, DRM_LEVEL, DRM_PILOT
     - At the take of the step at DRM+ position 399,360
     - Playing set, frame offsets, ``act_drm_mode``, ``act_drm_level``,
       ``act_drm_pilot``

The DAB values are adopted before the frame start step is taken, so the NCO
and the phase reference build of that frame use them. The DRM+ playing set
and frame offsets move to ``drm_on`` and ``drm_freq`` as the first step of
the frame is presented, so they change only at a frame start. The peak
reducer adopts peak_enable and PEAK_THRESHOLD at its own quarter boundary.

4.2.5 Start, stop and restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A TIMING packet with run = 1 while stopped loads both position counters in
the next cycle and raises ``step_valid`` and ``history_clear``. A DAB
position of 0 is a frame start, so its settings are adopted and the phase
reference build starts with the first take. The load clears the DRM+
playing set and frame offsets, so the DRM+ frame that starts at a position
of 0, or after a start beyond 399,360, stays silent. A start at exactly
399,360 counts as the symbol 0 build of the next frame.

The play selects keep their values through a start. The first job of each
chain goes to the buffer that does not play, and a buffer plays only after
a job has rebuilt it, so a job dropped by the clean-up never reaches the
output.

A TIMING packet while running (``running`` high) stops the steps at once and
starts the clean-up. Queued jobs are dropped, a mapper job that is running
finishes without its IFFT, and a running IFFT finishes. When both chains are
idle the timer pulses ``store_clear`` to the ingress, which empties every
cell store, and then either starts at the positions of the last TIMING
packet or stops. A restart takes its first step one cycle after
``store_clear``, once the stores are empty, so the first hand-over never
sees a frame or a symbol stored before the TIMING packet. ``running`` stays high through the clean-up, so table
packets are refused until no IFFT can read the twiddle table.

4.2.6 Verification
~~~~~~~~~~~~~~~~~~

The unit testbench in ``tests/unit/frame_timer`` checks every step against a
reference model of the step sequence, the order and buffers of the jobs,
and that a played buffer was built since the start. The runs are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - Case
   * - deadline
     - Planned job lengths over one DRM+ and one DAB frame (section 3.3)
   * - control
     - Starts at both frame starts, a restart while jobs run, a stop and a
       start while stopped, adoption of DAB_OFFSET and DRM_MODE
   * - collision
     - Both mappers finish in the same cycle
   * - offsets
     - New DRM_OFFSET values committed inside symbol 39 of frame 1 reach
       ``drm_freq`` with frame 3 (fails with offsets taken at the frame start)
   * - first
     - Pr = 0, 399,360 and 399,361 first play at steps 409,600, 10,240 and
       419,839 after the start
   * - stop
     - A stop during an IFFT of 2048 points keeps ``running`` high until
       every job has ended, and a restart builds every channel again
   * - overrun
     - An IFFT longer than a DAB symbol trips the buffer assertion
