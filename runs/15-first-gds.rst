.. ============================================================================
.. 15-first-gds.rst : the routed block of run 12 carried to GDS and sign-off
.. ============================================================================

Run 15: first GDS and first whole sign-off
==========================================

Run 15 carried the global route of run 12 (commit 309ff66 scripts) through
detailed routing, the antenna loop, fill and the GDS, and ran the whole
sign-off on it with the configuration of commit cf9ae6b. It decided the
repairs of ``flow/eco.tcl`` and the rule check of ``scripts/check_rules.py``.

Routing
-------

The detailed router reached no violation in 36 minutes on eight threads. The
antenna loop after it took three rounds, each a partial route of 10 to 16
minutes::

    [INFO GRT-0012] Found 87 antenna violations.
    [INFO GRT-0015] Inserted 142 diodes.
    [INFO GRT-0012] Found 7 antenna violations.
    [INFO GRT-0015] Inserted 19 diodes.
    [INFO GRT-0012] Found 2 antenna violations.
    [INFO GRT-0015] Inserted 3 diodes.

Nothing was routed on TopMetal2, and 62 mm of the 3.99 m of signal wire is
on TopMetal1.

Sign-off
--------

The whole run took 72 minutes on four cores. Its verdict was
``SIGNOFF FAIL``, with these checks open on real misses: slack, electrical
and clocks. Every other check that failed did so only on a row of
``signoff/pending`` under which nothing failed any more, or on an
``[[allow]]`` entry (the lockup latch's tie cell) that matched nothing. The
kit's DRC rules (back and front end, extra rules left out) found no marker,
LVS matched, gate-level simulation passed on both netlists from every start,
the final netlist was proved equal to the synthesized one and to the RTL, and
the mutants gave 90% in both draws. The main figures are given below.

================================  ==========================================
Figure                            Run 15
================================  ==========================================
Die                               2923.20 x 1958.04 µm, 5.724 mm²
Cell area, utilization            1.244 mm², 59.3% with the macros
Wire length, vias                 3.99 m, 495,029
Power, func workload              31.8 mW, 13.5 mW of it in the clock tree
IR drop, feed points              0.135% (1.6 mV)
Clock latency, skew (clk, slow)   2.865 ns mean, 0.698 ns
Clock-pin slew, typical           178 ps
================================  ==========================================

The misses are given below.

The flow's own extraction read setup -0.072 ns and hold -0.048 ns on the same
database, so the flow's repair at global route left these misses in. The
repair step ``flow/eco.tcl`` now repairs the routed block on its extracted
wires (run 17).

Rule check
----------

``scripts/check_rules.py`` on the routed database::

    clock trunk nets          760
      trunk wire on Metal4           56534.3 um
      trunk wire on Metal5           80223.0 um
      trunk wire on Metal3            4480.1 um
    FAIL  trunk_layer          57 exceptions
    FAIL  padding              7 exceptions
    PASS  reserved_track       0 exceptions

The trunks carry the rule and twice the minimum width on Metal4 and Metal5,
and no shape lies on a reserved track. The detailed router left the route
guides of 57 trunk segments longer than 10 µm for Metal2 and Metal3, the
longest 203 µm of ``clknet_0_clk`` on Metal3 where its guide runs on Metal5.
The seven padding exceptions are diodes of the antenna loop placed against
padded flops.

Not checked
-----------

The rule check and the sign-off read the database of commit 309ff66's
scripts, which had no repair on extracted wires. The own scan-shift,
four-state and clock checks were not run on this database.
