.. ============================================================================
.. 47-eco1-held-route-trial.rst : ECO 1 routed with every other net held
.. ============================================================================

Run 47: ECO 1 routed with every other net held, a trial
=======================================================

Run 42 routed ECO 1 with only the clock trunks held. Each detailed route
moved neighbouring wires, and 4,041 nets were rerouted against the ECO's
goal of at most 2,050. Run 47 tried the held route of the closing guide's
ECO section on the final database of run 44. That database is not the
release, but run 45 rebuilt its netlist and views from a clean checkout,
and it differs from run 46's only in the routed repair.

Method
------

``eco/eco1_layout.tcl`` now stops after the edits, the sweep, the locked
legalization and the incremental global route, and hands off a database,
its DEF and its guides. ``eco/eco1_route.tcl`` reads the DEF in a scratch
session and makes every net that still has a wire special, with its shapes
and patches as special wires. Trunks also get the obstructions of their
rule's extra spacing, as in the flow's trunk hold. Only the nets without a
wire are routed, and their wires are copied into the hand-off database.
``eco/eco1_rounds.tcl`` takes the wires off the nets of each violation and
off any open net, and routes them again the same way. A round with
nothing to route repairs antennas. ``eco/eco1_trunks.tcl`` is gone,
because no trunk is ever unheld.

Results
-------

The edit list added 1,168 cells and removed 1,132 in 31 sweep passes, and
took the wires off 1,622 nets. Every route held all 1,731 trunk nets, and
no trunk changed. The router's violations fell as given below. Nearly all
of them were Metal2 shorts between a new net and a held net at a new pin.

==============================  ==========
Route                           Violations
==============================  ==========
First held route, 5 passes      1,093
Round 1                         95
Round 2                         19
Round 3                         19
Round 4                         10
Round 5                         10
Round 6                         5
==============================  ==========

The rounds ended not clean (``route rounds: not clean after rounds 1 2 3
4 5 6``), with one cluster of five violations near (751, 1400) µm on
Metal2 and 0 open nets. A comparison of the DEF with the release's counted
about 2,001 rerouted nets: 1,168 new nets and 833 release nets, 379 of
them neighbours freed by the rounds. That count is the trial's own, and
the sign-off did not count it. A round that also freed every net within
1.5 µm of a violation went from 5 to 67 violations and was removed.

Not run
-------

No round was free of violations, so the 13 to 15 antenna nets were never
repaired, and the repair on the extracted wires, the fill, the joined
check, the report and GDS steps and the ECO's sign-off did not run. Setup
and hold were not measured. ``make eco1-layout`` did not run end to end in
one call, and ``make eco1`` did not run from a clean checkout. The
antenna round, the changed repair script and the finish step are untried.
The next step is to free the held nets whose Metal2 covers the access
points of new pins before the first route, or to keep new cells off such
sites in the placement.
