.. ============================================================================
.. 57-eco1-access-trial.rst : ECO 1 with new cells moved off the held wires
.. ============================================================================

Runs 56 and 57: ECO 1 with and without the first access pass
============================================================

Both ran ``make eco1-layout`` (eight threads) in workspaces holding the
base results of release 1.1 (``6_final.odb`` SHA-256 ``8e75245f…``, equal
to run 48's) and the patched netlist of ``make eco1-synth``. Both were
stopped in the rounds after the first held route, to free the cores for
run 58; neither reached the repair.

* Run 56, commit 21a0f29: the copy of the new clock gate and the second
  repair by sizing on the extraction, with no access pass. It was run as
  the reference for runs 57 and 58.
* Run 57, commit fbb2971: the access pass of ``eco/eco1_access.tcl`` with
  one clear via site per pin (``ECO1_ACCESS_ALL = 0`` since 756e2f7),
  4 rows and 20 sites.

==================================  ===================  ===================
Step                                Run 56               Run 57
==================================  ===================  ===================
Edits, sweep, placement, buffers    1,200 cells added    the same
                                    (228 of the design
                                    repair), 915
                                    removed, wires
                                    removed on 1,720
                                    nets
Access pass                         none                 318 of 1,200 new
                                                         cells covered; 287
                                                         moved, up to
                                                         24.7 um; 31 stay
First held route: pins without a    363 pins, 278 held   38 pins, 32 held
free via site, held nets freed      nets freed           nets freed
Round 1: violations, nets routed    122, 166             230, 241
again
Rounds 2 to 4 (violations)          28, 2, 3             29, 5, 1
Rounds 5 and 6 (violations)         not run              2, 4
Stopped (UTC)                       04:32, in the route  04:50, in the route
                                    of round 4           of round 6
==================================  ===================  ===================

Run 57's first round found 180 Metal2 shorts and 50 Metal2 spacing
violations. Taking the cells within 6 um of each short's corner on its row
(``6_eco1_edit.def`` of runs 56 and 57 compared), 96 shorts lay at cells
that the pass had moved and 84 at other new cells. The router picks its
access points from the cell alone, so a pin with one clear site can still
be reached through a covered one, and each held net of a violation is
routed again in the next round. Commit 756e2f7 therefore asks for every
via site of a pin to be clear, within 6 rows and 30 sites. In a scratch
session on run 56's placement that rule found 454 of the 1,200 new cells
covered, and moved 423 of them, up to 34.7 um (run 58).
