.. ============================================================================
.. integration.rst : notes for placing Aoede-MOD in the exciter chip
.. ============================================================================

===========================
Aoede-MOD integration notes
===========================

``aoede_mod`` is a flat hard macro in IHP SG13G2 with ten SRAM macros. It
takes packets from the encoder on ``clk`` at its west edge and hands the
composite to the upconverter on ``uc_clk`` at its east edge. Measured
figures are from run 46 (the routed repair and views at 66d7a53 on run
40's route) unless another run is named.
Run 48, the ``make signoff`` of release 1.1 at 86e016d, built the same
database bit for bit, so every figure of run 46 holds for release 1.1.
Release 1.0 (run 34 at 2378522) had another outline, and of its figures
only the views are kept here, in section 1.

1 Hand-off views
================

``make handoff RUN=N`` (part of ``make signoff``) writes the views below
into ``build/handoff``, with their SHA-256 sums in ``SHA256SUMS`` there. The
abstract and the compliance report are also committed, as
``doc/handoff/aoede_mod.lef`` and ``doc/rule_compliance.rst``, and the
sign-off compares them with the views of its own run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``aoede_mod.gds``
     - Full layout with the ten SRAM macros and fill
   * - ``aoede_mod.lef``
     - Abstract with pins and obstructions, checked against the database
   * - ``aoede_mod_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models at 1.08 V 125 °C, 1.20 V 25 °C and 1.32 V -40 °C
   * - ``aoede_mod.v``, ``aoede_mod.spef``
     - Final netlist with scan, and its parasitics as extracted by the flow
   * - ``func.sdc``, ``shift.sdc``
     - Constraints of the functional and scan shift modes
   * - ``rule_compliance.rst``
     - Yield-rule compliance report of the routed block

The committed abstract and compliance report are those of run 46 from
084e077, and the sign-off of run 48 found both equal to the views of its
own build. The views of release 1.1 (run 48) are listed below with their
sizes and their sums in ``SHA256SUMS``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - File
     - Bytes
     - SHA-256
   * - ``aoede_mod.gds``
     - 89,284,230
     - ``335c8c94d037b1ce49c871db69224b390c58f212641f7ed99b6121fde6ff095a``
   * - ``aoede_mod.lef``
     - 70,669
     - ``d6a594ed7bddeb4a65f5df0df84032f9fe99ac1e9b11d5cba4ffd41f4f3162c9``
   * - ``aoede_mod_slow.lib``
     - 76,091
     - ``72bc3859f812d7234a034e690e2d0e8f3aebde7c828ed912824e41c8fbd8b8b5``
   * - ``aoede_mod_typ.lib``
     - 76,090
     - ``10141ac35bc08b9c7ba56bccd92fa1b539be0778b2bb202ce3e50ac395f756be``
   * - ``aoede_mod_fast.lib``
     - 76,091
     - ``ee70f8c57f63eb31c790d1de3a94d7071563eecc0c9c5e1634deaca66295c1c5``
   * - ``aoede_mod.v``
     - 9,201,554
     - ``0cccde268cd41ef03a6f769df595ef815f031e1d6fc98b5d06bffe841efbcdfd``
   * - ``aoede_mod.spef``
     - 74,832,909
     - ``787b23a7be91af5aed0818c434d654b40665c5675fa4640e9b9f0df213c0cb92``
   * - ``func.sdc``
     - 6,573
     - ``cf0776abe4fcb2ae7ff97bf76a27214ddea22a0bce356af77b3e169948ce795a``
   * - ``shift.sdc``
     - 4,460
     - ``955d92a707003c8669f0f02d4b38e5b34bd8768fbdf4a8d6642b782e3bdcf536``
   * - ``rule_compliance.rst``
     - 236,763
     - ``5ebba5bea59620a6dc14c9bf660e4666680c7119613da362d41dd54ff596489a``

The GDS and the SPEF carry the date and time at which they were written, so
a rebuild of the same database gives other sums for these two files alone.
The GDS and SPEF of run 46 differ from those of run 48 in this way only,
as those of runs 30 and 33 differed from run 34's.

The views of release 1.0 (run 34) are kept below as its history, with their
sizes and SHA-256 sums. At release 1.0 the committed abstract and report
were those of run 30, which run 34 wrote again byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - File
     - Bytes
     - SHA-256
   * - ``aoede_mod.gds``
     - 85,571,338
     - ``7169ee2a4cb39f6bf6191d39d26863d8f03b6b937c238467fd5dc84714171e2e``
   * - ``aoede_mod.lef``
     - 69,551
     - ``70f99b3b02c0cbc08806af6b77e95a100883e5664fafb765163102a9c95842de``
   * - ``aoede_mod_slow.lib``
     - 76,091
     - ``c30e50ed75c10c98b84b361d39321415afcc8438ed80bc4e02e0e0c065676fbc``
   * - ``aoede_mod_typ.lib``
     - 76,090
     - ``8db712ab98fa9727ff25ac859fff50dad4576ae9604039fa651b968ad150c064``
   * - ``aoede_mod_fast.lib``
     - 76,091
     - ``ca177314e63ac7dea6e4e0be087bbce2a956150fa1d2b6689c1e705438d7f75b``
   * - ``aoede_mod.v``
     - 9,098,199
     - ``e8b884530c4265d86fe58983d90d3e30aad0564dffe87158d941bebd416725e7``
   * - ``aoede_mod.spef``
     - 71,936,412
     - ``64c8b1684b1c62dd42205f1ced2e2151d65342740f6527932c3a63a39a56b129``
   * - ``rule_compliance.rst``
     - 327,139
     - ``105c4d17fee6b47a79e5e6952af26610a27b5ef38003510cfaa97ffcedf0cafb``

2 Outline and pins
==================

The die is exactly 3:2, 2913.12 × 1942.08 µm (5.658 mm²), with the core of
2887.20 × 1927.80 µm at (12.96, 7.14) µm. The block uses Metal1 to
TopMetal1. Every signal pin is a Metal3 shape of 1.0 × 0.2 µm at the die
edge on a pitch of 2.52 µm, each group from north to south, highest bit
first. The 95 signal pins of run 46 are listed below with the height of
their centres, inputs unless marked (interface specification, section 2).

.. list-table::
   :header-rows: 1
   :widths: 22 44 16 18

   * - Interface, side
     - Ports
     - Clock
     - y (µm)
   * - Core clock and test, west
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - ``clk``, async, static
     - 1008.84 to 1036.56
   * - Ingress, west
     - ``in_valid``, ``in_first``, ``in_ready`` (out), ``in_req[4:0]`` (out),
       ``in_data[31:0]``
     - ``clk``
     - 908.04 to 1006.32
   * - Upconverter and egress, east
     - ``uc_clk``, ``uc_rst_n``, ``eg_valid`` (out), ``eg_i[15:0]`` (out),
       ``eg_q[15:0]`` (out)
     - ``uc_clk``, async
     - 842.52 to 928.20
   * - Scan outputs, east
     - ``scan_out[7:0]`` (out)
     - ``clk``, bit 7 ``uc_clk``
     - 822.36 to 840.00

3 Clocks
========

The chip drives ``clk`` at 103 MHz (9.708 ns) and ``uc_clk`` at 32.768 MHz
(30.517 ns), asynchronous in mode ``func``, and both from one tester source
in phase at 25 MHz in scan shift. Each clock pin drives a ``sg13g2_buf_16``
at the root of the block's own tree, so the chip brings each clock on one
net. Clock jitter must fit in the setup uncertainty of 3% of the period
(0.292 ns, 0.916 ns) and the hold uncertainty of 0.05 ns.

The tree of run 46 is given below, within the limits of 3.0 ns insertion,
0.6 ns skew and 0.150 ns clock-pin slew. Insertion is the latest arrival at
the 7,368 register and SRAM clock pins of ``clk`` (57 of ``uc_clk``) and
skew their spread, on the flow's extraction scaled as sign-off scales it.
The mean arrival is the sign-off's, and the port budgets count from it.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - ``clk`` insertion / skew (ns)
     - ``uc_clk`` insertion / skew (ns)
     - Mean arrival ``clk`` / ``uc_clk`` (ns)
     - Clock-pin slew ``clk`` / ``uc_clk`` (ns)
   * - slow
     - 2.105 / 0.414
     - 0.738 / 0.223
     - 1.837 / 0.641
     - 0.103 / 0.050
   * - typical
     - 1.383 / 0.278
     - 0.474 / 0.142
     - 1.200 / 0.412
     - 0.064 / 0.032
   * - fast
     - 0.975 / 0.205
     - 0.327 / 0.094
     - 0.843 / 0.285
     - 0.042 / 0.022

4 Port budgets
==============

Every input, the clocks included, is driven by ``sg13g2_buf_4`` in the
constraints, outputs carry 10 fF on the west side and on ``scan_out`` and
20 fF on ``eg_*``, and every port has a buffer of its own at its pin. The
external delays are listed below, counted from the clock edge at a block
register near the mean arrival of section 3, with a minimum of 0 ns. The
inputs ``test_mode`` and ``scan_en`` are 0 in ``func`` and 1 in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 44 16 22 18

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``in_data``, ``in_first``, ``in_valid``, ``in_ready``, ``in_req``
     - ``clk``
     - 3.9 ns
     - 10 ns
   * - ``eg_i``, ``eg_q``, ``eg_valid``
     - ``uc_clk``
     - 13.7 ns
     - 10 ns
   * - ``scan_in``, ``scan_out[6:0]``
     - ``clk``
     - 2.427 ns
     - 10 ns
   * - ``scan_out[7]``
     - ``uc_clk``
     - 7.629 ns
     - 10 ns
   * - ``rst_n``, ``uc_rst_n``
     - own clock in ``shift``
     - 9.708 ns to the synchronizers
     - 10 ns

The scan ports and every port in ``shift`` get 25% of their clock period.
The encoder must bring ``in_data``, ``in_first`` and ``in_valid`` to the
pins within 3.9 ns of its edge and take ``in_ready`` and ``in_req`` with
3.9 ns for wire and setup, and the upconverter has 13.7 ns for ``eg_*``.
The chip's clock at the encoder and the upconverter must arrive with the
block's mean arrival, or the difference comes out of the chip's share. In
run 46 the port registers lie within 0.152 ns of the mean arrival on
``clk`` and within 0.151 ns on ``uc_clk``, at the slow corner in ``func``.

The constraints limit the transition on every net to 0.97 ns. The worst
data transition of run 46 is 0.931 ns at the slow corner, on a scan-enable
pin of the peak reducer's clock gates.

5 Resets
========

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer of their own clock, which ``test_mode`` bypasses. Each
must be held low for at least 123 ns (four ``uc_clk`` periods) with both
clocks running, to clear the synchronizers and FIFO pointers of both. Either
reset empties the egress FIFO, and ``eg_valid`` is low during either.

Power-on follows the steps below.

#. Hold ``test_mode``, ``scan_en`` and both resets low, start both clocks
   and keep the resets low for at least 123 ns.
#. Release the resets in either order (the FIFO waits for both).
#. ``in_ready`` rises no earlier than the third ``clk`` edge after ``rst_n``
   rises, and ``in_req`` is ``5'b11111`` within three further cycles.
#. The encoder sends CONFIG, TWIDDLE, KERNEL and PRS, the first DAB symbols
   and DRM+ frames, then a TIMING packet with run = 1.
#. The first 1,024 composite samples are zero. The read side starts once the
   FIFO holds 8 samples, with one sample in every fourth ``uc_clk`` cycle.

A reset of the core alone (``rst_n``) holds ``in_ready`` and ``in_req`` low,
clears the parser, the configuration registers, the cell stores and the
frame timer, stops the block and sets ``eg_i``, ``eg_q`` and ``eg_valid``
to 0. SRAM contents are kept, but the kernel is invalid and a table packet
cut by the reset stays partly written. The encoder then sends CONFIG, a
complete KERNEL, any table that was cut, the cells and a TIMING packet.

A reset of the upconverter side alone (``uc_rst_n``) holds ``eg_valid``
low. The core stalls and its frame timeline slips, while ingress, stores and
settings are kept. After the release the read side waits for 8 samples, and
a TIMING packet with run = 1 restarts the block to align the frames again
(interface specification, sections 3.2 and 7.2).

6 Scan
======

Scan is full over eight chains, chain i from ``scan_in[i]`` to
``scan_out[i]``, shifted at 25 MHz from one source in phase on both clocks
with ``test_mode`` and ``scan_en`` high. Chain 7 ends with the lockup latch
``scan_chain7_lockup`` (``sg13g2_dllrq_1``, open while ``clk`` is low) and
every ``uc_clk`` flop, so ``scan_out[7]`` is timed on ``uc_clk``. The latch
adds no shift cycle. The chains of run 46 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Flops
     - Contents
   * - 0 to 2
     - 926
     - ``clk`` flops
   * - 3 to 6
     - 925
     - ``clk`` flops
   * - 7
     - 924
     - 867 ``clk`` flops, lockup latch, 57 ``uc_clk`` flops

The 7,402 flops load in 926 shift cycles, and the scan shift check of run 46
passed on every chain of the netlist written from the final database at
40 ns. Only shift is timed, and the change of ``scan_en`` to capture is left
to the tester's timing.

7 Power
=======

The supply pins are the block's TopMetal1 straps, 31 for VDD and 32 for VSS,
4.0 µm wide at a pitch of 91.2 µm per net. The first VSS strap is centred at
x = 32.96 µm and the first VDD strap at x = 78.56 µm, and every strap runs
from y = 6.92 µm to 1935.16 µm. The last VDD strap is centred at
x = 2814.56 µm, because the next one would lie beyond the core's east edge
at 2900.16 µm.

The chip's TopMetal2 straps are taken to run east to west over the block,
VDD and VSS alternating every 100 µm, with the first VDD strap 100 µm above
the block's lower edge and none within 50 µm of its upper edge. Each
crossing with a block strap of the same net is one feed point, and
``scripts/feed_points.py`` writes the points below into
``signoff/feed_points.toml``, which sign-off reads.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - Net
     - Chip straps, y (µm)
     - Points
     - Run 46
   * - VDD
     - 9, 100 to 1700
     - 279
     - 279
   * - VSS
     - 9, 200 to 1800
     - 288
     - 288

A chip VDD strap at 1,900 µm would lie 42 µm below the upper edge, so
there is none. The static drop of run 46 on these points was 0.098% on VDD
(1.18 mV) and 0.094% on VSS (1.12 mV) at 1.20 V, with ideal supplies at the
points. The limit of 3% per rail is shared with the chip, since the drops
add, so 2.902% and 2.906% are left to the chip's grid, package and supply.
A chip grid with fewer straps needs a new IR-drop run.

The power of run 46 was 34.62 mW at the typical corner, 15.15 mW of it in
the clocks. It was computed with the activity of the testbench's workload
case over 15.31 ms, with DAB and four DRM+ channels and peak reduction on.
The activity comes from a simulation without cell delays, so glitch power
is not included.

8 Reserved tracks and TopMetal2
===============================

One Metal5 track in four over the whole block belongs to the chip's routes.
The tracks run east to west at y = 1.68 k µm from the die origin, every
fourth track of the technology LEF's 0.42 µm Metal5 pitch, for k = 1 to
1,155 (run 46). In the block each carries a routing blockage of the minimum
width (0.20 µm) across the die, and the rule check and the compliance report
of run 46 found no block shape on them. The abstract leaves every reserved
track free of obstructions, with the minimum spacing on either side, and
run 46's abstract check found all 1,155 free for a 0.20 µm wire. TopMetal2
carries nothing of the block, and the abstract writer stops if the block
draws on it. In run 46 no signal or supply net is routed above TopMetal1,
and the abstract has no shape on TopMetal2 or TopVia2.

9 What the chip must provide
============================

The chip's side is summarized below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Requirement
   * - Clocks
     - One net each at the rates of section 3, jitter within its uncertainties
   * - Resets
     - Asynchronous assertion, at least 123 ns low with both clocks running
   * - Ports
     - Drivers, loads and budgets within those of section 4
   * - Supply
     - TopMetal2 straps at the feed points of section 7, within the rest of 3%
   * - Routing
     - Over the block only on the reserved Metal5 tracks and on TopMetal2
   * - Keep-out
     - None is set. The block's cells stay inside its core.
   * - Test access
     - Scan ports at the tester, ``scan_en`` and ``test_mode`` 0 in operation

10 Known functional limits
==========================

Cyclic interpolation switches symbols hard, so the out-of-band emission is
about -41 dB at 200 kHz from a DRM+ channel and -43 dB at 1.75 MHz from the
DAB centre (design review, case C7), and the upconverter path must filter
it. With four MAC lanes the DAB image is attenuated by only 28 dB, computed
from the quantized coefficients (specification, section 4.5.10), to be
weighed against the transmitter mask. An NCO word outside the legal ranges
(interface specification, section 5) raises the halfband image to about
-18 dB at 1.8 MHz.

The DRM+ reference cells of mode E and the DAB phase reference table leave
the open items below (design review, section 6).

* FAC and SDC cells are placed by the encoder through the cell interleaver,
  which spans all 7,918 or 7,959 data cells, not the 7,460 MSC cells.
* A 16-QAM channel sends its FAC cells and any 4-QAM SDC in 16-QAM, whose
  nearest points are 2.6 dB above or 7.0 dB below a 4-QAM cell of equal
  mean power.
* The super-frame position in cell 8191 is not checked, and a wrong one
  changes the AFS references, cell count and interleaver order of a frame.
* The reference figures follow public implementations of ETSI ES 201 980
  and EN 300 401 that agree with each other, because the stored standards
  could not be read beyond the title page, and are checked for consistency.

11 Sign-off status
==================

The block is not signed off. The current layout holds the RTL with ECO 1
and the mends of design review sections 9 and 10. Run 63 built it with
``make signoff`` from a clean checkout, and its whole sign-off in both
modes at every corner, gatesim included, ended SIGNOFF PASS. Run 63 made
the same layout as run 62 from the same sources, and the abstract and the
compliance report of the two runs are equal byte for byte. Of the project's
own checks, run on run 63's database, the four-state run, the reset-path
check, the scan shift, the clock check, the utilization check and the
abstract check passed. The rule check and the compliance report end open on
the ``trunk_layers`` row alone, with 30 clock trunk segments off Metal4 and
Metal5 and 36 exceptions of the report. No release has been named from this
layout, so the release bars were not run on it. Release 1.1 (run 48) is
described in the release notes. The open items are listed in
``signoff/pending`` and in the project README, section Status.
