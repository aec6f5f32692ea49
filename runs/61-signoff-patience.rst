.. ============================================================================
.. 61-signoff-patience.rst : whole sign-off of run 60 with gatesim's time
.. ============================================================================

Run 61: whole sign-off of run 60's layout with patience 18
==========================================================

Run 61 is ``make signoff-run`` (``signoff run signoff/aoede_mod.toml -j 12
--record``) on run 60's final database, in the clone that made run 60,
after it had taken commit 75b1485. That commit changes no source of the
layout. It sets ``patience = 18`` in ``signoff/aoede_mod.toml``, removes
the pending row of the gatesim time-outs and changes the placed-design
check of the landing checks.

Cause
-----

In runs 58 to 60 the three bench runs of the DRM+ frame structure cases
gave no verdict on the final netlist. Gatesim printed ``no verdict after
20 minutes`` with ``patience = 2`` as it had without it, and the pending
row read that as a limit that patience does not raise. The figure in that
message is the limit before patience. Run 60's logs give the size of the
gap: the same runs took 920 to 1,106 s on the synthesised netlist, and the
other nine runs were 9 to 14 times slower on the final netlist than on the
synthesised one. So each long run needed about 2.5 to 4.5 hours, far more
than the 40 minutes that ``patience = 2`` gave. ``patience = 18`` gives 6
hours. The row's reason, which started with 'tool:', was wrong and is
removed.

Result
------

The sign-off started at 05:52 UTC and ended at 10:34 UTC
(``runs/excerpts/61/signoff_record.txt``)::

    PASS  gatesim      24 of 24 items passed, 15652 s
    PASS  rtl          6 of 6 items passed, 16204 s
    PASS  mutants      2 of 2 items passed, 16678 s
    PASS  faults       12 of 12 items passed, 214 s
    SIGNOFF PASS aoede_mod: 31 passed; not applicable: frozen, levels, record

The twelve long runs on the final netlist (three runs, each from seeds 1
to 3 and from all ones) ended ``BENCH PASS``. Each ran on one thread.

===================================  ===============  ==========
Run on the final netlist             CPU time (s)     Simulated
===================================  ===============  ==========
position_wrong, position_skip        10,898 - 11,005  215 ms
position_late, fac_start             12,148 - 12,261  238 ms
fac_16qam to position_next           12,361 - 12,523  241 ms
===================================  ===============  ==========

The twelve runs held all twelve of the sign-off's cores for about 3.5
hours, so mutants, rtl and ir waited for a core and ended last. The
figures written to ``runs/signoff.csv`` equal run 60's (setup +0.184 ns
slow, hold +0.063 ns fast, 33.95 mW).

===================================  ===================  ===================
Check                                Run 60               Run 61
===================================  ===================  ===================
gatesim                              21 of 24, open       24 of 24, pass
Other checks                         30 pass              30 pass
Verdict                              SIGNOFF OPEN         SIGNOFF PASS
===================================  ===================  ===================

Not run or not met
------------------

The own checks were not run again, because the database is run 60's; they
ended open on ``trunk_layers`` alone in run 60. The mutants check passed
its bars with seven survivors, which have no better test yet (listed in the
README). The one-command ``make signoff`` has not run end to end.

Landing checks
--------------

``.ci/run`` ran on commit 75b1485 in a fresh clone with an empty HOME, at
low priority beside this sign-off, and ended ``CI PASS`` (9 steps) in
1 h 52 min. The placed-design check printed::

    NOTE  u_sync_fifo_rd_reset.first_stage$_DFF_PN0_/D is timed by a path delay from an asynchronous reset
    PLACED PASS

The landing check of the commits before it had failed on this pin, which
``check_setup`` lists as unconstrained because its one path starts at
``uc_rst_n`` without an input delay. STA times it under the resets'
``set_max_delay`` with 9.24 ns of slack on run 59's placement.
