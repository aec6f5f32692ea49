.. ============================================================================
.. 43-extracted-repair-trial.rst : fanout and slew repair on run 40's database
.. ============================================================================

Run 43: fanout and slew repair on the extracted wires, on run 40's database
===========================================================================

Run 40 failed the sign-off's electrical check on 37 slew pins (worst
1.173 ns against 0.97 ns, scan-enable nets behind ``sg13g2_buf_1`` and
``sg13g2_buf_2``) and on eight ``sg13g2_buf_4`` wire buffers with 13 loads
against the kit's limit of 8. The routed repair (``flow/signoff_eco.tcl``)
counted the 37 on the extracted wires, but its design repair estimates
wires from the placement and found none of them, and it left the eight
buffers as they were.

Fix
---

Before the design repair, ``flow/extracted_repair.tcl`` now splits the
loads of every data net over 8 loads behind a buffer into groups of at most
8, each further group behind a copy of the buffer on the same input net, as
``flow/clock_fanout.tcl`` does on the clock tree. It then sizes up the
driving buffer of every net with a slew violation, one step at a time,
while the extracted values of the unchanged nets stay in force, so the
timer reads the new drive on the real wire. Run 43 ran ``make route-eco``
with this change on run 40's final database, in a copy of its build, and
then ``signoff run --only parasitics,electrical,slack,clocks`` on the
result.

::

    [INFO FLW-0980] Data fanout: 12 buffers copied on nets over 8 loads.
    [INFO FLW-0978] Slew and capacitance violations on the extracted wires: 37.
    [INFO FLW-0984] Slew round 0: 37 pins over, 6 drivers sized up.
    [INFO FLW-0974] Wires removed on 44 touched nets and 0 open nets.
    route round 1: routed 0 nets of 0 violations, 0 open trunks, 3 of 3 antenna nets repaired, new report 0
    route round 2: clean
    JOINED PASS

    PASS  parasitics   3 of 3 items passed, 136 s
    PASS  electrical   19 of 19 items passed, 137 s
    PASS  slack        42 of 42 items passed, 137 s
    PASS  clocks       16 of 16 items passed, 254 s

The figures of the four checks are given below against run 40's.

===================================  ==================  ==================
Item                                 Run 40              Run 43
===================================  ==================  ==================
Slew pins over 0.97 ns, slow         37 (worst 1.173)    0
Fanout pins over 8                   8 (13 loads)        0
Setup, ``func``, slow / typ / fast   +0.134 / +2.501     +0.170 / +2.501
                                     / +3.565 ns         / +3.565 ns
Hold, slow / typ / fast              +0.194 / +0.105     +0.194 / +0.105
                                     / +0.051 ns         / +0.051 ns
===================================  ==================  ==================

A second partial sign-off of the same database
(``--only logic,layout,decks,timing,gatesim`` on six threads, beside the
landing checks) then passed size, structure, crossings, equiv, antenna,
placement, grid, macros, routing, power, ir, drc and lvs, and the timing
group again. Its gate-level and RTL runs had not finished when the session
ended and were stopped, so they have no verdict.

Not run
-------

Run 43 repaired a database that run 40's routed repair had already
repaired once, so it is not what the flow builds from a clean checkout.
The function checks, rebuilt, goals and faults were not run on it, the
gate-level and RTL checks did not finish, and no view was written. The fix
is judged by the next whole run.
