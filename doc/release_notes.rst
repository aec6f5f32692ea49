.. ============================================================================
.. release_notes.rst : releases of aoede_mod
.. ============================================================================

========================
Aoede-MOD release notes
========================

Release 1.1 of ``aoede_mod`` is commit 86e016d. Its views and figures come
from run 48, one ``make signoff RUN=48`` in a fresh clone of that commit on
eight threads with nothing restarted (``runs/48-release11-signoff.rst``).
Run 48 built the final database of run 46 again bit for bit. The commits
after 86e016d change only records, documents, the ECO stage in
``eco/``, which ``make signoff`` does not build, and two own-check entry
points that take the ECO's files when asked and the release's by default
(``PLACED_GP_ODB`` of the utilization check, ``FOUR_STATE_DESIGN`` of
``scripts/four_state.sh``). No layout source of the release has changed.

No release has been named since 1.1. The RTL has since taken ECO 1 and the
mends of design review section 9, and runs 59 and 60 lay it out again
(``runs/59-mends-layout.rst``, ``runs/60-signoff-eco.rst``); neither is
signed off.

For release 1.1, the block is **not signed off**. The sign-off command and its release bars
pass, and every own check passes except the rule check and the compliance
report, which end open on one listed miss, clock trunk wire off Metal4 and
Metal5 (section 5).

1 Verdict
=========

The runs of the release commit gave the verdicts below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - ``signoff run signoff/aoede_mod.toml -j 8 --record`` (in ``make signoff``)
     - SIGNOFF PASS, 30 checks pass, rebuilt, gatesim, DRC, LVS and each of the 12 planted faults among them
   * - ``signoff run signoff/aoede_mod.toml --release``
     - SIGNOFF PASS, 31 checks pass (the 17 recorded figures equal)
   * - ``make own-checks``
     - four-state, scan shift, clocks, utilization and abstract pass; rules and compliance open on ``trunk_layers`` (section 5)
   * - ``.ci/run`` at 86e016d
     - CI PASS in 25 min
   * - ``signoff lock``
     - LOCK PASS, no locked file missing or changed

2 Changes from release 1.0
==========================

The RTL is the same, frozen at 4f96402. The layout changed as follows.

* The floorplan derives the outline from the netlist: a 3:2 core for 56%
  before padding, 2887.20 × 1927.80 µm at (12.96, 7.14) µm, in a 3:2 die of
  2913.12 × 1942.08 µm (5,657,512 µm² against the goal of 5,658,000 µm²).
  Release 1.0 had the first freeze's die of 5,696,732 µm² and 55.39%
  utilization.
* Clock trunks are routed first on Metal4 and Metal5 and held as special
  wires while every other net routes. Trunk runs off Metal4 and Metal5
  beyond pin access fell from 1,028 to 32 in the compliance report and from
  916 to 27 in the rule check.
* Every net has a transition limit of 0.97 ns. The routed repair splits a
  buffer with more than eight loads into copies on its own output net and
  sizes up the drivers of slew violations on the extracted wires.

3 Views
=======

``make handoff RUN=48`` wrote the views below from run 48's final database.
The abstract and the compliance report are committed as
``doc/handoff/aoede_mod.lef`` and ``doc/rule_compliance.rst`` and equal
those of run 46, which first built the same database, so the report names
run 46. The sign-off's rebuilt check found both equal to run 48's. The GDS
and SPEF carry their time of writing, and their content equals run 46's.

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

4 Figures
=========

The figures of run 48 are given below against their limits.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Limit
     - Run 48
   * - Setup, ``func``, slow / typ / fast
     - >= 0 at 103 MHz
     - +0.280 / +2.501 / +3.565 ns
   * - Setup, ``shift``, slow / typ / fast
     - >= 0 at 25 MHz
     - +16.799 / +17.501 / +17.904 ns
   * - Hold, both modes, slow / typ / fast
     - >= 0
     - +0.194 / +0.105 / +0.051 ns
   * - Worst data transition, slow
     - 0.97 ns
     - 0.931 ns (``u_peak_reducer.u_clock_gate.u_icg_part83/SCE``)
   * - ``clk`` insertion / skew, slow / typ / fast
     - 3.0 / 0.6 ns
     - 2.105 / 0.414 ns at slow, 1.383 / 0.278 ns at typical, 0.975 / 0.205 ns at fast
   * - ``uc_clk`` insertion / skew, slow / typ / fast
     - 3.0 / 0.6 ns
     - 0.738 / 0.223, 0.474 / 0.142, 0.327 / 0.094 ns
   * - Clock-pin slew
     - 150 ps
     - 103 ps at slow (own check); 64.5 ps at typical (sign-off)
   * - Die
     - 3:2, <= 5,658,000 µm²
     - 2913.12 × 1942.08 µm, 5,657,512 µm²
   * - Utilization before padding
     - 56 ± 0.5%
     - 55.91%
   * - Logic cells after synthesis
     - 64,000
     - 59,659 (7,402 flops)
   * - Trunk wire off Metal4 and Metal5
     - 0 exceptions
     - 32 exceptions beyond 3.84 µm, one over 10 µm; 27 segments beyond 3.78 µm in the rule check (open)
   * - Padding, reserved tracks, trunk spacing
     - 0 exceptions
     - 0, 0 and 0
   * - Power, ``func`` workload, typ
     - none
     - 34.62 mW, 15.15 mW of it in the clocks
   * - Static IR drop, VDD / VSS
     - 3% per rail
     - 0.098% / 0.094%
   * - DRC, LVS, router violations
     - 0
     - 0, 0, 0
   * - Throughput, ``clk`` / ``uc_clk`` cycles per sample
     - 12 / 4
     - 12 / 4

5 Open items
============

Each item below stands in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Figure and cause
   * - ``trunk_layers``
     - 27 clock trunk segments off Metal4 and Metal5 beyond 3.78 µm in the
       rule check, 32 exceptions of 3.84 to 10.56 µm in the compliance
       report. What remains are links from pin to pin through the windows
       of neighbouring trunk pins and runs along wide buffer output pins,
       which the trunk pass routes on Metal2 and Metal3 inside its pin
       windows. Six attempts are listed in the row.
   * - ``out_of_band_emission``
     - Cyclic interpolation leaves about -41 dB at 200 kHz from a DRM+
       channel and -43 dB at 1.75 MHz from the DAB centre, and four lanes
       give 28 dB of DAB image rejection (design review C7).
   * - ``drm_fac_sdc_cells``
     - The DRM+ mapper does not place FAC and SDC cells, so the cell
       interleaver spans every data cell of a frame (design review C5).
       ECO 1 corrects it and is not yet laid out and signed off.
   * - ``drm_fac_constellation``
     - A 16-QAM DRM+ channel sends its FAC cells, and any 4-QAM SDC, in
       16-QAM (design review C5). Corrected by ECO 1, as above.
   * - ``drm_frame_position``
     - The super-frame position in cell 8191 is not checked (design review
       C5). Corrected by ECO 1, as above.
   * - ``reference_figures``
     - The mode E reference cells and the DAB phase reference table follow
       public implementations of ETSI ES 201 980, clause 8.4, and EN 300
       401, clause 14.3.2, that agree with each other, and are checked for
       consistency only.

6 Release 1.1 against release 1.0
=================================

The main figures of both releases are compared below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.0 (run 34)
     - Release 1.1 (run 48)
   * - Die
     - 5,696,732 µm²
     - 5,657,512 µm²
   * - Utilization before padding
     - 55.39% (open)
     - 55.91%
   * - Setup, ``func``, slow
     - +0.094 ns
     - +0.280 ns
   * - Hold, fast
     - +0.054 ns
     - +0.051 ns
   * - ``clk`` skew, slow
     - 0.540 ns
     - 0.414 ns
   * - Trunk exceptions, report / rule check
     - 1,028 / 916
     - 32 / 27
   * - Power, ``func`` workload
     - 34.29 mW
     - 34.62 mW, 15.15 mW of it in the clocks

7 Release 1.0
=============

Release 1.0 of ``aoede_mod`` is commit 2378522, and the
commits after it up to 6d4534c change only records and documents. Its views and figures
come from run 34, one ``make signoff RUN=34`` in a fresh clone of that
commit on eight threads with nothing restarted
(``runs/34-release-signoff.rst``). Run 34 built the final database of runs
30 and 33 again bit for bit. The release was first named at b74bc59 (run
33) before either commit landed. 2378522 differs from b74bc59 only in how
the own checks and the landing checks judge a miss that stands in
``signoff/pending``, and in that list.

The block is **not signed off**. The sign-off command passes, and its
release bars pass, but three of the project's own checks end open on the
two misses of section 7.4. Utilization cannot reach 56% in the locked
outline, and the trunk-layer rule has been missed by four different
attempts.

7.1 Verdict
-----------

The runs at the release commit gave the verdicts below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - ``signoff run signoff/aoede_mod.toml -j 8 --record`` (in ``make signoff``)
     - SIGNOFF PASS, 30 checks pass, each of the 12 planted faults caught
   * - ``signoff run signoff/aoede_mod.toml --release``
     - SIGNOFF PASS, 31 checks pass (the 17 recorded figures equal)
   * - ``make own-checks``
     - four-state, scan shift, clocks and abstract pass; utilization, rules
       and compliance open on the misses of section 7.4
   * - ``.ci/run``, fresh clone, empty HOME (at 9f7ec44, the same checks)
     - CI OPEN with exit 0: 6 of 7 steps pass, and the floorplan step is
       open on utilization 55.39%
   * - ``signoff lock``
     - LOCK PASS, no locked file missing or changed

7.2 Views
---------

``make handoff RUN=34`` wrote the views below from run 34's final
database. The abstract and the compliance report are committed as
``doc/handoff/aoede_mod.lef`` and ``doc/rule_compliance.rst``, and the
sign-off's rebuilt check found them equal to run 34's. The other views are
built and never committed. The compliance report names run 30, which first
built the same database.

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
   * - ``func.sdc``
     - 6,327
     - ``7abf87b738622ac8ac7f3a045a673c68641bf9c75939d41c6f39dd752b71559d``
   * - ``shift.sdc``
     - 4,214
     - ``0b1b527ea626a2f1559b0667b0d738c26a44da1b39e577fe711082bbc3f4c0eb``
   * - ``rule_compliance.rst``
     - 327,139
     - ``105c4d17fee6b47a79e5e6952af26610a27b5ef38003510cfaa97ffcedf0cafb``

7.3 Figures
-----------

The figures of run 34 are given below against their limits.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Limit
     - Run 34
   * - Setup, ``func``, slow / typ / fast
     - >= 0 at 103 MHz
     - +0.094 / +2.561 / +3.635 ns
   * - Setup, ``shift``, slow / typ / fast
     - >= 0 at 25 MHz
     - +16.724 / +17.462 / +17.885 ns
   * - Hold, both modes, slow / typ / fast
     - >= 0
     - +0.222 / +0.114 / +0.054 ns
   * - ``clk`` insertion / skew, slow / typ / fast
     - 3.0 / 0.6 ns
     - 2.116 / 0.540, 1.383 / 0.362, 0.969 / 0.259 ns
   * - ``uc_clk`` insertion / skew, slow / typ / fast
     - 3.0 / 0.6 ns
     - 0.723 / 0.218, 0.462 / 0.140, 0.317 / 0.093 ns
   * - Clock-pin slew
     - 150 ps
     - 106 ps at slow
   * - Die
     - 3:2, <= 5,697,000 µm²
     - 2923.20 × 1948.80 µm, 5,696,732 µm²
   * - Utilization before padding
     - 56 ± 0.5%
     - 55.39% (open)
   * - Logic cells after synthesis
     - 64,000
     - 59,659 (7,402 flops)
   * - Trunk wire off Metal4 and Metal5
     - 0 exceptions
     - 67 over 10 µm, 1,028 beyond 3.78 µm (open)
   * - Padding, reserved tracks
     - 0 exceptions
     - 0 and 0
   * - Power, ``func`` workload, typ
     - none
     - 34.29 mW, 15.11 mW of it in the clocks
   * - Static IR drop, VDD / VSS
     - 3% per rail
     - 0.097% / 0.102%
   * - DRC, LVS, router violations
     - 0
     - 0, 0, 0
   * - Throughput, ``clk`` / ``uc_clk`` cycles per sample
     - 12 / 4
     - 12 / 4

7.4 Open items
--------------

Each item below stands in ``signoff/pending`` with its figure and cause.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Figure and cause
   * - ``utilization``
     - 55.39% before padding in the frozen core of 2903.04 × 1935.36 µm.
       The outline was fixed at the first RTL freeze from 1.059 mm² of
       cells, and the RTL freeze of 4f96402 leaves 1.025 mm². A core from
       56% would be about 2887 × 1925 µm, which the locked outline does not
       allow, and no logic is added to reach a size.
   * - ``trunk_layers``
     - 67 clock trunk segments off Metal4 and Metal5 over 10 µm, 1,028
       beyond the 3.78 µm pin-access bound. Three attempts missed (runs 21,
       25 and 31). The detailed router joins the touching pin guides of
       neighbouring sinks on Metal3 and has no layer range per net. A fourth,
       trunk pin guides on a 3.6 µm gcell grid, left 589 and 20 in a trial
       route (run 35) and is not part of the flow.
   * - ``out_of_band_emission``
     - Cyclic interpolation leaves about -41 dB at 200 kHz from a DRM+
       channel and -43 dB at 1.75 MHz from the DAB centre, and four lanes
       give 28 dB of DAB image rejection (design review C7).
   * - ``drm_fac_sdc_cells``
     - The DRM+ mapper does not place FAC and SDC cells, so the cell
       interleaver spans every data cell of a frame (design review C5).
   * - ``drm_fac_constellation``
     - A 16-QAM DRM+ channel sends its FAC cells, and any 4-QAM SDC, in
       16-QAM (design review C5).
   * - ``drm_frame_position``
     - The super-frame position in cell 8191 is not checked (design review
       C5).
   * - ``reference_figures``
     - The mode E reference cells and the DAB phase reference table follow
       public implementations of ETSI ES 201 980, clause 8.4, and EN 300
       401, clause 14.3.2, that agree with each other, and are checked for
       consistency only.
