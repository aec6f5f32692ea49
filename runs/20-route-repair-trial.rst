.. ============================================================================
.. 20-route-repair-trial.rst : repair inside the detailed-routing session
.. ============================================================================

Run 20: routed repair in the routing session
============================================

Run 20 routed the global route of run 17 again with the first version of
``flow/route_repair.tcl`` in the routing step's last hook
(``POST_DETAIL_ROUTE_TCL``, commit 1140019 with the hook added), finished
the block without the repair of the finishing step, and ran the sign-off
groups slack, electrical and clocks on it. The tree is that of run 17, so
the tree-step changes of runs 18 and 19 are not in it.

Repair and route
----------------

The first version extracted the wires with the platform's ``RCX_RULES`` at
nominal values::

    [INFO FLW-0901] routed                 setup slow +0.014 ns, hold fast -0.043 ns
    [INFO RSZ-0038] Inserted 32 buffers in 39 nets.
    [INFO RSZ-0032] Inserted 28 hold buffers.
    [INFO FLW-0901] repaired               setup slow +0.080 ns, hold fast +0.050 ns

The router then took only the changed nets. Its first pass over the existing
wires found 854 violations, not the 540,423 of a new session, and four
passes cleared them. Two antenna rounds followed (8 diodes, then one net more). The
repair and the second route took about 45 minutes of the step's 2 h 21 min
on six threads. The resizer warned that the nets it changed had no
estimated parasitics (EST-0027), so it sized its buffers without their
wires.

Sign-off of the result
----------------------

=====================================  ================  ================
Check (``signoff --only``)             Run 17            Run 20
=====================================  ================  ================
Setup, ``func``, slow                  -0.483 ns, 4      -0.348 ns, 4
Hold, ``func``, slow                   -0.035 ns, 1      -0.202 ns, 1
Hold, ``func``, fast                   -0.063 ns, 16     -0.090 ns, 2
Removal, ``shift``, slow               -1.154 ns, 22     -1.154 ns, 22
Capacitance, ``shift``, slow           22 pins           2 pins
Slew, ``shift``, slow                  14 pins           9 pins
Clock fanout over 8                    12 nets           12 nets
Clock-pin slew, typical                180 ps, 1 pin     180 ps, 1 pin
=====================================  ================  ================

The repair on nominal wires improved setup and capacitance but not enough,
because sign-off scales the capacitance of the kit's rules by 1.12 at the
slow corner. One SRAM write-data path, ``u_ingress.dabcell_w_wdata[23]`` to
``u_cellframe0.u_macro/A_DIN[55]``, lost 0.2 ns of hold. Removal, fanout and
clock-pin slew are repaired in the tree step since commit 0bd16b4 and were
not expected to change here.

The script now extracts with the kit's rules that sign-off reads, scales the
capacitance by 1.12 and 0.88 per corner, and keeps the global route as the
estimate for the nets that it changes. That version has not yet run.
