.. ============================================================================
.. 52-eco1-kept-cones-trial.rst : ECO 1 with kept release cones, trial sign-off
.. ============================================================================

Run 52: ECO 1 with the release's cones kept, and its trial sign-off
===================================================================

Run 52 ran ``make eco1-layout`` (eight threads) in a workspace holding the
base results of release 1.1 (``6_final.odb`` equal to run 48's, SHA-256
``8e75245f…``) and the patched netlist. The placement part ran at commit
0dec522. The first repair stopped three times and was started again with
``make eco1-repair`` and ``make eco1-finish`` after each fix below, from
the routed database that the rounds had saved; the scripts of the last
start are those of commit eb0a1ae. The whole sign-off
(``signoff run signoff/aoede_mod_eco1.toml -j 6 --record``) and ``make
eco1-own-checks`` then ran on its final database.

Changes
-------

* ``eco/eco1_diff.py`` and ``eco/eco1_edits.py`` also offer the nets of the
  swept cones to the patch (``--database``, the release's final netlist):
  a patched net equal to one of them reuses it, and its driver and that
  driver's cone stay. 202 release cells stay so. The copy falls from 1,139
  to 942 logic cells, and the cells swept from 952 to 750 (design review,
  finding E5).
* The goals are set again from that size report, each with the first
  30%: cells added at most 1,300 (974 × 1.3), nets rerouted at most 2,850
  (974 new + 750 deleted + 445 with new pins = 2,169, × 1.3).
* A ``sg13g2_buf_8`` behind the new clock gate drives its eight registers.
* The first repair runs inside an incremental global route with a setup
  margin of 0.6 ns and inserts or removes no buffer (below).

Stage log
---------

===================================  ==========================================
Step                                 Result
===================================  ==========================================
Edit list                            971 cells (938 logic cells, 1 clock gate,
                                     32 flops); 3 release gates get a new enable
Edits, sweep, placement, buffers     1,200 cells added (971, the gate's buffer,
                                     228 of the design repair), 915 removed,
                                     1 release cell resized, wires removed on
                                     1,718 nets, 8 min
First held route                     1,996 nets routed, 278 held nets freed for
                                     pin access, 134 violations, 11 min
Rounds 1 to 7                        violations 134, 25, 4, 3, 1, then 0 with
                                     4 antenna nets repaired, clean at round
                                     7, 49 min
Repair on the extraction             setup slow -3.252 ns, hold fast +0.043 ns
                                     before; +0.601 and +0.062 ns on the
                                     estimate after; 123 cells sized up, 32 pin
                                     swaps, 1 hold buffer, wires removed on 242
                                     nets
Held route and rounds 1 to 9         violations 46, 14, 6, 11, 13, 3, then 0
                                     with 2 antenna nets repaired, 2, clean at
                                     round 9
Fill, joined check, report, GDS      JOINED PASS
===================================  ==========================================

Three faults stopped the first repair before it could run:

* Outside an incremental global route, the first resize of
  ``repair_timing`` stopped with a segmentation fault in the global
  router's database callback (``GlobalRouter::addDirtyNet``). The same
  happened in a scratch session on the routed database, with the guides
  kept and with them cleared.
* Inside one, rebuffering and then buffer removal stopped with RSZ-0074 on
  ``net17213``, a net of the ECO's own buffers whose global route reached 1
  of its 6 pins. With every guide cleared the repair ran, but the held
  route then found 24 nets without guides (FLW-2105).
* The repair that ran keeps the guides, sizes, swaps pins and clones gates,
  and inserts or removes no buffer except the hold buffer.

Trial sign-off
--------------

.. code-block:: text

   PASS  lock, design, size, structure, grid, crossings, placement, bench,
         antenna, parasitics, electrical, corners, equiv, frozen, macros,
         clocks, constrained, exceptions, sdc, routing
   FAIL  slack  41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.082596 ns (at least 0),
         u_drm_mapper.job_symbol[4]$_DFFE_PP_/Q to
         u_drm_mapper.drm_build_wdata[27]$_SDFFE_PP0P_/D;
         2 of 17186 endpoints miss, by 0.1551 ns in all

The estimate of the first repair read the worst path 0.68 ns better than
the extraction did, so ``make eco1-layout`` now ends with a second repair
on the finished ECO's own extraction (run 53). Equivalence with the patched
netlist passed, so the kept release cells compute what the patch needs.
The frozen table passed: pins, pin order, outline and clock tree, with the
new flops, the new gate and its buffer under ``except``.

Own checks (``make eco1-own-checks``): four-state (patched RTL and ECO
netlist, planted faults caught), scan shift, clocks at three corners,
utilization (the release's global placement) and abstract pass. The rule
check and the compliance report fail: the net from the new gate to its
buffer is a clock trunk (a clock net without a register load) without the
trunk rule, with 5.00 µm on Metal3 (rule check: ``trunk_rule`` 1,
``trunk_layer`` 28 against the 27 of release 1.1; compliance report: 34
trunk exceptions against 32). Commit ad8a231 replaces the buffer by a copy
of the gate, so that each gate drives four registers and no trunk is
added; its placement estimate is 0.02 pF on each gate output. That change
has not been routed or signed off.
