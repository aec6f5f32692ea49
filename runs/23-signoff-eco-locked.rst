.. ============================================================================
.. 23-signoff-eco-locked.rst : repair of run 21 with unchanged cells locked
.. ============================================================================

Run 23: repair on the sign-off parasitics, unchanged cells locked
=================================================================

Run 23 repeated run 22 on the same inputs (``6_final.odb`` of run 21 and
the parasitics of its sign-off), on six threads, with the version of
``flow/signoff_eco.tcl`` that locks every cell that the repair does not add
or resize around the legalization and stops on a net without wires. The
flow's report and GDS steps followed, and then the sign-off groups
parasitics, slack, electrical, clocks and antenna (``signoff run --only``,
so the verdict is partial). Routing, DRC and LVS were not run on it, for
lack of time in the session.

The repair was that of run 22 (11 buffers for slew and capacitance, 7 cells
resized, 3 hold buffers; setup +0.083 ns and hold +0.045 ns on the resizer's
view). The legalization's placement check reported the padding of six
cells next to antenna diodes, which the locked cells could no longer clear,
and 35 nets lost their wires instead of 83. The router took 219 violations
into its first pass and cleared them in three passes; one antenna round
followed. No net was left without wires, and the step wrote its database.
Repair, route and fill took 48 minutes.

=====================================  ================  ================
Item                                   Run 22            Run 23
=====================================  ================  ================
Setup, ``func``, slow                  -0.220 ns, 3      -0.227 ns, 3
Hold, fast, both modes                 -0.063 ns, 1      -0.066 ns, 1
Hold, typical, both modes              pass              -0.004 ns, 1
Slew, slow, both modes                 2 pins            2 pins
Capacitance, slow                      1 pin             1 pin
``scan_out`` ports without a buffer    6                 6
Parasitics                             fail, 51 nets     fail, 51 nets
Antenna                                pass              pass
=====================================  ================  ================

The same 51 clock nets as in run 22 had no or partial parasitics, although
no clock buffer moved. Their wires were whole in run 21, and the check on
nets without wires passed, so the wires were broken into pieces after they
were read back: by the incremental global route or by the detailed router
of the new session, which was not told apart in this run. The repair on the
sign-off parasitics therefore stays out of ``make signoff``.
