.. ============================================================================
.. 49-eco1-pin-access-trial.rst : ECO 1 held route on release 1.1
.. ============================================================================

Run 49: ECO 1 on the database of release 1.1, held route to a clean route
=========================================================================

Run 49 took the ECO 1 stage of 14212d2 through ``eco1-place``,
``eco1-repair`` and ``eco1-finish`` on six threads, on a copy of run 46's
final database, which run 48 built again bit for bit as release 1.1. It
was a trial: two round loops were resumed by hand, and ``make
eco1-layout`` did not run in one call.

Cause
-----

Run 47's rounds stopped at five Metal2 shorts at new pins. On release
1.1 the first held route of the old script ended at 1,075 violations, 841
of them Metal2 shorts between a held net and a new one, all at pins of new
cells. The router picks access points from the cell alone, and many new
cells were legalized under held release wires or clock leaf wires on
Metal1, Via1 or Metal2. A check of the via sites found 357 new pins with
every site blocked, and 827 of the 1,075 markers lay within 0.6 µm of
them. One marker involved a trunk, as a detour that the fix removed, so
no new cell had to move out from under a trunk.

Fix
---

``eco/eco1_route.tcl`` finds the via sites of every Metal1 pin to route
before each held route. Where a pin has no free site, the held nets that
block its least blocked site are routed again with their guides, unless
they are trunks or supplies (none was). The first route freed 240 nets so.
``eco/eco1_rounds.tcl`` routes a net that repeats a violation together
with its partners of the round before, because three repair buffer nets
of 7 to 9 loads moved their short between two held neighbours from round
to round. Rounds run up to ten times, at 20 router iterations.

Results
-------

==================================  ==========
Route                               Violations
==================================  ==========
First held route, 5 iterations      108
Placement rounds                    32, 6, 4, 3, 0
Antenna round (10 nets)             1, then 0
Repair route (438 nets)             69
Repair rounds                       14, 3, 3, 2, 2, 0
==================================  ==========

The stage ended with 0 router violations, 0 antenna nets, 0 open nets and
``JOINED PASS``. The compliance report of the ECO's database gave 32
trunk exceptions, 0 spacing, 0 padding and 0 reserved, as release 1.1.
``signoff run signoff/aoede_mod_eco1.toml --only
equiv,frozen,structure,routing,antenna,slack,electrical,clocks,goals``
gave:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 223 s
           fail setup/func/slow_1p08V_125C: -0.60206 ns (at least 0), u_drm_mapper.job_channel[1]$_DFFE_PP_/Q to u_drm_mapper.drm_build_wdata[43]$_SDFFE_PP0P_/D; 55 of 17186 endpoints miss, by 13.39 ns in all
   FAIL  clocks       14 of 16 items passed, 446 s
           fail slew/func/typ_1p20V_25C: 283.69 ps (at most 150), u_ingress.stage_drm_mode[4]$_DFFE_PN0P_/CLK; 8 of 7435 pins over
   FAIL  goals        1 of 5 items passed, 0 s
           fail nets_rerouted: 3332 (at most 2050)
   SIGNOFF FAIL aoede_mod_eco1 (not signed off): 6 passed; failed: slack, clocks, goals

Structure, electrical, frozen, antenna, equiv and routing passed. The
goals check also could not measure the bench and die figures under
``--only``. The ECO added 1,384 cells (goal 1,550), 216 of them from the
repair, and removed 1,132. Setup was -0.602 / +2.495 / +3.564 ns in
``func`` at slow, typical and fast, and hold +0.177 / +0.106 / +0.057 ns.

Open
----

* Setup at the slow corner: the cone copy leaves the new high-fanout nets
  without the buffers of synthesis (``eco1_014398``, a nand2_1 with 47
  loads over 140 × 80 µm), and the repair's own estimate (+0.069 ns) was
  0.67 ns above the sign-off's.
* Clock-pin slew of 284 ps at the eight flops behind the new clock gate
  ``eco1_stage_drm_mode_gate``.
* Rerouted nets: the 1,132 removed and 1,384 new nets alone pass the goal
  of 2,050, which the size report of the ECO's synthesis set from the new
  and touched nets (1,561) and left out the 952 nets that the sweep
  deletes. 818 release nets were rewired as well, 240 of them for pin
  access.
* DRC, LVS, the bench on the ECO's netlist and the rest of the sign-off
  were not run.
