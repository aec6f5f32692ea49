.. ============================================================================
.. 19-clean-signoff.rst : make signoff from a clean clone at one commit
.. ============================================================================

Run 19: clean make signoff
==========================

Run 19 ran ``make signoff`` once, in a fresh clone of commit b909353 with an
empty build folder, on eight threads: synthesis to GDS, the whole sign-off in
modes ``func`` and ``shift`` with ``--record``, the own checks and the
hand-off views. Nothing was restarted and no setting was passed on the
command line. The flow contains the tree-step repairs of runs 18 (clock pin
buffers, fanout copies, leaf balance before the SRAM clock moves, SRAM tap
buffers, the delay of the shift reset bypass) and the wider margins of the
global-route repairs. The repair on extracted wires is not part of it.

Tree and global route
---------------------

Synthesis, floorplan and placement took 13 minutes and gave the netlist and
placement of run 17. The tree step then read::

    [INFO FLW-0943] Clock fanout: 12 buffers copied on nets over 8 loads.
    [INFO FLW-0951] Clock balance: latest register 3.190 ns, 1203 buffers in front of 744 leaves.
    [INFO FLW-0994] 10 SRAM clock gates moved up the tree.
    [INFO FLW-0934] Reset delay: 12 cells on 3 loads of uc_rst_n into clk flops.

The repairs of the global-route step, with margins of 0.4 ns for setup,
0.2 ns for hold and 40% and 30% for capacitance and slew, added 356 buffers
for slew and capacitance and 48 for setup, and the hold repair took 30
minutes. The cell area grew from 3,338,704 to 3,428,807 µm² (59% to 61% of
the core with the macros).

================================  ================  ================  ================
Figure                            Run 17, GRT       Run 19, tree      Run 19, GRT
================================  ================  ================  ================
Setup WNS, slow                   +0.079 ns         +0.066 ns         +0.322 ns
Hold WNS, fast                    +0.055 ns         +0.095 ns         +0.132 ns
``clk`` insertion, slow / fast    3.033 / 1.250 ns  3.195 / 1.406 ns  3.022 / 1.263 ns
``clk`` skew, slow / fast         0.577 / 0.271 ns  0.489 / 0.295 ns  0.509 / 0.245 ns
Worst SRAM clock lead, slow       -0.099 ns         +0.094 ns         +0.039 ns
Worst SRAM clock lead, fast       not read          +0.022 ns         +0.008 ns
Overflow                          0                                   0
================================  ================  ================  ================

The first column is the global route of run 17, the others are the tree
step and the global route of run 19, all on the estimates of the flow.

Route and finish
----------------

Detailed routing ended with 0 violations. Two antenna rounds followed
(97 diodes, then 4) and left 0 antenna violations. The finishing step wrote
``6_final.odb``, the DEF, the SPEF and the netlist, and was writing the GDS
when the machine that ran it was shut down. Every run stopped with it, and
the build folder was lost.

What did not run
----------------

The GDS was not completed, and the sign-off, the own checks and the hand-off
views of run 19 did not run. Run 21 is the same ``make signoff`` from a
fresh clone, at a commit whose flow is that of b909353 (the later commits
change only the routed-repair script, which the flow does not call, and the
documents).
