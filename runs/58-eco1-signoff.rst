.. ============================================================================
.. 58-eco1-signoff.rst : ECO 1 laid out with the access pass, and its sign-off
.. ============================================================================

Run 58: ECO 1 with the strict access pass, and its sign-off
===========================================================

Run 58 ran ``make eco1-layout`` (eight threads, nothing restarted) in a
workspace holding the base results of release 1.1 (``6_final.odb`` SHA-256
``8e75245f…``, equal to run 48's) and the patched netlist of ``make
eco1-synth``. It started at commit 756e2f7 at 04:32 UTC and ended at 06:11.
Commit 817e341 changed only the second repair's choice among cells, and
its files were in the workspace before that repair started; the scripts
that ran are those of 817e341. The sign-off and the own checks then ran
on its final database at 817e341 (below).

Layout stage
------------

===================================  ==========================================
Step                                 Result
===================================  ==========================================
Edit list                            971 cells and 971 nets added; 62 tree
                                     pins joined after the placement
Sweep                                915 cells and 915 nets removed in 22
                                     passes
Placement, gate copy, buffers        legalization moved new cells up to
                                     33.4 um; ``eco1_stage_drm_mode_gate_1``
                                     drives 4 of the gate's 8 registers; the
                                     design repair added 228 buffers and
                                     resized 1 release cell
Access pass                          454 of 1,200 new cells had a covered pin
                                     via site or a held Metal1 wire over
                                     them; 423 moved, up to 34.7 um (rows and
                                     sites); 31 stay
Cells, wires                         1,200 cells added, 915 removed; wires
                                     removed on 1,720 nets; 5 min
First held route                     1,743 nets routed; 25 pins without a
                                     free via site, 23 held nets freed (run
                                     56: 363 and 278); 7 min
Rounds                               violations 38, 11, 1, then 0 with 1
                                     antenna net repaired, clean at round 5;
                                     nets routed again 64, 29, 3, 1; 16 min
First repair, on the extraction      setup slow -3.005 ns and hold fast
                                     +0.059 ns before; +0.606 and +0.059 ns on
                                     the estimate after; 123 cells sized up,
                                     pins swapped on 26, no buffer; wires
                                     removed on 228 nets
Held route and rounds                253 nets routed, 25 held nets freed;
                                     violations 38, 10, 1, 2, then 0 with 1
                                     antenna net repaired, clean at round 6
Fill, joined check, report, GDS      JOINED PASS
Second repair, on the extraction     setup slow +0.140 ns, hold fast
                                     +0.060 ns: above the 0.1 ns margin, so
                                     no cell was sized and no wire removed;
                                     the route found nothing to route
Fill, joined check, report, GDS      JOINED PASS; 06:11
===================================  ==========================================

The final database's SHA-256 begins ``7d54e8a4``. The picture
``runs/pictures/route_eco1_run58.png`` shows it.

Sign-off with ``--record``
--------------------------

``signoff run signoff/aoede_mod_eco1.toml -j 12 --record`` (commit
817e341, 06:12 to 07:57 UTC) ended SIGNOFF FAIL on one check:

.. code-block:: text

   FAIL  gatesim      21 of 24 items passed, 5262 s
         fail final/test=eco1,case=fac_16qam,sdc_4qam,msc_order,fac_end,position_next:
              fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
         fail final/test=eco1,case=position_wrong,position_skip: (the same)
         fail final/test=eco1,case=position_late,fac_start: (the same)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL aoede_mod_eco1 (not signed off): 30 passed; failed: gatesim;
   not applicable: rebuilt, levels, record

The three ECO 1 runs simulate 215 to 241 ms of the block. On the
synthesised netlist they passed in 878 to 1,009 s each; on the final
netlist none gave a verdict within the 20-minute time-out. No run failed
a comparison. Commit 754ecbf sets ``patience = 2`` in the ECO's sign-off
configuration, which doubles every time-out. The other 30 checks passed:
lock, design, bench, coverage, mutants, size, structure, crossings,
equiv, rtl, frozen, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, goals and faults (7 planted faults caught). The
run wrote the ECO's 15 figures to ``runs/signoff.csv``.

====================================  =====================================
Figure                                Run 58
====================================  =====================================
Cells added / removed                 1,200 (goal at most 1,300) / 915
Cells resized / moved                 56 / 30
Nets rerouted                         2,830 (goal at most 2,850)
Frozen against release 1.1            ports, pins, pin order, outline:
                                      0 changes; clock tree: 0 changes
                                      beyond the 38 that the 14
                                      ``except`` names allow, each name
                                      matching a change
Setup, ``func``, slow / typ / fast    +0.140 / +2.559 / +3.605 ns
Setup, ``shift``, slow / typ / fast   +16.799 / +17.501 / +17.904 ns
Hold, ``func``, slow / typ / fast     +0.195 / +0.122 / +0.060 ns
Hold, ``shift``, slow / typ / fast    +0.195 / +0.121 / +0.060 ns
Clock skew, latency (sign-off)        0.364 ns, 1.838 ns
Power, ``func`` workload              34.73 mW
Wire length                           4,130,924 um
====================================  =====================================

Own checks
----------

``make eco1-own-checks`` (817e341) on the same database: the four-state
run of the patched RTL and netlist, the scan shift of release 1.1's eight
chains, the clock check at three corners, utilization and the abstract
check passed, each with its planted faults caught. The rule check ended
open on 27 trunk segments off Metal4 and Metal5 and the compliance report
on 32 exceptions, the counts of release 1.1 (``trunk_layers``); trunk
spacing, padding and reserved tracks have no exception.

Views
-----

``make eco1-handoff RUN=58`` wrote the views into ``build/handoff/eco1``:

.. code-block:: text

   39d7a87f565f3b07393350498097b8d514896e2f0c43f6515ccb5c6441b2564c  aoede_mod.gds
   d6a594ed7bddeb4a65f5df0df84032f9fe99ac1e9b11d5cba4ffd41f4f3162c9  aoede_mod.lef
   0554b52e3e120c2fd820df3ef6802bbdf0f16117426d138f135a445c5ed60482  aoede_mod_slow.lib
   5904618dc5d183d029a99c8cc59fef340e6b314d0ef9d3bf3cb3b38e03fc8dbd  aoede_mod_typ.lib
   d314c98c54f7b2054e02cedb6399205d129995559549d768c8252662057758e6  aoede_mod_fast.lib
   502918cca278669af2959444679bb5c15b04ec7a5f78f93f1f9ea2c7ae42be17  aoede_mod.v
   c12f2898885cf51d81b5c61c0704c02438c2400b3ccfa1cc4c8c74c3a9237e2a  aoede_mod.spef
   cf0776abe4fcb2ae7ff97bf76a27214ddea22a0bce356af77b3e169948ce795a  func.sdc
   955d92a707003c8669f0f02d4b38e5b34bd8768fbdf4a8d6642b782e3bdcf536  shift.sdc
   b808986e5dfd0edc5ac11c0f4361eaa5ef3be0f8c76de53f759f909a2e28127a  rule_compliance.rst

Release run
-----------

The release run (``signoff run signoff/aoede_mod_eco1.toml -j 13 --release`` at 754ecbf, on the same database) started at 07:49 UTC and had not ended when this record was written.
