.. ============================================================================
.. 22-signoff-eco.rst : repair of run 21 on the sign-off parasitics
.. ============================================================================

Run 22: repair on the sign-off parasitics
=========================================

Run 22 took the finished block of run 21 (``6_final.odb``) and the
parasitics that the sign-off of run 21 extracted for its slow and fast
corners, and ran the first version of ``flow/signoff_eco.tcl`` on them, on
six threads, in a folder of its own. The flow's report and GDS steps then
made ``6_final`` and the GDS again, and a whole ``signoff run`` judged the
result. The run was a trial: its steps were started by hand in the order
that ``make signoff-eco`` now gives, and it is not part of ``make signoff``.

Repair and route
----------------

::

    [INFO FLW-0971] sign-off     setup slow -0.519 ns, hold fast -0.053 ns
    [INFO RSZ-0038] Inserted 11 buffers in 15 nets.
    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO FLW-0971] repaired     setup slow +0.083 ns, hold fast +0.045 ns
    [INFO FLW-0974] Wires removed on 83 touched nets.

The script read slack within 2 ps of the sign-off's. After the legalization
it removed the wires of the 83 nets whose pins, cells or cell positions had
changed. The detailed router took 391 violations into its first pass, not
the 540,423 of a route over every wire read back (run 15), and cleared them
in three passes; one antenna round added one diode, and the route was again
clean. The repair, route and fill took 47 minutes, and the report and GDS
steps 9.

Sign-off of the result
----------------------

``signoff run signoff/aoede_mod.toml -j 7``, without ``--record``, gave::

    SIGNOFF FAIL aoede_mod (not signed off): 21 passed; failed: routing, drc,
    lvs, parasitics, record; open: slack, clocks, electrical

The check ``record`` compared the figures with the recorded ones of run 17,
which the folder of the trial held, and failed on the changed slack, area
and power. The other failures come from the open clock nets described
below.

=====================================  ================  ================
Item                                   Run 21            Run 22
=====================================  ================  ================
Setup, ``func``, slow                  -0.519 ns, 2      -0.220 ns, 3
Hold, fast, both modes                 -0.051 ns, 2      -0.063 ns, 1
Hold, typical, both modes              -0.018 ns, 1      pass
Slew, slow, both modes                 5 pins            2 pins
Capacitance, slow and typical          3 and 1 pins      1 and 0 pins
``scan_out`` ports without a buffer    7                 6
Clock-pin slew, typical                156 ps, 5 pins    156 ps, 5 pins
Parasitics                             pass              fail, 51 nets
Routing: opens                         0                 51 nets
Routing: rules                         0                 2 spacing, 89
                                                         minimum area
LVS                                    match             51 opens
DRC (kit's deck)                       0 markers         2 markers, M4.b
=====================================  ================  ================

The check ``parasitics`` failed: 51 loaded nets had no or partial
parasitics, all of them clock nets (``clknet_*``, ``delaynet_*``,
``clkfanout_net_8``). The legalization had moved cells, and this run took
that for the cause; run 23, with every unchanged cell locked, left the same
51 nets open, so it is not.

The sign-off's routing check found the same 51 nets open, with pieces of
their Metal4 and Metal5 wires left below the minimum area and two spacing
faults beside them. The router's clean count did not show it, and the
script did not check that every net was routed.

The worst setup path moved to ``operand[7]`` of MAC lane 3 on the same
driver (``u_mac_engine.op[4]``). The repair resized cells upstream on these
paths but changed neither ``_238059_`` (``o21ai_1``, 77 fF) nor ``_238093_``
(``nand3_1``, 191 fF), whose net kept its slew of 2.57 ns, although the
resizer had counted two slew misses. The resizer's slack after the repair
(+0.083 ns) was not what the sign-off read (-0.220 ns); the cause was not
found in this run. The new hold miss is an SRAM write-data pin,
``u_ifft.ifft_mem_wdata[24]`` to ``u_symbol_dab0.u_macro/A_DIN[24]``.

Change after the run
--------------------

``flow/signoff_eco.tcl`` now locks every cell that the repair did not add or
resize around the legalization and stops when a net has no wire at all.
Run 23 ran that version.
