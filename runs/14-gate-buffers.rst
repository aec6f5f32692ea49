.. ============================================================================
.. 14-gate-buffers.rst : buffers behind the clock gates before the tree
.. ============================================================================

Run 14: buffers behind the clock gates
======================================

Run 14 rebuilt the clock tree on the placement of run 12 with one change of
``flow/cts_setup.tcl``. A buffer is put beside each clock gate with more than
one load before the tree is built, so that the drive-1 gate
``sg13g2_slgcp_1`` drives one pin next to it and the buffer drives the wire
to the roots of the gate's subtrees (run 07 found 0.72 ns in the peak
reducer's unit gate alone)::

    [INFO FLW-0923] Buffered 124 clock gates with more than one load.

The first two attempts built no tree behind the gates. The tree builder skips
a net that already holds a buffer of the resizer, and ``insert_buffer`` marks
its buffers so, with ``sg13g2_buf_16`` and with ``sg13g2_buf_8`` alike::

    [WARNING CTS-0105] Net "u_peak_reducer.engine_clk" already has clock buffer clkgate_buf_12312737. Skipping...

That tree read 4.189 ns of insertion and 2.910 ns of skew. The script now
marks each gate buffer as part of the netlist, and the builder then built
every subtree through it.

The peak reducer's register subtree now starts 0.13 ns after the gate. The
latest clock pins are still those behind two levels of gates, and the branches
without gates carry chains of up to 13 delay buffers of the builder's latency
balancing, so the insertion is set by the gated branches.

================================  ================  ================
Figure (after the tree)           Run 12            Run 14
================================  ================  ================
Setup WNS, slow                   +0.087 ns         +0.066 ns
Hold WNS, slow / fast             +0.109 / +0.098   +0.102 / +0.099
``clk`` insertion, slow / fast    3.512 / 1.455 ns  3.126 / 1.351 ns
``clk`` skew, slow / fast         0.682 / 0.304 ns  0.581 / 0.310 ns
``uc_clk`` insertion, slow        0.967 ns          1.082 ns
``uc_clk`` skew, slow             0.042 ns          0.033 ns
Worst SRAM clock lead, slow       +0.061 ns         +0.055 ns
Worst SRAM clock lead, fast       +0.030 ns         +0.026 ns
================================  ================  ================

The figures are those of ``flow/stage_report.tcl`` on placement parasitics
after the tree and its repair. Global route of run 12 read 0.27 ns less
insertion than the tree, so the limit of 3.0 ns is within reach but not
shown by this run.

Not checked
-----------

The tree of this run was not routed. The change went into commit f507004,
which the clean rebuilds of runs 16 and 17 started from.
