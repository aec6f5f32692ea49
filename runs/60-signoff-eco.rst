.. ============================================================================
.. 60-signoff-eco.rst : slew repair of run 59 on its sign-off parasitics
.. ============================================================================

Run 60: slew repair of run 59 on sign-off's parasitics
======================================================

Run 59's sign-off found five pins over the 0.97 ns slew limit at the slow
corner, all on ``net14974`` behind the ``sg13g2_buf_2`` ``fanout15011``
(worst 0.9867 ns at ``_230917__part4/SCE``). The routed repair of the
layout had judged that net on the flow's extraction scaled by 1.12, under
the limit. Run 60 is ``make signoff-eco`` on run 59's final database with
the parasitics of run 59's sign-off, in a fresh clone of commit 75fe467.

The first attempt stopped in the data fanout repair: the routed repair of
the layout had already made ``datafanout_0`` onward, and creating an
instance of the same name returned NULL (``invalid command name "NULL"``).
Commit 75fe467 makes a later repair skip the names of an earlier one; the
first repair of a block gets the names it had before. The second attempt
printed::

    [INFO FLW-0971] sign-off     setup slow +0.184 ns, hold fast +0.063 ns
    [INFO FLW-0980] Data fanout: 1 buffers copied on nets over 8 loads.
    [INFO FLW-0978] Slew and capacitance violations on the extracted wires: 5.
    [INFO FLW-0984] Slew round 0: 5 pins over, 1 drivers sized up.
    [INFO FLW-0971] repaired     setup slow +0.184 ns, hold fast +0.063 ns
    [INFO FLW-0974] Wires removed on 4 touched nets and 0 open nets.
    [INFO FLW-0977] Route after the repair: 0 router violations, 0 antenna nets, 0 open nets.
    JOINED PASS

``make handoff RUN=60`` wrote the views, and the six hand-off SDC files
passed ``make handoff-sdc-check`` with both planted files caught. The
compliance report names commit 2ce954c, the last commit of the layout's
sources (``design.json``), and was written again after that commit.

Sign-off
--------

``make signoff-run`` (``signoff run signoff/aoede_mod.toml -j 12
--record``) started at 02:45 UTC, with ``make own-checks`` beside it. Its
first attempt, on a bench split into one run a DRM+ frame structure case
(commit c093ec9), stopped at the design check, which allows at most 12
bench runs (18 given); 2ce954c groups them as before.

The sign-off ended at 04:52 UTC (``runs/excerpts/60/signoff_record.txt``)::

    OPEN  gatesim      21 of 24 items passed, 6467 s
    PASS  faults       12 of 12 items passed, 198 s
    SIGNOFF OPEN aoede_mod (not signed off): 30 passed; open: gatesim; not applicable: frozen, levels, record

Every check but gatesim passed, electrical (19 of 19, the slew limit now
holds), DRC, LVS, IR drop, equiv, rtl, mutants and the 12 planted faults
among them. Gatesim is open only on the three DRM+ frame structure runs,
which gave no verdict within 20 minutes on the final netlist and stand
under the 'tool:' row of ``signoff/pending``. The run wrote its figures to
``runs/signoff.csv``.

The own checks ended ``own checks open: rules compliance (listed in
signoff/pending)`` (``runs/excerpts/60/own_checks.txt``): four-state, reset
paths, scan shift, clocks, utilization (56.09%) and abstract pass, and the
rule check (35 trunk segments) and the compliance report (42 exceptions)
end open on ``trunk_layers``. The clock figures equal run 59's.

The three DRM+ frame structure runs are expected to miss gatesim's
20-minute limit on the final netlist, as in runs 58 and 59, and stand in
``signoff/pending`` under a 'tool:' row. The stand-in runs the same three
runs from seed 1 with the sign-off's final-netlist build of this run and
its command line, with no time limit, started at 02:57 UTC beside the
sign-off. None had ended at 04:52 UTC, after 115 minutes niced beside the sign-off, so
the stand-in has no result: the three runs are not verified on the final
netlist.
