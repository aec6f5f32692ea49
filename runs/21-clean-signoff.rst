.. ============================================================================
.. 21-clean-signoff.rst : make signoff from a clean clone at one commit
.. ============================================================================

Run 21: clean make signoff
==========================

Run 21 ran ``make signoff`` once, in a fresh clone of commit 9750af5 with an
empty build folder, on eight threads: synthesis to GDS, the whole sign-off in
modes ``func`` and ``shift`` with ``--record``, the own checks and the
hand-off views. Nothing was restarted and no setting was passed on the
command line. Its flow is that of run 19 (commit b909353): the later commits
change only the routed-repair script, which the flow does not call, and the
documents. The run repeated run 19 figure for figure up to the finishing
step, where run 19 had stopped.

The run took 3 h 39 min: synthesis to placement 12 minutes, the tree step
8, global route with its repairs 44, detailed route with two antenna rounds
1 h 39, finishing and GDS 6, sign-off 39, own checks 3 and the hand-off
views 2. ``make signoff`` returned 1, since the own checks ``clocks`` and
``rules`` failed.

Tree, global and detailed route
-------------------------------

=====================================  ======================================
Step                                   Run 21
=====================================  ======================================
Clock fanout copies                    12 buffers on nets over 8 loads
Leaf balance                           1203 buffers in front of 744 leaves
SRAM clock gates moved up the tree     10
Delay of the ``uc_rst_n`` bypass       12 cells on 3 loads into ``clk`` flops
Tree step, ``clk`` slow                insertion 3.195 ns, skew 0.489 ns
Global route: setup slow, hold fast    +0.32 ns, +0.13 ns (flow estimates)
Global route: ``clk`` slow             insertion 3.022 ns, skew 0.509 ns
Global route overflow                  0
Global-route repairs                   356 buffers for slew and capacitance,
                                       86 hold buffers, 15 resized
Antenna diodes                         85 at global route, 97 and 4 after
                                       detailed routing
Router violations                      0 after detailed routing, 0 antenna
                                       violations
=====================================  ======================================

Sign-off
--------

``signoff run signoff/aoede_mod.toml -j 8 --record`` gave::

    SIGNOFF OPEN aoede_mod (not signed off): 25 passed; open: slack, clocks,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The check ``lock`` had nothing to compare in the clean clone. Every failing
item was on the pending list. By group:

- slack, 5 of 42 items fail: setup in ``func`` at the slow corner,
  -0.519 ns on 2 endpoints (0.594 ns in all); hold at the typical corner,
  -0.018 ns on 1 endpoint, and at the fast corner, -0.051 ns on 2 endpoints,
  each in both modes.
- electrical, 7 of 19 fail: slew on 5 pins at the slow corner in both modes
  (worst 2.571 ns against 2.507 ns), capacitance on 3 pins at the slow
  corner and 1 at the typical corner in both modes (a 335 fF net against
  300 fF, ``u_symbol_drm0`` output ``A_DOUT[47]`` at 74 fF against 64 fF),
  and ``port_buffers``: 7 ``scan_out`` ports are driven by their chain's
  last flop with no buffer between.
- clocks, 2 of 16 fail: clock-pin slew at the typical corner, 156 ps against
  150 ps on 5 of 7,219 pins, in both modes.

Worst slack by mode and corner (ns):

============  ==========  ==========  ==========  ==========  ==========  ==========
Mode          Setup slow  Setup typ   Setup fast  Hold slow   Hold typ    Hold fast
============  ==========  ==========  ==========  ==========  ==========  ==========
``func``      -0.519      +2.630      +3.656      +0.032      -0.018      -0.051
``shift``     +15.807     +16.875     +17.492     +0.032      -0.018      -0.051
============  ==========  ==========  ==========  ==========  ==========  ==========

Removal and recovery pass in both modes: the removal of the ``uc_rst_n``
bypass in ``shift``, -1.154 ns in run 17, is +0.863 ns at the slow corner
with the delay cells of the tree step.

Report excerpts
~~~~~~~~~~~~~~~

Worst setup path, ``func``, slow corner, on the sign-off parasitics; the last
two stages drive long nets (77 fF on an ``o21ai_1``, 191 fF on a
``nand3_1``, 2.57 ns of slew)::

    u_mac_engine.op[4]$_DFFE_PN0P_/CLK    2.983  clock network delay
    ... 21 stages ...
    _238059_/Y (sg13g2_o21ai_1)           0.077 pF  slew 1.172  9.304
    _238093_/Y (sg13g2_nand3_1)           0.191 pF  slew 2.569 11.758
    u_mac_engine.g_lane[3].u_lane.operand[2]$_SDFFCE_PN0P_/D     11.817
    data required time 11.298, slack -0.519

Worst hold path, both modes, fast corner: ``scan_in[6]`` reaches the first
flop of its chain, ``u_ifft.u_butterfly.scaled_re[1]`` pin ``SCD``, over a
113 fF port net with no buffer; arrival 1.223 ns, required 1.274 ns. The
second miss is ``u_symbol_drm0.u_macro/A_DIN[0]`` (-0.007 ns).

Other figures of the run: power 32.78 mW in ``func`` at the typical corner
(13.94 mW in the clock tree), static IR drop 0.125% on VDD and 0.135% on VSS
(1.62 mV) at the chip grid's feed points, 0 DRC markers from the kit's deck
(the extra rules left out), LVS matches with 0 opens and 0 shorts, 0 router
violations and 0 antenna violations in the sign-off's own reading, wire
length 4.11 m, 87,334 placed cells, utilization 61.0% with the macros.

Own checks
----------

=========================  ===================================================
Check                      Result
=========================  ===================================================
Four-state                 Pass on the RTL and the synthesized netlist, no
                           unknown in 4,023 ``clk`` and 1,277 ``uc_clk``
                           cycles; the planted missing reset caught in both
Scan shift                 Pass, 8 chains of 903, 903, 903, 902, 902, 902,
                           902 and 901 flops on ``6_final.odb``; the planted
                           cut and extra flop caught in chains 3 and 5
Clocks                     Fail: ``clk`` at the slow corner 3.097 ns of
                           insertion (limit 3.0) and 0.550 ns of skew; the
                           fast corner 1.448 and 0.250 ns; ``uc_clk`` 1.047
                           and 0.057 ns; the SRAM ``u_window`` clocked
                           0.023 ns after its read registers at the fast
                           corner, the other nine SRAMs ahead at both; the
                           planted load caught
Utilization before padding 56.01%, pass; the planted faults caught
Rules                      Fail: trunk layers 447 segments off Metal4 and
                           Metal5, padding 6 diodes; trunk rule, routing,
                           width and reserved tracks 0; planted faults caught
=========================  ===================================================

The clock check reads the flow's own extraction (``6_final.spef``, the
platform's rules at nominal values) at each corner's Liberty, so its slow
insertion is not the sign-off's. The sign-off's clock figures for ``clk``
are a mean register arrival of 2.699 ns at the slow corner and 0.472 ns of
skew.

Hand-off
--------

``make handoff`` wrote the GDS, the LEF, the Liberty views at the slow,
typical and fast corners (one corner a session), the netlist, the SPEF and
both SDC files to ``build/handoff``.

Picture
-------

``runs/pictures/route.png`` is the routed layout of run 21 (``6_final``).
