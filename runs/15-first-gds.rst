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

Every layout check that had finished when this record was written passed,
apart from stale rows of ``signoff/pending``: placement, macros, grid,
routing, antenna, the back-end DRC rules (no marker), equivalence, structure,
crossings, parasitics, corners, constraints and exceptions. The misses are
given below.

==========================================  ==================================  ===========================================
Item                                        Figure                              Cause
==========================================  ==================================  ===========================================
setup, func, slow                           -0.570 ns, 3 endpoints              a 540 µm net on a ``sg13g2_nand3_1`` into a MAC lane operand
hold, func and shift, fast                  -0.069 ns, 20 endpoints             scan data pins between chain neighbours
removal, shift, slow                        -1.533 ns, 22 endpoints             ``uc_rst_n`` reaches the FIFO reset synchronizer before its late clock
clock-pin slew, typical                     178 ps, 5 pins (limit 150)          registers on a 1.4 mm tree net
slew, capacitance, fanout                   23, 16 and 12 pins                  long nets, SRAM outputs, two leaf buffers with 16 loads
==========================================  ==================================  ===========================================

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

Gate-level simulation, power, IR drop, LVS and the front-end DRC rules had not
finished when the repair of run 17 was started. The figures above are those of
``build/signoff-r15/report.json`` at that time.
