.. ============================================================================
.. verification.rst : reference model, vectors and top-level testbench
.. ============================================================================

9.1 Reference model
-------------------

The Python model in ``model/aoede_model/`` is bit-accurate from the ingress
words to the egress samples. ``top.py`` holds the ingress rules, the frame
timer and the build schedule, and chains the unit models of the mappers, the
IFFT, the MAC engine and the peak reducer. ``packets.py`` builds every packet
type. The output of the model is the egress sequence, which holds 1,024 zeros
after a start and then the composite.

The model works in steps. It takes a packet word between two steps and runs a
whole build at its symbol boundary. The hardware takes the same word some
cycles later and spreads a build over thousands of cycles, so the two agree
only where no packet word lands near an event that reads what the word
writes. The model checks this on every case and rejects a case that breaks
it. The events are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Packets that must not land near it
   * - DAB frame start
     - CONFIG
   * - DAB build of symbol 2 to 76
     - DAB_CELLS
   * - DRM+ build of symbol 0
     - CONFIG, DRM_FRAME
   * - Quarter boundary of the peak reducer
     - CONFIG that changes ``peak_enable`` or ``PEAK_THRESHOLD`` while the
       timer runs (always rejected)

The model starts only from the stopped state. It refuses a TIMING packet
while running, because the stop and clean-up that follow are not modelled.

A word that the model takes at step t may reach the hardware up to 40 steps
later after a wait on the egress count, up to 250 steps later after a wait on
``in_req``, and one sixth of a step later for every word sent since that wait.

The PRS table of the vectors is the mode I table of ETSI EN 300 401,
clause 14.3.2, except in the peak case, which shapes it as one pulse. The
source of the table is given in section 4.3.3. Each DRM+ frame of the
vectors carries its super-frame position in cell 8191, and the model takes
the position from there as the mapper does.

9.2 Test vectors
----------------

``model/gen_cases.py`` writes each case as two files in ``tests/cases/``,
which ``$readmemh`` reads. Both begin with comment lines that name the
generator, and the first entry of each is the number of entries that follow.
A case made for one lane count is placed in a folder named for it
(``tests/cases/lanes8/`` for ``MAC_LANES`` = 8).

The stream file has one 36-bit entry per word or action, coded as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 35:33
     - Action code. Code 0 sends the word. 1 and 2 send a DAB_CELLS or DRM_FRAME
       header once its ``in_req`` bit is high, and the request must fall in
       the next cycle (1, packet taken) or stay high to the end of the packet
       (2, packet discarded). 3 sends nothing and waits until the egress has
       shown the number of samples in bits 31:0. 4 sends a header while its
       request is low, and the request must stay low.
   * - 32
     - ``in_first``
   * - 31:0
     - ``in_data``, or the sample count of action 3

The expect file holds one egress word ``{eg_i, eg_q}`` per sample, from the
first sample after a start. The cases are listed below. Their lengths keep
each run within about 20 seconds of simulation.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Case
     - Content
     - Length
   * - ``workload``
     - DAB and four DRM+ channels (16-QAM on channels 0 and 2, 4-QAM on 1
       and 3), peak reduction on. TIMING starts DAB at position 0 and DRM+
       at position 39 x 10,240, so DRM+ symbol 0 plays after 10,240 steps.
       Channel c sends a frame in super-frame position c, and the case runs
       until symbol 4 of channel 0, the first with AFS references, has
       played. A TWIDDLE packet of conjugated factors follows the TIMING
       packet back to back and must be discarded. DAB cells of symbols 2 to
       13 follow ``in_req``.
     - 62,000 steps, 125,024 samples
   * - ``protocol``
     - Faulty packets after the tables and registers are loaded and before
       the start: unknown type, wrong length, channel and index of every
       type, CONFIG, TIMING, DRM_FRAME and DAB_CELLS cut short, and a
       DRM_FRAME sent while its request is low. Every register and table
       value in them differs from the loaded one. More faulty packets follow
       while running, among them a TIMING cut short. DRM+ builds symbol 0
       at step 3,000 and plays from step 13,240, DAB starts its frame at step
       4,000. DRM+ channel 2 is disabled with its frame stored, and the frame
       of channel 3 is still arriving at the build, so both stores are
       emptied and both channels stay silent. Their next frames are taken
       afterwards. DAB cells with wrong symbol numbers, symbol 2 sent whole
       after its build began, symbol 3 half received when its build begins.
       CONFIG B lands before the DRM+ build and the DAB frame start, CONFIG D
       between the DRM+ build and the DRM+ frame start, CONFIG C while both
       signals play. CONFIG B sets the levels near full scale (DAB axis
       32,000, DRM+ levels 24,000 and 10,000, pilot 30,000).
     - 15,500 steps, 32,024 samples
   * - ``peak``
     - DAB alone with a PRS shaped as one pulse that straddles a quarter
       boundary, and a threshold that gives correction passes at the last
       sample of one centre quarter and the first sample of the next. A PRS
       packet of the standard phases follows the TIMING packet, one payload
       word an egress sample, and must be discarded.
     - 8,200 steps, 17,424 samples
   * - ``lanes8/back_to_back``
     - For ``MAC_LANES`` = 8, with the ECO 1 frame structure. DAB and four
       DRM+ channels, peak reduction off, DRM+ levels six times those of the
       workload. No DAB cells are sent, so DAB symbols 2 to 6 are late and
       built from zero bits. TIMING starts DAB at position 392,216 and DRM+
       at position 399,117, so the DRM+ frame plays from step 10,483 and
       symbols 1 and 2 start at steps 20,723 and 30,963.
     - 31,200 steps, 63,424 samples

The generator checks every case with the model before it writes it. The
first 1,024 samples are zero in every case. The workload has no late symbol
and runs correction passes. The protocol case gives the same output with and
without its faulty packets and with and without CONFIG D and C, has symbols
2 and 3 late, and ends with DRM+ channels 2 and 3 silent and their next frames
stored. In the protocol case the sum of the rotated signals passes the upper
and the lower 16-bit limit at least once each while DAB and DRM+ play
together, so the limiter of the MAC engine is used. The peak case finds peaks at window addresses 256q and 256q + 255.

The ``back_to_back`` case plays all four DRM+ frames and has every DAB
symbol late. The generator refuses a lane count whose read table has no
DRM+ play read in count 23 for the odd n0 of the last step of a symbol
(n0 = 511). It also runs the model with the word of that read taken from
the next symbol's buffer in the last step of DRM+ symbols 0 and 1, which
is what a symbol store that routes the read by the swapped roles returns,
and requires that output to differ within 40 samples of each boundary. It
first differs at samples 42,475 and 62,967. The DRM+ levels are raised
because the tap that this read feeds is 5 / 32,768 in phase 17, and at the
levels of the workload a wrong word changed no sample with any of four
sets of frame data.

9.3 Testbench
-------------

``tb/aoede_mod_tb.sv`` drives ``aoede_mod`` from a case and compares every
egress sample with the expect file. An encoder model sends the stream on
``clk``. It holds ``in_valid`` until ``in_ready`` takes the word, waits for the
``in_req`` bit before each DAB_CELLS and DRM_FRAME header, and leaves random
idle cycles between words where the run asks for them. The egress checker
runs on ``uc_clk``. The bench writes no files and reads only the case files.

The checks below run in every run.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Rule
   * - Egress data
     - Every sample equals the expect file, counted from the first sample
       after the last core reset. The first failing sample is printed with
       its index.
   * - Requests
     - After an accepted header with action 1 the request bit is low in the
       next cycle. With action 2 it stays high to the end of the packet. A
       request bit falls only in the cycle after an accepted header, or with
       all five bits. ``in_ready`` stays high to the end of a table packet
       with action 5, which the block must discard.
   * - Ports in reset
     - ``in_ready`` and ``in_req`` are low at every ``clk`` edge while
       ``rst_n`` is low, and ``eg_valid`` at every ``uc_clk`` edge while
       either reset is low. The first edge of the power-on reset is left
       out, because a reset held from time zero acts only at that edge.
   * - Held outputs
     - ``eg_i`` and ``eg_q`` keep their value at every ``uc_clk`` edge with
       ``eg_valid`` low while both resets are high.
   * - Cadence
     - In every run except ``throughput``, consecutive samples are exactly
       four ``uc_clk`` cycles apart from the first sample after a start or a
       reset on. After a stop the gaps must be whole multiples of four
       cycles, because the slot grid goes on through the underflow.
   * - Watchdog
     - A run fails when no egress sample appears for 400 us.

After ``uc_rst_n`` alone the checker collects eight samples and looks for
them in the expect file within 16 samples, the FIFO depth, after the last one
seen. They must continue the sequence, which allows for the samples lost in
the FIFO. After ``rst_n`` the encoder restarts the stream with a header in
the first cycle after the release, and the checker starts again at sample 0.
Every reset pulse lasts four ``uc_clk`` periods plus 0.5 ns, the minimum
length of section 6.2, except the second pulse of ``back_to_back``, which is
one period longer.

For a stop the encoder sends a TIMING packet with run = 0 in place of the
next header, waits 16 cycles and then until ``in_req`` is ``5'b11111``, and
replays the case from its first word. The checker compares against the expect
file until the first sample that leaves it. That sample must come after an
even number of samples, no earlier than the count seen when the TIMING
packet was taken, and it is compared as sample 0 of the replay.

A stop among the first 1,024 samples of a start leaves only zeros behind, so
the replay can be placed only at its first nonzero sample. While every sample
since the last start has been zero, zeros that differ from the expect file
are counted and not compared. The first nonzero sample must then equal the
first nonzero sample of the expect file, after an even number of old samples
and no fewer than the count at the stop, and the comparison goes on from
there.

For a restart the encoder sends a TIMING packet with run = 1, DAB position
1 and DRM+ position 0 in place of the next header, so that no build job
follows, waits for ``in_req`` to return to ``5'b11111`` and replays the case.
The replay's own TIMING packet, received while running, is followed by the
next header only once the clean-up has ended. The new runs are silent until
the end of their DAB null symbol, and the expect file of the workload is zero
there too, so the checker compares the samples after the switch with it and
counts them again from each repeated TIMING packet.

Every test starts with ``test_mode`` high and both resets high for the
first 0.5 ns, and then both resets fall. A reset held from time zero gives
a two-state simulator no falling edge, and a reset synchronizer that starts
at 0 passes none on, so the flops behind a closed clock gate would keep
their start values. With the synchronizers bypassed, every flop is reset
at 0.5 ns, and ``test_mode`` returns to its test's value at 1 ns while the
resets stay low. In silicon and in the gate-level runs the reset acts on
its level. Before this start, ``both_resets`` hung or stopped on an
assertion in 103 of 200 Verilator seeds with random initial values,
whenever the core reset started high or started low without an edge. With
it, all 200 seeds pass. The core reset is released a quarter ``clk``
period after an edge. ``in_ready`` must be high at the next edge, because the
synchronizer is bypassed, and ``in_req`` must be ``5'b11111`` three edges
later.

9.4 Runs
--------

Each run is one Verilator simulation with the plusargs below, to which
``+period_ns=9.708`` is appended. ``clk`` takes that period. ``uc_clk`` runs
at 30.517 ns except in ``throughput``.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Plusargs
     - Case
     - Checks
   * - ``+test=workload``
     - workload
     - All 125,024 samples at the true clocks, no underflow after start-up.
       Prints ``FIGURE uc_cycles_per_sample`` over samples 1 to 125,024.
   * - ``+test=throughput``
     - workload
     - ``uc_clk`` at 4 ns, so the FIFO never holds the core back and the
       engine takes its steps back to back. Samples 0 to 400 past the start
       of DAB symbol 2. Prints ``FIGURE core_cycles_per_sample`` from the
       ``clk`` cycles between egress samples 12,000 and 16,000. Then the
       restarts of the ``stop`` run.
   * - ``+test=protocol +seed=1``
     - protocol
     - All samples with random idle cycles between words. Faulty packets,
       requests, wrong and late DAB symbols, silent DRM+ channels, CONFIG
       adoption.
   * - ``+test=peak``
     - peak
     - All samples, no underflow while passes run.
   * - ``+test=core_reset +seed=2``
     - workload
     - ``rst_n`` alone 100 to 900 words into the first DRM_FRAME packet,
       then six pulses swept over the ``uc_clk`` cycles after an egress
       sample, then one during the composite. After each the stream is
       reloaded and compared from sample 0, up to 1,200 samples past the
       first nonzero one.
   * - ``+test=uc_reset +seed=3``
     - workload
     - ``uc_rst_n`` alone once in the middle of the first DRM_FRAME packet,
       then eight times during the composite, swept over the eight
       ``uc_clk`` cycles after an egress sample with a growing fraction of a
       cycle, then once released about 100 steps before the start of DAB
       symbol 2, so that the engine runs unheld across that boundary. The
       output must continue the sequence each time.
   * - ``+test=both_resets +seed=4 +verilator+rand+reset+2``
     - workload
     - Random initial state of every variable (Verilator's own plusarg).
       Both resets at the minimum length from time zero, then together three
       times at random points, each followed by a fresh start and
       comparison.
   * - ``+test=test_mode +seed=5``
     - workload
     - ``test_mode`` high for the whole run. ``in_ready`` and ``in_req``
       after each release of ``rst_n``, samples up to 100 past the first
       nonzero one, then ``uc_rst_n`` alone with the resynchronization
       check, then ``rst_n`` alone and 200 samples of the restart.
   * - ``+test=stop +seed=6``
     - workload
     - Six stops with run = 0 at 20, 60, 150, 300, 500 and 800 samples
       (plus 0 to 9) after a start, while the first DAB and DRM+ builds are
       mapped or wait for the IFFT, each followed by the whole case. Then a
       stop at a random point 50 to 300 samples past the first nonzero one
       and the whole case again. Then a restart with run = 1 at 1,200
       samples past the first nonzero one, when no build runs, so that the
       first new step comes while samples of the old run are still in the
       MAC engine. The restart is repeated 24 times: the replayed DRM+ frames
       are stored while running, and the replay's own TIMING packet restarts
       at DRM+ position 399,360 with no job to wait for, held 0 to 23 cycles
       so that it meets every phase of the step. Each restart must leave
       ``in_req`` at ``5'b11111``. Then 1,224 samples of the new run.

The figures below come from the bench check of ``signoff run
signoff/aoede_mod.toml --only design,bench,coverage,mutants`` on the RTL of
commit aaa233f with ``MAC_LANES`` = 4, in which all nine runs passed. The
runs took 25.3 s of simulation together (``rtl_simulation_s``). The lock
check was not part of that run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Value
     - Limit
     - Run
   * - ``uc_cycles_per_sample``
     - 4.000
     - 4
     - ``test=workload``
   * - ``core_cycles_per_sample``
     - 12.000
     - 12
     - ``test=throughput``

The bench takes ``MAC_LANES`` as a parameter, 4 by default, and the
sign-off bench is built at the default. The parameter is passed to
``aoede_mod`` only when ``BENCH_LANES`` is defined, because the netlists of
the gate-level runs have no parameters, and a run with another value and no
``BENCH_LANES`` fails at once. ``make bench-lanes`` builds the bench with
Verilator at ``MAC_LANES`` = 8 with the kit's SRAM models and runs the run
below at the true clocks, ``clk`` at 9.708 ns and ``uc_clk`` at 30.517 ns.
The target fails on a mismatch, an assertion, a missing case file, or a run
longer than 30 minutes, and it is a step of the landing checks. Each of
these failures was seen once, with the symbol store of commit 747771a, with
an added assertion in that store, with a limit of 2 s, and with an expect
folder that does not exist.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Plusargs
     - Case
     - Checks
   * - ``+test=back_to_back +seed=7``
     - lanes8/back_to_back
     - ``uc_rst_n`` alone at the minimum length, released about 43 steps
       before DRM+ symbol 1 starts, then one ``uc_clk`` period longer
       before symbol 2. The FIFO refills for about 170 steps after each
       release, so the engine takes its steps back to back across both
       boundaries, and the play read of count 23 in the last step of
       symbols 0 and 1 is presented in the cycle after the roles swap.
       Every sample is compared, with the resynchronization of section 9.3
       after each pulse.

With the symbol store of commit 747771a, which routed that read by the
swapped roles, the run fails at egress sample 42,475 (I = 7,370 against
7,369), as the model predicts. A copy of the bench without the first pulse
fails at sample 62,967, so either boundary catches the fault alone. The
DAB read of count 23, which the read tables give at 7 and 8 lanes for even
n0, cannot meet a swap. The last step of DAB symbols 1 to 75 has n0 =
2,047, and the null symbol before symbol 1 plays nothing. The run therefore
places no DAB boundary.

9.5 Review cases
----------------

The table maps the cases of the design review to the runs above.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Case
     - Run
     - What it shows
   * - R1, S1
     - ``workload``
     - Sample-exact output across the twelve DAB boundaries every 5,104
       steps from step 5,312 to 61,456 and the six DRM+ boundaries every
       10,240 steps from 10,240 to 61,440.
   * - R2
     - ``core_reset``
     - ``rst_n`` in mid-packet and a header in the first cycle after
       release.
   * - R2
     - ``protocol``
     - Unknown, undecodable and truncated packets sent after the tables and
       registers are loaded leave no trace in the output, and the next
       packet is taken.
   * - R4
     - ``throughput``
     - ``core_cycles_per_sample`` of at most 12.
   * - R5
     - ``workload``
     - DAB data symbols 2 to 11 whole and symbol 12 in part, every carrier
       through the IFFT and the interpolator.
   * - R6
     - ``peak``
     - Passes at the first and the last sample of a centre quarter, with
       the whole kernel compared.
   * - R6
     - ``workload``
     - Comparison through the peak reducer.
   * - R8
     - ``workload``, ``peak``
     - No underflow after start-up, and ``uc_cycles_per_sample`` of 4.
   * - S2
     - ``protocol``
     - DAB cells numbered 7 and 3 while 2 is expected are discarded with
       ``in_req[0]`` high. Symbol 2 sent whole after its build began is
       discarded with ``in_req[0]`` high and played as the filler. Symbol 3
       is taken, found incomplete at its build and dropped with the rest of
       its packet. Symbol 4 is taken.
   * - S3
     - every run
     - ``in_req`` falls in the cycle after each taken header.
   * - S3
     - ``protocol``
     - A DRM_FRAME sent while its request is low is discarded, and the
       requests of channels 2 and 3 rise again once their stores are emptied
       at the build of symbol 0.
   * - S4
     - ``protocol``
     - The DRM+ frame and the DAB frame play with the settings of CONFIG B.
       CONFIG D lands after the DRM+ build of symbol 0 and before the DRM+
       frame start and changes nothing, although it changes the DRM+ offsets
       and levels. CONFIG C lands while both play and changes nothing,
       although it disables DAB, enables every DRM+ channel and changes every
       offset and level.
   * - S5
     - every run
     - The first 1,024 samples after each start are zero, also after the
       random initial state of ``both_resets``.
   * - C5
     - ``workload``
     - DRM+ symbols 0 to 4 of all four channels with their time, gain and
       boosted gain references, and the 41 AFS cells of symbol 4 of channel
       0 in frame position 0. Channels 1 and 2 play frames of 7,959 data
       cells and channels 0 and 3 of 7,918. The PRS is the standard's table.

9.6 Coverage
------------

The coverage check of the same ``signoff run`` counts 1,940 of 1,942 lines
(99.90 %) and 890 of 892 branches (99.78 %) with the exclusions below. The
two points left are in ``drm_mapper`` and stay counted as misses. They are
the use of P = -32,768 as -32,767 and the limit of B at -32,767, because no
case of the bench sets P to -32,768 or below -23,172. The mapper unit test
covers both (section 4.3.4). The arm of the DAB job of ``frame_timer`` that
drops a build waiting for the IFFT at a stop, a miss before the reference
cells, is now reached once by the ``stop`` run.

Each exclusion in ``signoff/aoede_mod.toml`` names the module and a part of
the line, and is listed below with its reason. An exclusion leaves out both
arms of the branch that it matches. The one for ``if (launch)`` in
``drm_mapper`` matches seven points, among them covered branches on the core
clock.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module, point
     - Reason
   * - ``mac_lane``, operand ``default``
     - Cannot be reached. With ``MAC_LANES`` = 4 the lane schedule gives
       every one of its 24 operations a source of 1 to 4.
   * - ``mac_lane``, ``own_term`` zero
     - Cannot be reached. With 4 lanes every operation sets the own bit.
   * - ``mac_lane``, ``donor_term`` taken
     - Cannot be reached. With 4 lanes no operation sets the fuse bit.
   * - ``mac_engine``, destination ``default``
     - Cannot be reached. With 4 lanes every operation that ends a sum names
       destination 1, 2 or 3.
   * - ``peak_reducer``, engine ``default``
     - Cannot be reached. Six states in a three-bit code, and no transition
       writes codes 6 or 7.
   * - ``peak_scale``, phase ``default``
     - Cannot be reached. Five phases in a three-bit code.
   * - ``drm_mapper``, idle without ``launch``
     - Cannot be reached. The core clock is gated by the job, and the first
       edge of a job comes with ``launch`` high.
   * - ``ifft``, assertions while ``rst_n`` is low
     - Cannot be reached. The unit clock is gated by the job flag, which the
       reset clears.
   * - ``ingress``, expected symbol 76 to 2
     - Reachable, not tested. The expected symbol reaches 76 only after
       symbols 2 to 75 of a frame, at least 383,008 steps after a start.
   * - ``frame_timer``, release after symbol 39
     - Reachable, not tested. DRM+ symbol 39 is mapped at least 409,600
       steps after a start.
   * - ``frame_timer``, symbol 0 build on a boundary
     - Reachable, not tested. It happens only in symbol 39 of a played
       frame, at least 409,600 steps after a start.
   * - ``ingress``, completion of a killed DAB claim, removal of a slot
       filled in the cycle of a late report, and the arms of the expected
       symbol after a late report that keep a number already ahead
     - Reachable, not tested. Each needs the last word of a DAB symbol to be
       written in the cycle of the late report of its build or one cycle
       after. The interface leaves that outcome free, and the bench cannot
       place a word on that cycle because it does not see the build start.
   * - ``peak_scale``, ``abort``
     - Reachable, not tested. The scale unit is clocked only during a scale,
       so the clear reaches it only when a start lands in the 35 cycles of a
       scale of the old window. The restart of the ``stop`` run lands
       between passes.

Three parts of the runs reach points that the rest leave out. The early stops of the ``stop`` run drop DAB
and DRM+ jobs that are being mapped and a DRM+ job that waits for the IFFT.
The restart of the ``stop`` run counts samples of the old run that are still
in the MAC engine when the first new step is taken. CONFIG B of the
``protocol`` case limits the sum of the rotated signals in both directions.

9.7 Not covered
---------------

The runs leave out the behaviour below. Each needs a run longer than the
bench allows, or its outcome depends on the cycle at which a word arrives.

- A DAB frame boundary (symbol 76 to the next null symbol, expected symbol
  number 76 to 2) and a DRM+ frame boundary (release and new request of a
  cell frame store, adoption after a playing frame). The frames last 393,216
  and 409,600 steps.
- The new sequence after a restart by TIMING with run = 1 while running
  beyond its leading zeros, which the model does not give, and TWIDDLE or
  PRS sent while running. The ``stop`` run covers run = 0 while running and
  the start from the stopped state that follows, and a restart up to the
  first 1,224 samples of the new run.
- A start during a scale of the peak reducer.
- The AFS references of symbol 39 in frame position 3, a boosted gain
  reference with a limited B and a pilot level of -32,768, which only the
  mapper unit test runs. An AFS reference with a limited B, which no test
  runs. A DRM+ frame sent with a wrong super-frame position, which the block
  does not check.
- A DAB symbol completed in the cycle of the late report of its build, whose
  outcome the interface leaves free.
- KERNEL while running, and a change of ``peak_enable`` or
  ``PEAK_THRESHOLD`` while running, whose quarter of adoption depends on the
  arrival cycle.
- A DAB frame with ``dab_enable`` low, in which the cells are consumed and
  the output is silent. ``MAC_LANES`` other than 4, apart from the
  ``back_to_back`` run at 8 lanes. The other vectors are generated for 4
  lanes, and lane counts 5 to 7 have no bench run.
- Scan shift and ``scan_en``, which have their own scripts. ``test_mode``
  is covered only in functional operation by the ``test_mode`` run.
- ``eg_i`` and ``eg_q`` during a reset, where the interface specification
  (section 3.2) gives 0 because either reset clears the egress. The bench
  checks that they hold between samples only while both resets are high.

The mutant check of the same ``signoff run`` caught 27 of 30 mutants over
all modules and 17 of 20 in control logic. Two drawn mutants were set aside
by the check's rule and redrawn, and one was proved equivalent. The six
survivors in the table below change no output, for the reasons given. The
first four survived before the reference cells too, and each was then
simulated in every run next to the unaltered RTL from a start of zeros, with
every output compared at every clock edge, and no output differed. A random
start is not used for this, because from one the two copies can differ in
the timing of ``in_ready`` without any mutant. The survivors in
``frame_timer`` and ``drm_mapper`` were not simulated in this way, and their
reasons rest on the RTL alone.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason
   * - ``dab_claim_symbol`` of ``ingress`` never reset
     - It is read only while a DAB claim is open or ending, and every claim
       loads it from the expected symbol number as its header is taken.
   * - ``dab_sel_delay`` of ``symbol_store`` never reset
     - It is a two-stage delay of the play select, which is reset. The two
       ``clk`` edges that release the core reset synchronizer flush it, and
       with ``test_mode`` high no play read comes before a TIMING packet.
   * - Count 0 of the 4-lane NCO schedule matched at every count
     - Counts 10 to 23 of a step then reload the cosine of signal 1 from the
       same rotation phase, which changes only when a step is taken and the
       count returns to 0, so the value written is the one already held.
   * - ``read_pending`` of ``u_symbol_dab1`` stuck at 1
     - The macro output changes only at a read, because ``A_REN`` is the
       inverse of ``A_WEN``, so loading ``rdata`` in every cycle gives the
       value that the load after each read gives.
   * - ``drm_at_build0`` of ``frame_timer`` never reset
     - It is read only while the timer runs. A reset stops the timer, and
       the start that follows loads it together with the DRM+ position.
   * - ``engine_level_run`` of ``drm_mapper`` never reset
     - The core clock runs only during a job, and its first edge comes with
       ``launch``, which sets the flag. A stale value at that edge can load
       B from an old product, but B is computed again in the first six
       cycles of the clear pass, long before the first reference cell.

The random start of ``both_resets`` depends on Verilator's seed. Before the
start of section 9.3 was changed to reset every flop at 0.5 ns, 103 of 200
seeds hung or stopped on an assertion, the run passed with the seed of the
bench check only by chance, and a mutant run on a changed netlist failed
the unaltered design. All 200 seeds now pass.
