.. ============================================================================
.. 63-one-command-signoff.rst : make signoff of the RTL with the mend F7
.. ============================================================================

Run 63: one-command sign-off of the RTL with the mend F7
========================================================

Run 63 was ``make signoff RUN=63`` in a fresh clone of commit 39ecd31 on
twelve threads, with nothing restarted and no setting on the command line.
The command runs ``make layout``, ``make signoff-eco``, ``make handoff``,
the whole sign-off in both modes with ``--record`` (``make signoff-run``)
and ``make own-checks``. Commit
39ecd31 holds the same layout sources as commit 443687b, which run 62 laid
out, so the run also shows whether run 62's layout repeats.

Layout
------

The stages ran from 20:52 to 23:05 UTC:

=====================================  ==================  ===============
Stage                                  Time (UTC)          Duration
=====================================  ==================  ===============
Synthesis to the routed repair         20:52 to 22:31      1 h 39 min
``make signoff-eco`` and its GDS       22:31 to 22:52      21 min
Views (``make handoff RUN=63``)        22:52 to 23:05      13 min
=====================================  ==================  ===============

The detailed router ended with 0 violations. The flow's routed repair and
the repair on the sign-off's parasitics printed the figures of run 62::

    [INFO FLW-0971] repaired     setup slow +0.306 ns, hold fast +0.065 ns
    [INFO FLW-0977] Route after the repair: 0 router violations, 0 antenna nets, 0 open nets.
    [INFO FLW-0971] sign-off     setup slow +0.297 ns, hold fast +0.066 ns
    [INFO FLW-0971] repaired     setup slow +0.297 ns, hold fast +0.066 ns

The abstract LEF and the compliance report equal the committed copies byte
for byte, and the final layout picture equals run 62's
(``runs/pictures/route_run62.png``) byte for byte. The compliance report
still names run 62, because the layout sources have not changed since.

Whole sign-off
--------------

``signoff run signoff/aoede_mod.toml -j 12 --record`` ran from 23:05 to
04:10 UTC (``runs/excerpts/63/signoff_record.txt``)::

    PASS  rtl          6 of 6 items passed, 17538 s
    PASS  gatesim      24 of 24 items passed, 17811 s
    PASS  mutants      2 of 2 items passed, 17953 s
    PASS  faults       12 of 12 items passed, 242 s
    SIGNOFF PASS aoede_mod: 30 passed; not applicable: lock, frozen, levels, record

Every check that applies passed in both modes at the three corners, with
the setup and hold figures of run 62's partial sign-off: ``func`` setup
+0.297 / +2.572 / +3.646 ns, hold +0.252 / +0.136 / +0.066 ns, power
34.58 mW, worst slew 0.911 ns. The twelve long gatesim runs on the final
netlist ended ``BENCH PASS``, each on one thread:

===================================  ===============  ==========
Run on the final netlist             CPU time (s)     Simulated
===================================  ===============  ==========
position_wrong, position_skip        11,872 - 12,478  215 ms
position_late, fac_start             13,199 - 13,375  238 ms
fac_16qam to position_next           13,330 - 13,529  241 ms
===================================  ===============  ==========

They started only after the shorter runs, about 45 to 75 minutes into the
sign-off, and took about 8% more CPU time than in run 61, so the sign-off
took 5 h 5 min against 4 h 42 min. The figures written to
``runs/signoff.csv`` are run 62's layout's: setup +0.297 ns slow, hold
+0.066 ns fast, 34.58 mW, 1,210,360 um2 of cells.

===================================  ===================  ===================
Check                                Run 61 (run 60's     Run 63
                                     layout, before F7)
===================================  ===================  ===================
Verdict                              SIGNOFF PASS, 31     SIGNOFF PASS, 30
                                                          (lock N/A)
Setup, func, slow                    +0.184 ns            +0.297 ns
Hold, fast                           +0.063 ns            +0.066 ns
Power                                33.95 mW             34.58 mW
Timed endpoints                      38,980               38,988
===================================  ===================  ===================

Own checks
----------

``make own-checks`` ran by hand in the same clone, on the same database,
from 00:10 to 00:30 UTC while the sign-off ran, at the lowest priority
(``runs/excerpts/63/own_checks.txt``). Every figure equals run 62's. The
four-state run, the reset paths, the scan shift (8 chains of 929 to 931
flops), the clocks at three corners (``clk`` 2.100 ns insertion and
0.528 ns skew at slow), utilization (56.03%) and the abstract passed, each
with its planted faults caught. The rule check and the compliance report
end open on the ``trunk_layers`` row::

    OPEN  trunk_layer          30 exceptions
    RULES OPEN: trunk_layer, listed in signoff/pending with its count
    OPEN  trunk      36 exceptions
    COMPLIANCE OPEN: trunk, listed in signoff/pending with its count

Lock
----

The lock check compared nothing in the clone, whose sign-off printed
``N/A   lock``, because the locked limits are kept beside the working
checkout and not in a clone. Run alone at the same commit in the working
checkout (``signoff run signoff/aoede_mod.toml --only lock``), it passed::

    PASS  lock         2 of 2 items passed, 0 s

Not run or not met
------------------

The own-check step of ``make signoff`` itself was still running when the
session ended, so the one command has not yet finished from end to end;
its own checks are the hand run above, on the same database. The design
is not signed off while ``trunk_layers`` stays open. The mutants check
passed its bars with the seven survivors of runs 61 and 62, which have no
better test yet. No netlist at six to eight MAC lanes is simulated, so the
mend F7 is shown by ``make bench-lanes`` on the RTL alone.

