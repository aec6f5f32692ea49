.. ============================================================================
.. mappers.rst : DAB and DRM+ mapper section of the specification
.. ============================================================================

4.3 Mappers
-----------

The two mappers turn coded cells into the frequency-domain input of the IFFT.
Each mapper runs one job per symbol, started by the frame timer, and writes
every bin of its region of the build buffer in the input order of the IFFT.
The DAB mapper (``dab_mapper``) follows ETSI EN 300 401, clause 14 (QPSK
symbol mapper, frequency interleaving and differential modulation) for
transmission mode I. The DRM+ mapper (``drm_mapper``) follows ETSI ES 201 980
(QAM mapping, cell interleaving and reference cells) for robustness mode E,
with the simplifications listed in section 4.3.3. The reference model is
``model/aoede_model/mappers.py`` and the RTL matches it bit for bit.

4.3.1 DAB mapper
~~~~~~~~~~~~~~~~

4.3.1.1 Carrier map
^^^^^^^^^^^^^^^^^^^

Mode I has K = 1536 active carriers k = -768 to 768 without k = 0. Logical
carrier n (0 to 1535) is placed by the frequency interleaving of
EN 300 401, clause 14.6.1. The sequence PI(0) = 0,
PI(i) = (13 PI(i-1) + 511) mod 2048 runs through all 2048 values, and the
values in 256 to 1792 other than 1024 are kept in order as F(0) to F(1535).
Carrier n goes to k = F(n) - 1024 and to IFFT bin b = k mod 2048. The kept
values are exactly 256 to 1792 without 1024, so F is a permutation onto the
1536 carriers (checked by the model self-test in ``tests/unit/mappers``).

Bins 1 to 768 and 1280 to 2047 are active. Bin 0 and bins 769 to 1279 are
written as zero.

4.3.1.2 Phase and cell values
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The mapper keeps a phase phi(n) in units of pi/4 for every logical carrier.
The phase reference symbol (l = 1) loads phi(n) = 2 m(n) mod 8 from the PRS
table, where m(n) is the 2-bit entry of logical carrier n. Every later
symbol adds an increment that combines the QPSK symbol mapper with the
differential modulation. The bits are p(l,n) and p(l,n+K) of the cell
packet. The increments are given in the following table.

==================== ==================== =============================
p(l,n)               p(l,n+K)             Increment (units of pi/4)
==================== ==================== =============================
0                    0                    1
1                    0                    3
1                    1                    5
0                    1                    7
==================== ==================== =============================

The cell value follows from the new phase and the two levels of DAB_LEVEL,
the axis level A and the diagonal level D. Negation saturates, so a level of
-32768 is negated to 32767. The values are listed below.

======== =========== =========== ======== =========== ===========
phi      I           Q           phi      I           Q
======== =========== =========== ======== =========== ===========
0        A           0           4        -A          0
1        D           D           5        -D          -D
2        0           A           6        0           -A
3        -D          D           7        D           -D
======== =========== =========== ======== =========== ===========

4.3.1.3 Ports
^^^^^^^^^^^^^

The ports of ``dab_mapper`` beyond ``clk`` and ``rst_n`` are listed in the
following table. All outputs are driven from registers.

======================= ====== ===== =================================================
Port                    Width  Dir   Function
======================= ====== ===== =================================================
scan_en                 1      in    Test enable of the clock gate
dab_map_start           1      in    Starts a job, taken only while the mapper is idle
dab_map_symbol          7      in    Symbol number l, 1 is the PRS
dab_map_buffer          1      in    Build buffer of the job, not used inside
dab_map_done            1      out   One-cycle pulse when every write is done
dabcell_req             1      out   Access to u_dabcell, priority over the ingress
dabcell_we              1      out   Write (phase state only)
dabcell_addr            9      out   Word address
dabcell_wdata           32     out   Phase word, bits 31:24 zero
dabcell_rdata           32     in    Read data, two cycles after the request
dab_slot_full           2      in    Slot holds a complete symbol
dab_slot_symbol         2 x 7  in    Symbol number held by each slot
dab_slot_release        2      out   One-cycle pulse, slot l mod 2 has been read
dab_late                1      out   One-cycle pulse, symbol l is missing
dab_late_symbol         7      out   Symbol number of the late report
dab_build_req           1      out   Build buffer write
dab_build_we            1      out   Always high with the request
dab_build_addr          10     out   Word address
dab_build_wdata         64     out   Sample in the half given by the mask
dab_build_wmask         64     out   Half or full word mask
act_dab_level           32     in    A in bits 31:16, D in bits 15:0
======================= ====== ===== =================================================

The symbol number is captured with ``dab_map_start`` and the slot state is
sampled one cycle later. ``act_dab_level`` is used throughout the job and
must be stable from ``dab_map_start`` to ``dab_map_done``, which the frame
timer ensures by adopting DAB_LEVEL only at the DAB frame start.

4.3.1.4 Memory access order
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A job walks the logical carriers in order, in groups of eight that share one
phase word. While one group is mapped, the next group is fetched from
u_dabcell. The words read for group g (carriers 8g to 8g+7) are given below,
where the slot base is 0 for even l and 96 for odd l.

=================== ============================ ===========================
Symbol              Reads for group g            Write for group g
=================== ============================ ===========================
PRS, l = 1          384 + g/2 (PRS table)        192 + g (phase state)
Data, slot present  192 + g, base + g/4,         192 + g
                    base + 48 + g/4
Late, filler        192 + g                      192 + g
=================== ============================ ===========================

Every phase word is read once and written once per symbol, and always after
its own read, so no update can be lost between carriers that share a word.
The reads of the next group are sent within four cycles of the group load
and the write-back of a group follows eight or more cycles after its load,
so the two never meet on the port. The mapper uses at most four of every
eight cycles of u_dabcell (768 accesses in a data symbol, 384 in the PRS and
in a filler), and the ingress writes in the free cycles.

The carriers reach the build buffer in the scrambled order F(n), one write per
cycle. Bin b is placed at sample position ``ifft_input_position_2048(b)``,
in word position/2, with the even position in bits 31:0. Bins b and b XOR 256
share a word. Where both are active, each is written with a 32-bit mask.
Where only one is active, the word is written in full with zero in the other
half. Every one of the 1024 words holds at least one active bin, so the
buffer is written completely without a clearing pass.

4.3.1.5 Late symbol
^^^^^^^^^^^^^^^^^^^

For l of 2 or more the mapper checks in the cycle after ``dab_map_start``
that slot l mod 2 is full and holds symbol l. If it does, the cells are read
from the slot and the slot is released with ``dab_slot_release`` at the end
of the job. If it does not, ``dab_late`` is pulsed with ``dab_late_symbol``
= l, no cell is read and the symbol is built from all-zero bits. Every
carrier then advances by pi/4, so phase continuity is kept.

4.3.1.6 Timing
^^^^^^^^^^^^^^

A job takes 1550 cycles from ``dab_map_start`` to ``dab_map_done`` for a
data symbol and 1548 cycles for the PRS and for a filler, against the budget
of section 3.3. The frequency interleaver computes two steps of PI per
cycle into a four-entry queue, so the one value in four that is skipped does
not stall the carrier stream. The core runs on a clock gated by
``clock_gate`` while a job is active. The gate enable, the job symbol and the
done pulse are held on the free-running clock.

4.3.2 DRM+ mapper
~~~~~~~~~~~~~~~~~

4.3.2.1 Carrier map and reference cells
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Mode E has 213 carriers k = -106 to 106 per channel, and carrier index
c = k + 106. A transmission frame has 40 symbols s = 0 to 39, and four frames
in positions f = 0 to 3 make a transmission super frame. The mapper makes the
time, gain and AFS reference cells of ES 201 980, clause 8.4, for mode E,
which has no frequency references. Phases are in units of 2π/1024. The
reference cells are given in the following table, where P is the level of
DRM_PILOT and B the boosted level defined below.

============= ============================================ ========== ==================
Kind          Cells                                        Level      Phase
============= ============================================ ========== ==================
Time          Symbol 0, the 21 carriers of clause 8.4.3,   P          In parentheses
              k (phase) = -80 (219), -79 (475), -77 (987),
              -53 (652), -52 (652), -51 (140), -32 (819),
              -31 (819), 12 (907), 13 (907), 14 (651),
              21 (903), 22 (391), 23 (903), 40 (203),
              41 (203), 42 (203), 67 (797), 68 (29),
              79 (508), 80 (508)
Gain          k = 2 + 4 (s mod 4) + 16 p, which is         P          Gain phase
              c mod 16 = (12 + 4 (s mod 4)) mod 16
Boosted gain  Gain cells at k = -106, -102, 102 and 106    B          Gain phase
AFS           c mod 4 = 0 in symbol 4 of position 0 and    floor(B/2) Clause 8.4.5
              symbol 39 of position 3, where no gain cell
============= ============================================ ========== ==================

The gain phase is (p² R[n][m] + p Z[n][m] + Q[n][m]) mod 1024 with
n = s mod 4 and m = s div 4, from the three 4 x 10 matrices that clause 8.4.4
gives for mode E in place of the Z256, W1024 and Q1024 form of modes A to D.
No time reference of mode E lies on a gain cell. The 26 AFS positions that
are gain cells keep the gain reference, whose phase equals the AFS phase
there.

B = round(1448 P / 1024), where 1448/1024 is √2 to 10 fraction bits, and B is
limited to ±32,767, which happens when P is 23,173 or more in magnitude.
P = -32,768 is used as -32,767. A reference of level L and phase θ has the
value (round(L C / 1024), round(L S / 1024)) with C = round(1024 cos(2πθ/1024))
and S = round(1024 sin(2πθ/1024)). Every rounding is half up. The levels give
the powers 2, 4 and 1 of clause 8.4 relative to the data cells when P is set
to √2 times the RMS amplitude of the data cells.

All other carriers are data cells. A frame has D = 7,918 of them in positions
0 and 3 and D = 7,959 in positions 1 and 2. Symbol 0 has 179, an AFS symbol
159, a symbol with s mod 4 of 1 or 2 has 199 and any other symbol 200. The
frame position is bits 1:0 of cell 8191 of the frame (interface
specification, section 4.1).

Carrier c goes to bin k mod 512 of the channel's region. Bins 0 to 106 and
406 to 511 are active, and bins 107 to 405 are written as zero.

4.3.2.2 Cell interleaving and QAM mapping
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The data cells of a frame are numbered j = 0 to D - 1 in order of s, then c.
Data cell j takes the stored cell PI(j) of the channel's cell frame, with the
congruential rule of the ES 201 980 cell interleaver for s = 8192 and
q = 2047. The sequence PI(0) = 0, PI(i) = (5 PI(i-1) + 2047) mod 8192 is
followed, and values of D or more are skipped. Cell 8191 is therefore never
read as a data cell.

The 4-bit cell v (bits v0 to v3) is mapped with the levels a and b of
DRM_LEVEL as given below. 3b is saturated to 16 bits, and negation saturates
as in the DAB mapper.

============ ================================== ==================================
Mode         I                                  Q
============ ================================== ==================================
4-QAM        a, negated if v0                   a, negated if v1
16-QAM       b if v2, else 3b, negated if v0    b if v3, else 3b, negated if v1
============ ================================== ==================================

4.3.2.3 Interleaver state
^^^^^^^^^^^^^^^^^^^^^^^^^

The mapper needs the interleaver value at the first data cell of symbol s.
It keeps one 13-bit value per channel, because the jobs of the four channels
come interleaved and each channel's jobs come in symbol order. The value is
restarted at 0 by a job for symbol 0 and saved at the end of every job,
after its last data cell. A job for symbol s > 0 is therefore correct only
if the previous job of that channel was for symbol s - 1 in the same frame. A channel that does not play
a frame gets no jobs in it, and its next frame begins with symbol 0.

4.3.2.4 Ports
^^^^^^^^^^^^^

The ports of ``drm_mapper`` beyond ``clk`` and ``rst_n`` are listed in the
following table. All outputs are driven from registers.

======================= ======== ===== ===============================================
Port                    Width    Dir   Function
======================= ======== ===== ===============================================
scan_en                 1        in    Test enable of the clock gate
drm_map_start           1        in    Starts a job, taken only while the mapper is idle
drm_map_symbol          6        in    Symbol number s
drm_map_channel         2        in    Channel c
drm_map_buffer          1        in    Build buffer of the job, not used inside
drm_map_done            1        out   One-cycle pulse when every write is done
cellframe_r_req         2        out   Read of u_cellframe0 or u_cellframe1, priority over the ingress
cellframe_r_addr        10       out   (c mod 2) 512 + PI(j)/16, or + 511 for the position
cellframe_r_rdata       2 x 64   in    Read data, two cycles after the request
drm_build_req           1        out   Build buffer write
drm_build_we            1        out   Always high with the request
drm_build_addr          10       out   c 256 + position/2
drm_build_wdata         64       out   Sample in the half given by the mask
drm_build_wmask         64       out   Half or full word mask
act_drm_mode            4        in    16-QAM for channel c when bit c is set
act_drm_level           32       in    a in bits 31:16, b in bits 15:0
act_drm_pilot           16       in    P
======================= ======== ===== ===============================================

The symbol and channel are captured with ``drm_map_start``. The three
``act_drm_*`` inputs are used throughout the job and must be stable from
``drm_map_start`` to ``drm_map_done``, which holds because the frame timer
adopts them only at the build of symbol 0, before its first job.

4.3.2.5 Memory access order
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A job first clears the 128 words of the channel's region that hold no active
bin. These are the words whose address bits 1:0 are 1 or 2, since bin b is
placed at position ``ifft_input_position_512(b)`` and those words hold bins
128 to 383 only. In the first cycle of the clear pass the job also reads
word 511 of the channel's half of its cell frame macro and takes the frame
position from bits 61:60. The first six cycles of the clear pass compute B.

The job then walks the carriers c = 0 to 212. A data cell makes one read of
the cell frame at word PI(j)/16 and takes bits 4 (PI(j) mod 16) + 3 to
4 (PI(j) mod 16). A skipped interleaver value costs one cycle. Each carrier is
written five cycles after its turn. Bins b and b XOR 64 share a word, and the
mask rule of the DAB mapper applies, so every word of the region is written.
No other channel's region is touched.

A reference cell holds the walk for eight cycles: one to start a radix-4
Booth multiply of the level by C and S, six for its digits and one to step
on. The product register feeds the write stage, so a reference starts no
earlier than four cycles after the step of the reference before it. The
mapper holds no AFS table. It keeps 16 times the gain phase and steps it at
every fourth carrier as a quadratic sum, with p in steps of 1/4 and the
result rounded half up, and this gives the AFS phases of clause 8.4.5 at all
108 AFS positions. The time reference phases and the unit vector of the first
octant (129 entries) are case logic in ``aoede_tables_pkg``.

4.3.2.6 Timing
^^^^^^^^^^^^^^

A job takes 443 to 734 cycles from ``drm_map_start`` to ``drm_map_done``,
against the budget of section 3.3. The start, the clear pass and the drain
take 137 cycles, every data cell and skipped interleaver value one more, and
every reference cell eight more, plus up to three where references follow
each other closely. The longest jobs are the two AFS symbols, with 54
reference cells each. Symbol 0, with 34 reference cells of which many are
neighbours, takes 643 or 644 cycles. The core runs on a clock gated by
``clock_gate`` while a job is active.

4.3.3 Simplifications and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The DAB mapper follows clause 14 of EN 300 401 for mode I without
simplification. The PRS is loaded as a table in logical carrier order (PRS
packet) and is not computed from the phase parameters of clause 14.3.2. The
test vectors use the table of clause 14.3.2 for mode I, except the peak case,
which needs a pulse (section 9.2). The null symbol is muted by the MAC engine,
so no TII carriers are sent.

The positions, phases and powers of the mode E reference cells (ES 201 980,
clauses 8.4.3 to 8.4.5) and the DAB phase reference table (EN 300 401,
clause 14.3.2) were taken from public implementations of the two standards
that agree with each other, because the stored text of both standards could
not be read beyond the title page. No figure was compared with the text of a
standard. The figures were checked for consistency as follows:

* The mode E gain phase, evaluated at every fourth carrier and rounded half
  up, reproduces all 108 phases of the AFS table, and at the 26 AFS positions
  that are gain cells the two phases are equal.
* The data cells of a super frame (2 x 7,918 + 2 x 7,959) less 244 FAC cells
  a frame and 936 SDC cells leave 4 x 7,460 MSC cells and 2 dummy cells,
  which are the mode E figures of the same sources. The 936 SDC cells are
  exactly the data cells of symbols 0 to 4 of the first frame.
* The 48 carrier ranges of the DAB table cover the 1,536 carriers of mode I
  exactly once.

The DRM+ mapper departs from ES 201 980 in the following points, which stay
open items.

* FAC and SDC cells are not placed by the mapper. The encoder places them in
  the cell frame. Because every data cell passes through the cell
  interleaver, a FAC or SDC cell that must land on data cell j is stored at
  position PI(j), and the interleaver spans all D data cells of the frame
  rather than the 7,460 MSC cells.
* Every data cell of a channel is mapped with the channel's DRM_MODE
  constellation, so a 16-QAM channel cannot send its FAC cells, or a 4-QAM
  SDC, in 4-QAM. The nearest 16-QAM points (3b or b on each axis) are
  2.6 dB above or 7.0 dB below a 4-QAM cell of the same mean power.
* The frame position is taken from cell 8191 of each frame and not checked.
  A wrong position moves, adds or drops AFS references and changes D, and with
  it the interleaver order of the whole frame.
* The cell interleaver spans one transmission frame of one channel. Longer
  interleaving stays with the encoder.
* The unit vector has 10 fraction bits, which moves a reference cell by at
  most 0.05% of its level, and B is limited to ±32,767.

4.3.4 Verification
~~~~~~~~~~~~~~~~~~

The unit testbenches in ``tests/unit/mappers`` compare the build buffer and
the phase state after every job with ``mappers.py``. The expected words are
made by ``gen_vectors.py``, which also checks that F is a permutation onto
the active carriers, that the cell interleavers of both data cell counts are
permutations, that the data cells of a super frame leave 4 x 7,460 MSC cells
and 2 dummy cells after FAC and SDC, and that the gain phase equals the AFS
phase where the two meet. The memories are behavioral with the two-cycle read
latency of the wrappers. The clock gate uses the kit's functional cell model.
``make -C tests/unit/mappers KIT_MODELS=<models>`` runs both benches under
Verilator and Icarus and then the fault runs. The cases are listed below.

============ =====================================================================
Bench        Cases
============ =====================================================================
DAB          PRS over a random phase state, data symbols 2, 3 and 4 in sequence
             (every carrier checked over three data symbols after the PRS),
             a late symbol with a stale slot, a late symbol with an empty slot
             that holds a matching number, a second frame with A = -32768,
             symbol 76, a start while a job runs
DRM+         one full frame of all four channels with channel c in frame position c
             (channels 0 and 2 in 16-QAM, 1 and 3 in 4-QAM, P = 16,000), symbols
             0 to 3 with the modes swapped, a = -32,768 and P = -32,768, a restart
             at symbol 0 after a partial frame with P = 30,000, a start while a
             job runs
============ =====================================================================

Both benches also check the port rules. No request leaves a mapper outside a
job, the DAB mapper writes only the phase state and reads only its own slot,
the PRS table and the phase state, and the DRM+ mapper reads only its
channel's half of its macro and writes only its channel's region. The DAB
bench asserts that a phase write-back never meets a fetch read. The figures
in sections 4.3.1.6 and 4.3.2.6 are the cycle counts printed by these runs.

The full frame holds every reference cell of the four frame positions, so
the 108 AFS phases that the mapper computes are compared with the AFS table
of the model. The run with P = -32,768 limits B at -32,767 on the boosted
gain cells of symbols 1 and 2, and the restart with P = 30,000 limits it at
32,767 in symbol 1. No AFS cell with a limited B is run.

The fault runs check that each bench fails on a corrupted expected word and
that the model self-test fails on a repeated carrier, on a wrong AFS phase at
a gain cell and on a missing time reference.
