.. ============================================================================
.. 18-tree-trials.rst : trials of the tree step on the placement of run 17
.. ============================================================================

Run 18: tree-step trials
========================

Run 18 tried the repairs that moved from the routed repair into the tree
step. Its first trial was a clean rebuild at commit 1140019, stopped in the
tree step once its summary was read. The later trials ran the tree step
alone (``do-4_1_cts``) on the placed database of run 17, which the same
synthesis and placement scripts give, at the working state of commits
0bd16b4 and b909353. Each is judged on the summary that
``flow/stage_report.tcl`` writes after the tree, on the estimate of the
placed wires.

Clock-pin slew buffers
----------------------

The clean rebuild at 1140019 buffered every register whose clock slew
exceeded 120 ps at the slow corner on the estimate::

    [INFO FLW-0943] Clock fanout: 12 buffers copied on nets over 8 loads.
    [INFO FLW-0944] Clock slew: buffers on 30 nets for 74 registers.
    [INFO FLW-0951] Clock balance: latest register 3.526 ns, 3004 buffers in front of 1359 leaves.
    [WARNING FLW-0971] Clock clk at slow: insertion 3.591 ns, skew 0.701 ns.
    [WARNING FLW-0972] u_kernel.u_macro/A_CLK is clocked 0.309 ns after its read registers at slow.

The estimate flagged 74 registers and two SRAM clock pins, which
``all_registers`` counts among the registers, where the extracted wires of
run 17 had one register over the sign-off limit. The added level raised the
latest arrival from 3.261 to 3.526 ns, the leaf balance then added 3,004
buffers, and the buffer between the gate of ``u_kernel`` and its SRAM pin
hid the gate from the SRAM clock move. The run was stopped and the step left
out.

Clock pin buffers and the SRAM taps
-----------------------------------

Without the slew step, with a ``sg13g2_buf_16`` at each clock pin and a
balance goal of 0.35 ns over register pins only, the latest register before
the balance arrived at 3.190 ns, 0.071 ns earlier than in run 17. The tree
summary read 3.302 ns, and every SRAM led its read registers by 0.047 to
0.189 ns at the slow corner. A buffer of its own at each SRAM gate's tap
left the registers' arrivals as they were, so the trunk load of the moved
gates was not the cause of the rise.

The clock path of the latest register showed the cause::

    clkbuf_2_2_0_u_mac_engine.g_lane[0].u_lane.clk_regs/X (sg13g2_buf_16)   2.39
    clkbalance_782_013980/X (sg13g2_buf_2) ... clkbalance_782_213982/X      2.75
    clkbuf_3_5__f_u_mac_engine.g_lane[0].u_lane.clk_regs/X (sg13g2_buf_16)  2.90
    clkbalance_786_013988/X (sg13g2_buf_2) ... clkbalance_786_113989/X      3.17
    clkbuf_leaf_35_u_mac_engine.g_lane[0].u_lane.clk_regs/X (sg13g2_buf_16) 3.30
    u_mac_engine.y[149]$_DFF_P_/CLK                                         3.30

The net of ``clkbuf_3_5__f`` holds registers and also drives a leaf buffer.
Both nets were early leaves and both got a chain, so the registers of the
lower leaf were delayed twice. Commit b909353 shortens each chain by the
chains of the leaf nets above it.

=================================  ========  ==============  ==============
Figure, tree step, slow            Run 17    Trial 1140019   Trial 0bd16b4
=================================  ========  ==============  ==============
Latest register before balance     3.261 ns  3.526 ns        3.190 ns
Balance buffers                    551       3,004           1,323
``clk`` insertion                  3.282 ns  3.591 ns        3.302 ns
``clk`` skew                       0.548 ns  0.701 ns        0.596 ns
Worst SRAM clock lead              not read  -0.309 ns       +0.094 ns
Clock nets over 8 loads            12        0               0
Removal of the shift reset bypass  -1.14 ns  not read        not read
=================================  ========  ==============  ==============

The removal figure of the trials was read in mode ``shift`` on the tree of
run 17 with the chains of ``flow/reset_delay.tcl``: +0.89 ns at the slow
corner and +0.22 ns at the fast corner, 12 or 13 delay cells on three loads.
