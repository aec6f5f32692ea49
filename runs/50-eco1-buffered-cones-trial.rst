.. ============================================================================
.. 50-eco1-buffered-cones-trial.rst : ECO 1 with the new nets buffered
.. ============================================================================

Run 50: ECO 1 with the new nets buffered before the route, stopped
==================================================================

Run 50 ran ``make eco1-layout ECO1_CORES=6`` on a fresh copy of run 46's
base results (the database of release 1.1), with no hand step, after the
changes below. It was stopped in the placement rounds to land the session,
so neither the repair nor the finish nor any sign-off ran on it.

Causes found on run 49's database
---------------------------------

* Setup. The cone copy carries no synthesis buffers, so the new nets were
  routed unbuffered and the repair then built chains of buf_1 on them
  (about 3 ns on the path to ``u_drm_mapper.drm_build_wdata[43]``). The
  path read -0.60 ns on the sign-off's slow extraction, -0.24 ns on the
  placement estimate and +0.10 ns on the global route estimate, so the
  repair aimed at a figure 0.36 ns optimistic and stopped at +0.069 ns of
  its own.
* Clock-pin slew. The new gate ``eco1_stage_drm_mode_gate`` (sg13g2_slgcp_1,
  the kit's only gate with a scan enable) drives its eight flops without a
  buffer, and bits 7:4 were placed by their data pins up to 140 µm apart,
  0.07 pF on the clock net. The extraction read 283.7 ps, as sign-off did.
* Rerouted nets. The DEF comparison of run 49 gave 3,334 (sign-off 3,332):
  1,168 new nets of the edits, 216 of the repair, 1,132 removed by the
  sweep, 456 release nets rewired by the edits, 274 freed for pin access
  and 88 rerouted by rounds, partners and antennas. The edits and the sweep
  alone give 2,754, over the goal of 2,050, which the size report set from
  the new and touched nets and which left out the deleted ones.

Changes
-------

``eco/eco1_layout.tcl`` places a new clock gate and the new registers on
it at the middle of the release registers that it clocks, and buffers the
new nets on the placement estimate (``repair_design`` with 20% margins,
every other net held) before the first route, with guides from a whole
global route. ``eco/eco1_repair.tcl`` repairs setup to a margin of 0.45
ns, the gap read above, and hold to 0.05 ns. ``eco/eco1.mk`` runs up to
12 rounds of 7 router iterations, because from the seventh iteration on
every second iteration reroutes its stubborn tiles for minutes.

Results
-------

================================  ==================================
Step                              Result
================================  ==================================
Edits, sweep, placement, buffers  1,408 cells added (240 buffers),
                                  1,132 removed, 8 min
First held route                  280 release nets freed, 107
                                  violations, 19 min
Round 1                           18 violations, 15 min
Round 2                           1 violation, 2 antenna nets, 8 min
================================  ==================================

The run was stopped here. The eight flops and the gate now sit within
about 18 × 27 µm, with 0.03 to 0.04 pF on the clock net and an estimated
slew of 154 ps against the limit of 150 ps, so the clock check may still
fail. A buffer after the gate, or a second gate, would need its own name
under ``except`` of the ECO's ``[frozen]`` table. Setup, hold, the joined
check, the compliance report and the sign-off were not measured.
