.. ============================================================================
.. 53-eco1-second-repair.rst : a second timing repair on run 52's ECO
.. ============================================================================

Run 53: a second repair_timing pass on the ECO of run 52
========================================================

Run 53 ran ``make eco1-repair2`` (commit b59900c, eight threads) in a copy
of run 52's workspace: the finished ECO's own extraction, scaled as
sign-off scales it, then ``eco/eco1_repair.tcl`` with a setup margin of
0.3 ns, the held route and its rounds, and the finish.

==================================  ========================================
Step                                Result
==================================  ========================================
Repair                              setup slow -0.083 ns extracted before,
                                    +0.203 ns on the estimate after; hold
                                    fast +0.061 ns; 0 cells added, wires
                                    removed on 16 nets
Held route and rounds               2 violations, then clean at round 2
Fill, joined check, report, GDS     JOINED PASS
==================================  ========================================

``signoff run signoff/aoede_mod_eco1.toml --only
parasitics,slack,electrical,clocks,goals,frozen,equiv,routing,antenna``
(a partial run, no sign-off):

.. code-block:: text

   PASS  antenna, frozen, electrical, parasitics
   FAIL  slack  41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.07321 ns (at least 0),
         u_drm_mapper.job_symbol[4]$_DFFE_PP_/Q to
         u_drm_mapper.drm_build_wdata[27]$_SDFFE_PP0P_/D;
         2 of 17186 endpoints miss, by 0.1352 ns in all

The other checks of the partial run: equiv, routing and clocks pass. The
goals item gives 1,201 cells added (goal at most 1,300), 915 removed, 60
resized, 35 moved, and 3,125 nets rerouted against the goal of at most
2,850, which fails (design review, finding E5); the two bench figures of
the goals were not measured by the partial run.

The worst path kept every cell of run 52: the incremental route's estimate
read it about 0.28 ns better than the extraction, so ``repair_timing``
saw no miss on it. Commit 7b92d1c makes the second repair size up the
cells of the worst paths on the extracted wires alone. In a scratch
session on this database, with the slow extraction read, it sized up
``fanout17249`` (buf_1 to buf_2), ``_213575_`` (inv_2 to inv_4) and
``eco1_216152`` (a21oi_1 to a21oi_2), and the worst setup slack at the
slow corner then read at least the 0.05 ns margin of that session
(``report_wns`` 0.00, ``report_tns`` 0.00). Those three cells were not
legalized or routed in that session. The picture
``runs/pictures/route_eco1_run53.png`` shows run 53's routed ECO.
