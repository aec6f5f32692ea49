.. ============================================================================
.. 42-eco1-layout-trial.rst : ECO 1 layout stage tried on release 1.0
.. ============================================================================

Run 42: the layout stage of ECO 1, tried on release 1.0's database
==================================================================

The layout stage of ECO 1 (``make eco1-layout``, ``eco/eco1_edits.py``,
``eco/eco1_layout.tcl``, ``eco/eco1_repair.tcl``, ``eco/eco1_trunks.tcl``)
was written before release 1.1 has a database. Run 42 tried it on the final
database of release 1.0 (run 34), whose netlist is that of release 1.1,
in a clone of 2429324 on six threads, with the patched netlist of
``make eco1-synth``. It is a trial of the stage, not the ECO of the
release.

Steps
-----

``eco/eco1_edits.py`` compares the two netlists as ``eco/eco1_diff.py``
does and writes the cone copy as a Tcl list of edits. New cells and nets
take ``eco1_`` names, and each reused net is mapped to its release driver.
The release gates ``_227827_``, ``_227832_`` and ``_227837_`` keep their
clock pins, and only their enables are wired anew. The layout session
removes the fill, applies the list, sweeps the cells left driving nothing,
places the new cells beside their connections, legalizes with every release
cell locked, hangs the 32 new flops and ``eco1_stage_drm_mode_gate`` on
leaf nets of fewer than eight sinks of their clock (no tree is built), moves
the new flops beside the registers of their branch, takes the wires off the
changed nets and routes them with the trunks held. The flow's rounds, the
repair on the extracted wires and the fill follow.

Results
-------

The figures below were read by ``signoff run signoff/aoede_mod_eco1.toml
--only structure,slack,equiv,frozen,antenna,routing,goals`` after the
second repair.

=====================================  =========================
Item                                   Run 42
=====================================  =========================
Cells added / removed (sign-off)       1,314 / 1,056
Cone copy                              1,135 logic cells, 32 flops, 1 clock gate
Sweep                                  1,056 cells in 28 passes
Nets rerouted (sign-off)               4,041 (goal at most 2,050)
Setup, ``func``, slow / fast           -0.066 / +3.632 ns
Hold, fast / slow                      +0.077 / +0.274 ns
Antenna nets                           1 (ratio 401.55 on Metal3)
Open nets                              0
=====================================  =========================

::

    PASS  structure    7 of 7 items passed, 56 s
    FAIL  slack        41 of 42 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  frozen       6 of 6 items passed, 220 s
    FAIL  antenna      0 of 1 items passed, 226 s
    PASS  routing      6 of 6 items passed, 568 s
    FAIL  goals        1 of 5 items passed, 0 s
    SIGNOFF FAIL aoede_mod_eco1 (not signed off): 4 passed; failed: antenna, slack, goals

The new flops are plain flops outside the scan chains. The equivalence
check holds ``scan_en`` low and does not compare the scan outputs, and the
structure check passed, so the sign-off does not ask for them in a chain.

Faults and what was not run
---------------------------

- Nets rerouted: 4,041 against the goal of 2,050. Each detailed route
  takes the first passes over the whole die and moves neighbouring wires,
  so the stage cannot meet the goal as written. Routing the changed nets
  in a scratch session with every other net held, and splicing their
  wires back, is the next step to try.
- A trunk left unheld, ``clkgate_net_69714460``, came back over a scan
  enable pin in every round. With its release wire put back
  (``eco/eco1_trunks.tcl``), the router still reported the trunk's own
  spacing rule against ``net1417``. ``flow/signoff_eco_fill.tcl`` refuses
  that, and the trial filled a scratch copy past it, so ``make eco1-layout``
  as committed stops at that step.
- ``flow/signoff_eco.tcl`` stopped twice on the ECO, with RSZ-3006 (the
  enable of a clock gate held ``dont_touch``) and RSZ-0074.
  ``eco/eco1_repair.tcl`` repairs with only the trunk nets ``dont_touch``
  and makes the guides again by a whole global route. The flow's script
  has since freed the clock gates (d85756d).
- One setup endpoint misses by 0.066 ns and one antenna net is left after
  two repairs; a third repair was not tried.
- The copied cones carry none of synthesis's buffers, and fanouts of 47 to
  50 gave -5.6 ns before the first repair.
- Not run: the rounds after the repairs, ``scripts/check_joined.sh``, and
  the clocks, electrical, DRC, LVS, gate-level and RTL checks, so the
  clock branches of up to 432 µm to the new flops are not judged. The
  ``eco1`` target was not run, and the trial used the rounds of 2429324.
