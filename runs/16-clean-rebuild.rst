.. ============================================================================
.. 16-clean-rebuild.rst : first clean rebuild with the clock-gate buffers
.. ============================================================================

Run 16: clean rebuild of commit f507004
=======================================

Run 16 ran ``make signoff`` in a fresh clone of commit f507004, with an empty
build folder. Synthesis gave the netlist of run 13 again, and the outline
came out as before::

    cells                         70370
    scan_flops                     7218
    cell_area_um2             1059264.9
    macro_area_um2            2087003.8
    core_width_um               2903.04
    core_height_um              1935.36
    utilization_pct              55.999

Placement read -0.07 ns of setup at the slow corner with ideal clocks, as in
run 13. The tree of run 14 came out longer on this placement, and the spread
of register arrivals stayed over 0.6 ns at global route.

================================  ================  ================
Figure                            Tree              Global route
================================  ================  ================
Setup WNS, slow                   +0.095 ns         +0.079 ns
Hold WNS, fast                    +0.098 ns         +0.032 ns
``clk`` insertion, slow / fast    3.261 / 1.424 ns  3.033 / 1.221 ns
``clk`` skew, slow / fast         0.712 / 0.386 ns  0.757 / 0.310 ns
``uc_clk`` insertion, slow        1.080 ns          1.027 ns
Worst SRAM clock lead, slow       not read          -0.035 ns
================================  ================  ================

The earliest registers at global route were MAC accumulators at 2.276 ns and
the latest the egress FIFO's write index at 3.033 ns, at the far east edge.
The balance of early leaves (``flow/clock_balance.tcl``) was written from this
run and started with run 17, and run 16 was stopped in detailed routing to
free its cores. The SRAM ``u_window`` was clocked 35 ps after its read
registers at global route.

Not checked
-----------

Run 16 was stopped before its GDS, so it has no sign-off.
