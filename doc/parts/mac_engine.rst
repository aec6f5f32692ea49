.. ============================================================================
.. mac_engine.rst : MAC engine section of the specification
.. ============================================================================

4.5 MAC engine
--------------

The MAC engine (``mac_engine`` with ``MAC_LANES`` instances of ``mac_lane``)
turns the played time-domain symbols into the composite. In every step of the
4.096 Msps time base it interpolates the DAB symbol by 2 and each DRM+ channel
by 18 with polyphase filters, rotates each of the five signals with its own
NCO, sums them and interpolates the sum by 2 with a halfband filter. A step
takes exactly 24 core cycles and yields two composite samples (section 3.2).

The guard interval costs no copy. Step ``tau`` of a symbol reads the symbol's
own buffer cyclically at ``u = (tau - G) mod U``, with ``n0 = u div L`` and
``phase = u mod L``, which the frame timer supplies with every step. The
filter therefore never reads another symbol's buffer.

4.5.1 Data flow
~~~~~~~~~~~~~~~

Each step passes through four stages that overlap with the neighbouring steps.
The polyphase sums of step t are formed in step t. The rotations of those
results and their sum S(t) are formed in step t+1. S(t) enters the 16-entry
halfband history at the start of step t+2, and the halfband of that step emits
the pair (e, o). The model (``MacEngine`` in ``model/aoede_model/interp.py``)
follows the same alignment.

The lanes are real multiply-accumulate units. Lanes 2p and 2p+1 form pair p,
which computes the real and imaginary part of one complex product with the
same coefficient. With an odd lane count the last lane works alone on real
parts of the halfband and of rotations. A pair can hand its products to the
accumulator of one fixed other pair in the same cycle, so two pairs can work
on one sum (two samples per cycle) without a final merge.

Each lane selects its operand with its own copy of the op counter and of the
step values that choose the sample (the n0 parities, the on bits and the
rotation mute). The copies load from the engine's next-state logic and follow
the engine's counter cycle for cycle. They can be placed beside their lanes,
which lie several hundred micrometres apart, whereas a single counter driving
every lane set the critical path. The copies carry the keep attribute,
because synthesis would otherwise merge registers with equal inputs. A lane
holds no copy of a value that its schedule never reads. The coefficient lookup
stays on the engine's counter, since the two lanes of a pair share it.

4.5.2 Ports
~~~~~~~~~~~

The engine has the ports below in addition to ``clk`` and ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``scan_en``
     - in
     - 1
     - Test enable of the engine's clock gate
   * - ``step_valid``
     - in
     - 1
     - The frame timer offers a step (timer running)
   * - ``step_take``
     - out
     - 1
     - The engine takes the offered step in this cycle
   * - ``dab_on``, ``drm_on``
     - in
     - 1, 4
     - The signal plays in this step, and a signal that does not play
       contributes zero
   * - ``dab_n0``, ``drm_n0``
     - in
     - 11, 9
     - Newest input sample of the polyphase sum
   * - ``dab_phase``, ``drm_phase``
     - in
     - 1, 5
     - Polyphase branch, 0..1 and 0..17
   * - ``dab_frame_start``, ``drm_frame_start``
     - in
     - 1, 1
     - First step of a frame, for which the NCO phase is 0
   * - ``dab_freq``, ``drm_freq``
     - in
     - 11, 4 x 11
     - NCO frequency words in units of 2 kHz
   * - ``dab_sel``, ``drm_sel``
     - in
     - 1, 1
     - Playing macro, for information only (the symbol store routes)
   * - ``history_clear``
     - in
     - 1
     - First step after a start (section 4.5.9)
   * - ``dab_play_req``, ``dab_play_addr``, ``dab_play_rdata``
     - out, out, in
     - 1, 10, 64
     - Read port of the playing DAB macro, data two cycles after the request
   * - ``drm_play_req``, ``drm_play_addr``, ``drm_play_rdata``
     - out, out, in
     - 1, 10, 64
     - Read port of the playing DRM+ macro, channel c in words 256c..256c+255
   * - ``comp_valid``, ``comp_ready``, ``comp_data``
     - out, in, out
     - 1, 1, 32
     - Composite stream, I in [31:16] and Q in [15:0], even sample first

4.5.3 Step timing
~~~~~~~~~~~~~~~~~

The engine takes a step when ``step_valid`` is high, no step is running or the
running step is in its 24th cycle, and the output buffer has room for the
step's two samples. The buffer holds two sample pairs, and a pair is counted
from the take of its step until it leaves. When ``comp_ready`` holds the
buffer full, the next step is not started, so no sample is ever dropped. An
assertion in ``mac_engine`` fails if a running step is not followed by the
next one exactly 24 cycles after its take while the timer offers a step and
the buffer has room.

Relative to the take cycle, the play reads of a step are issued in cycles 1 to
24, op o (0..23) of the schedule reads its operand in cycle o + 3, and its
result leaves the lane in cycle o + 6. The two composite samples of a step
enter the buffer within 31 cycles of its take.

4.5.4 Schedule
~~~~~~~~~~~~~~

Every step performs the same fixed set of real multiplications, which the
lanes share as shown in the table below. The table is generated per lane
count by ``model/aoede_model/tables.py`` and checked there (every tap once,
window and read timing for both parities of n0, the time between a
polyphase result and its rotation, one rotation result per part and cycle).

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 12 12 14 14

   * - ``MAC_LANES``
     - Multiplies available
     - Multiplies used
     - DAB taps per phase
     - DRM+ taps per phase
     - DAB words per step (n0 even/odd)
     - DRM+ words per step (n0 even/odd)
   * - 4
     - 96
     - 96
     - 6
     - 6
     - 4 / 3
     - 16 / 12
   * - 5
     - 120
     - 120
     - 10
     - 8
     - 6 / 5
     - 20 / 16
   * - 6
     - 144
     - 140
     - 16
     - 9
     - 9 / 8
     - 20 / 20
   * - 7
     - 168
     - 168
     - 30
     - 9
     - 16 / 15
     - 20 / 20
   * - 8
     - 192
     - 192
     - 42
     - 9
     - 22 / 21
     - 20 / 20

The multiplies of one step are 2 T_D for DAB, 8 T_R for DRM+, 20 for the five
rotations and 16 for the halfband. A complex sample read from a macro feeds
the two lanes of a pair, and a word is read once per step.

The use of the lanes follows the pattern below (p = pair, S = single lane,
``>`` = products handed to another pair's accumulator).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - ``MAC_LANES``
     - Lane use per step
   * - 4
     - p0: DRM+ channels 0 to 3. p1: five rotations, halfband, DAB.
   * - 5
     - p0: DRM+ channels 0 to 3. p1: three rotations, DAB, and the second
       tap of each paired DRM+ cycle (``>`` p0). S: two rotations, halfband.
   * - 6
     - p0: DRM+ channels 0 to 3. p1: five rotations and paired DRM+ taps
       (``>`` p0), two cycles idle. p2: halfband, DAB.
   * - 7
     - p0: DAB and one rotation (``>`` p1). p1: one rotation and paired taps
       of DAB (``>`` p0) and DRM+ (``>`` p2). p2: DRM+ and one rotation.
       S: two rotations, halfband.
   * - 8
     - p0 with p1: DAB, two taps per cycle, and three rotations in one cycle
       each (p0 ``>`` p1). p2 with p3: DRM+, two taps per cycle where a
       channel allows, and two rotations. p3: halfband in its free cycles.

A play read returns a whole word, two samples. The engine keeps the latest
read word and the one before it (the window), so that one op can take two
adjacent samples that lie in two words. Which word and half each op takes
depends on the parity of n0 and is part of the generated tables. The
generated read order needs at most 22 DAB reads and 20 DRM+ reads per step,
so each play macro stays below 24 reads.

4.5.5 Fixed-point formats
~~~~~~~~~~~~~~~~~~~~~~~~~

The formats on the data path are listed below. Every rounding is a floor
(arithmetic shift right) and every saturation is to signed 16 bits.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Quantity
     - Format
     - Note
   * - Symbol sample, y, z, S, e, o
     - signed 16
     - I and Q each
   * - Polyphase coefficients h, NCO factors
     - signed 16, Q1.15
     - Largest value 32767
   * - Halfband coefficients g0..g7
     - signed 16, Q1.15
     - Sum exactly 16384
   * - Lane operand
     - signed 17
     - Holds the halfband pre-add and a negated -32768
   * - Product
     - signed 33
     - Registered at the multiplier output
   * - Accumulator
     - signed 33
     - Bound computed by the generator (``MAC_ACC_BITS``), never wraps
   * - Rotation sum
     - signed 19
     - Exact sum of five z, saturated to S

4.5.6 Polyphase filters
~~~~~~~~~~~~~~~~~~~~~~~

For each signal and step the engine forms, for I and Q separately,

``y = sat16(floor(sum_{k=0}^{T-1} h[phase + L k] x[(n0 - k) mod N] / 2^15))``

with L = 2, N = 2048, T = T_D for DAB and L = 18, N = 512, T = T_R for DRM+
(channel c in words 256c to 256c+255 of the DRM+ macro). The sum is exact and
is rounded once. A signal that is off in the step gives y = 0.

4.5.7 NCO and sum
~~~~~~~~~~~~~~~~~

Each of the five signals has an 11-bit phase accumulator. At the take of a
step the phase used by that step is 0 if the step starts the signal's frame
(or ``history_clear`` is high) and the accumulator otherwise, and the
accumulator then becomes that phase plus the frequency word, modulo 2048. The
accumulator follows ``freq`` and ``frame_start`` in every step, whether the
signal is on or not.

The cosine table holds C[r] = round(32767 cos(2 pi r / 2048)) for
r = 0..512 in logic. With q = p[10:9] and r = p[8:0] the factors are given
below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - q
     - c
     - s
   * - 0
     - C[r]
     - C[512 - r]
   * - 1
     - -C[512 - r]
     - C[r]
   * - 2
     - -C[r]
     - -C[512 - r]
   * - 3
     - C[512 - r]
     - -C[r]

The rotation is ``z = (sat16(floor((yi c - yq s) / 2^15)), sat16(floor((yi s + yq c) / 2^15)))``
and the sum is ``S = sat16(z_DAB + z_0 + z_1 + z_2 + z_3)`` per part. The
table is read ten times per step, once per factor, and the factors are held
per signal until their rotation uses them.

4.5.8 Halfband
~~~~~~~~~~~~~~

The halfband has 31 taps, a centre tap of one half and eight distinct odd
taps g0..g7 (g0 next to the centre). The history h[0..15] holds S, h[0] the
newest. In the step in which h[0] = S(t - 2) the engine emits

``e = h[8] = S(t - 10)``

``o = sat16(floor(sum_{m=0}^{7} g_m (h[8 + m] + h[7 - m]) / 2^15))``

first e, then o. This is the plain definition e[t] = S[t-7],
o[t] = sat16(floor(sum g_m (S[t-7-m] + S[t-6+m]) / 2^15)), delayed by three
steps so that every operand exists when it is used. The pair
of the first step after reset or after ``history_clear`` is (0, 0), and S
before that step counts as 0.

4.5.9 Start and muting
~~~~~~~~~~~~~~~~~~~~~~

``history_clear`` comes with the first step after a start. For that step the
halfband history is cleared before use, the rotations of the previous step's
results are replaced by zero (so S of the previous step is 0), and every NCO
phase is taken as 0 for the step. The engine never clears itself otherwise.
A muted signal (``dab_on`` or ``drm_on[c]`` low) contributes exactly zero in
its polyphase result and therefore in its rotation. The DAB reads of a step
are left out when ``dab_on`` is low, and the DRM+ reads when every
``drm_on`` bit is low. With some channels on, the reads of every channel are
made, because the window of the played channels depends on them.

4.5.10 Coefficient design
~~~~~~~~~~~~~~~~~~~~~~~~~

All coefficients are designed by ``model/aoede_model/tables.py`` and written
into ``rtl/aoede_tables_pkg.sv`` by ``model/gen_tables.py``. The polyphase
prototypes are windowed sincs with cutoff 1/(2L) of the step rate and a Kaiser
window whose beta follows Kaiser's formula for the band edges, capped at a
90 dB design. Each branch is scaled to unit gain at DC and quantized to Q1.15,
and its largest tap takes the rounding residue so that the branch sums to
exactly 32768. The halfband is a 31-tap windowed sinc with a Kaiser window of
beta 6, with the odd taps scaled to sum to 16384 (g0 takes the residue).

The DAB filter passes 768 kHz and stops from 1280 kHz, and the DRM+ filter
passes 47.3 kHz and stops from 4096/18 − 47.3 kHz (180.2556 kHz), both at
4.096 Msps. The halfband passes 1536 kHz and stops from 2560 kHz at
8.192 Msps. The figures below were computed from the quantized coefficients by
``python3 model/gen_tables.py --report`` (passband ripple peak to peak,
stopband attenuation relative to unit passband gain).

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 20 20

   * - Filter
     - ``MAC_LANES``
     - Prototype taps
     - Passband ripple (dB)
     - Stopband attenuation (dB)
   * - DAB polyphase
     - 4
     - 12
     - 0.674
     - 28.3
   * - DAB polyphase
     - 5
     - 20
     - 0.121
     - 40.0
   * - DAB polyphase
     - 6
     - 32
     - 0.012
     - 62.4
   * - DAB polyphase
     - 7
     - 60
     - 0.001
     - 80.7
   * - DAB polyphase
     - 8
     - 84
     - 0.002
     - 79.6
   * - DRM+ polyphase
     - 4
     - 108
     - 0.026
     - 54.0
   * - DRM+ polyphase
     - 5
     - 144
     - 0.004
     - 70.5
   * - DRM+ polyphase
     - 6, 7, 8
     - 162
     - 0.001
     - 81.9
   * - Halfband
     - all
     - 31
     - 0.020
     - 56.6

The image of the DAB signal is attenuated by only 28 dB with 4 lanes and
40 dB with 5 lanes. The block is built with 4 lanes (section 7.8), so the DAB
image at 28 dB must be weighed against the transmitter mask. The hard switch
between cyclic symbols adds out-of-band emission of its own, which is listed
as open in case C7 of the design review.

4.5.11 Clock gating
~~~~~~~~~~~~~~~~~~~

The engine runs on a clock gated by one ``clock_gate`` instance. The enable
is a register that is high while the timer offers steps and while any step,
read or output sample is in flight, so the engine clock stops only while the
modulator is stopped and the engine is empty. The first step after a stop is
taken one cycle after ``step_valid`` rises.

4.5.12 Verification
~~~~~~~~~~~~~~~~~~~

``python3 tests/unit/mac_engine/run_test.py --lanes 4 5 6 7 8 --steps 600
--seed 3`` builds the engine with Verilator for each lane count, plays random
full-scale symbol buffers from a behavioural memory with two cycles of read
latency, offers steps with random gaps (``history_clear`` on the first and the
middle step, random on bits, n0, phases, frame starts and frequency words),
holds ``comp_ready`` low at random, and compares every composite sample with
``MacEngine``. It passed at every lane count (1200 samples each, all equal).
The same bench failed, as it must, on two altered copies of the RTL: a
halfband pair index moved by one (mismatches from sample 5) and a step
stretched to 25 cycles (the step assertion fired).
