.. ============================================================================
.. 48-release11-signoff.rst : make signoff from a clean clone of 86e016d
.. ============================================================================

Run 48: make signoff for release 1.1
====================================

Run 48 was ``make signoff RUN=48`` in a fresh clone of commit 86e016d on
eight threads, with nothing restarted, followed by ``signoff run
signoff/aoede_mod.toml --release`` on its build with its own ``--out``
(six threads, beside the own checks, 79 min). 86e016d holds the views of run 46,
and no layout source has changed since 66d7a53, the commit that run 46
built.

Results
-------

Synthesis to GDS took 2 h 47 min, the views 5 min, the sign-off 62 min
and the own checks 23 min (beside the release run). The routed repair printed the lines of run 46
again::

    [INFO FLW-0980] Data fanout: 20 buffers copied on nets over 8 loads.
    [INFO FLW-0984] Slew round 0: 37 pins over, 6 drivers sized up.
    [INFO FLW-0971] repaired     setup slow +0.280 ns, hold fast +0.051 ns
    [INFO FLW-0974] Wires removed on 49 touched nets and 0 open nets.
    JOINED PASS

The final database ``6_final.odb`` is byte for byte equal to run 46's. The
abstract, the compliance report, the Liberty views, the netlist and the
constraints have run 46's SHA-256 sums, and the SPEF differs only in its
``*DATE`` line. The GDS differs in its time stamp (sums in
``doc/release_notes.rst``).

.. code-block:: text

   SIGNOFF PASS aoede_mod: 30 passed; not applicable: lock, frozen, levels, record
   SIGNOFF PASS aoede_mod: 31 passed; not applicable: lock, frozen, levels
   own checks open: rules compliance (listed in signoff/pending)

The first line is the whole run in ``make signoff`` with ``--record``,
which wrote the figures of run 48 into ``runs/signoff.csv`` (setup +0.280
ns, hold +0.051 ns, die 5,657,512 µm², power 34.62 mW, in place of release
1.0's). The second is the release run on the same build, which also
compared the figures with that file.

===================================  ==================  ==================
Item                                 Run 34 (1.0)        Run 48 (1.1)
===================================  ==================  ==================
Whole sign-off                       SIGNOFF PASS, 30    SIGNOFF PASS, 30
``--release``                        SIGNOFF PASS, 31    SIGNOFF PASS, 31
Own checks                           4 pass, 3 open      5 pass, 2 open
Setup, ``func``, slow / typ / fast   +0.094 / +2.561     +0.280 / +2.501
                                     / +3.635 ns         / +3.565 ns
Hold, slow / typ / fast              +0.222 / +0.114     +0.194 / +0.105
                                     / +0.054 ns         / +0.051 ns
``clk`` insertion / skew, slow       2.116 / 0.540 ns    2.105 / 0.414 ns
Least SRAM clock lead                +0.044 ns           +0.060 ns
Worst data transition, slow          not limited         0.931 ns (0.97)
Die                                  5,696,732 µm²       5,657,512 µm²
Utilization before padding           55.39% (open)       55.91%
Trunk exceptions, report / rule      1,028 / 916 (open)  32 / 27 (open)
Power, ``func`` workload             34.29 mW            34.62 mW
===================================  ==================  ==================

The block is still not signed off: the rule check and the compliance
report end open on the ``trunk_layers`` row. The first ``.ci/run`` at
86e016d passed in 25 min before this run.
