.. ============================================================================
.. 59-mends-layout.rst : new layout of the RTL with ECO 1 and the mends
.. ============================================================================

Run 59: layout of the RTL with ECO 1 and the mends F1 to F5
===========================================================

Run 59 was ``make layout RUN=59`` in a fresh clone of commit abe70bf on
twelve threads, then ``make handoff RUN=59``, ``make signoff-run`` and
``make own-checks`` in the same clone after it had taken the commits up to
1e7609d, which change only scripts, documents and the committed views. It is
the first layout of the RTL that holds the DRM+ frame structure of ECO 1
and the mends of design review section 9 (F1 to F5), laid out in the
outline of the re-freeze. Every register is a scan flop.

Layout
------

Synthesis to the routed repair and GDS took 2 h 07 min (21:35 to 23:42
UTC), the views 11 min. The detailed router ended with 0 violations, and
the routed repair printed::

    [INFO FLW-0984] Slew round 0: 20 pins over, 2 drivers sized up.
    [WARNING FLW-0983] Slew violation behind _153567_ (sg13g2_o21ai_1) is not sized up.
    [INFO FLW-0984] Slew round 1: 2 pins over, 0 drivers sized up.
    [INFO FLW-0971] repaired     setup slow +0.200 ns, hold fast +0.063 ns
    JOINED PASS

===============================  ================  ================
Stage                            Setup (worst)     Hold (worst)
===============================  ================  ================
Placement repair                 +0.05 ns          not read
Clock tree                       +0.10 ns          +0.10 ns
Global route (0 overflow)        +0.50 ns          +0.09 ns
Sign-off, slow / typ / fast      +0.184 / +2.487   +0.258 / +0.136
                                 / +3.575 ns       / +0.063 ns
===============================  ================  ================

Sign-off with ``--record``
--------------------------

``signoff run signoff/aoede_mod.toml -j 12 --record`` (23:54 to 02:02 UTC)
ended SIGNOFF FAIL (``runs/excerpts/59/signoff_record.txt``):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 5 pins over; worst _230917__part4/SCE 0.9867 ns (at most 0.97)
   FAIL  gatesim      21 of 24 items passed, 6882 s
         (the three DRM+ frame structure runs: no verdict after 20 minutes on the final netlist)
   ERROR faults       11 of 12 items passed
         error trunk_on_metal3: the command fails without the fault: COMPLIANCE FAIL: trunk
   SIGNOFF FAIL aoede_mod (not signed off): 28 passed; failed: gatesim, electrical, faults

The five pins over the slew limit hang on one net, ``net14974``, behind the
``sg13g2_buf_2`` ``fanout15011``. The flow's extraction scaled by 1.12 put
that net under 0.97 ns, sign-off's own extraction 0.017 ns over it. Run 60
repairs it on sign-off's parasitics. The gatesim runs are the ones that
timed out in run 58 too: ``patience = 2`` left the limit at 20 minutes.
The faults error follows from the compliance report, which failed because
``signoff/pending`` of the clone still gave release 1.1's trunk figures.
The other 28 checks passed, among them bench (16 of 16 runs), coverage
(99.9% of lines, 99.8% of branches), mutants (93.3% and 75.0%), equiv, rtl,
crossings, slack (42 items), clocks, DRC (0), LVS, IR drop (0.093%) and
power (33.95 mW).

Own checks
----------

``make own-checks`` ran beside the sign-off (``runs/excerpts/59/own_checks.txt``):

=================  =========================================================
Check              Result
=================  =========================================================
four-state         pass (RTL, netlist, planted fault caught)
reset-paths        pass (2,133 asynchronously reset flops on ``clk``, 57 on
                   ``uc_clk``, 187 macro and gate pins, 0 misses)
scan-shift         pass: 8 chains of 929 to 931 flops, 7,450 in all, every
                   register among them; planted faults caught
clocks             pass at every corner; ``clk`` insertion / skew 2.115 /
                   0.544 ns slow, 1.383 / 0.369 typ, 0.969 / 0.265 fast
                   (the FAIL line in the excerpt is the planted load)
utilization        pass, 56.09% before padding
rules              FAIL: 35 trunk segments off Metal4 and Metal5
compliance         FAIL: 42 exceptions, 3.84 to 9.12 um
abstract           pass
=================  =========================================================

Rules and compliance failed only because ``signoff/pending`` still gave
release 1.1's figures (27 and 32). With the row brought up to date (commit
75fe467) both end open on ``trunk_layers`` when run again on this database.
