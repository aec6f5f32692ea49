.. ============================================================================
.. 40-refreeze-signoff.rst : the re-freeze outline with held trunks to sign-off
.. ============================================================================

Run 40: the outline of the re-freeze and held trunks, to sign-off
=================================================================

Run 40 was ``make signoff RUN=40`` in a fresh clone of 2429324 on eight
threads. It is the first run of the flow of release 1.1 from synthesis to
sign-off: the outline derived from the netlist, the 0.97 ns transition
limit, the clock trunks routed first and held through the detailed route,
and every held route in a session of its own. It found two faults of that
flow. Each was fixed, and the run was carried on from the stage that the fix
changed, in the same clone, so run 40 is not one clean ``make signoff``.

Faults and restarts
-------------------

Synthesis to the trunk stage ran at 2429324 from 00:55 to 02:00 and gave
the figures of run 36 (setup +0.459 ns at the slow corner and hold
+0.098 ns at the fast one on the global route, one trunk left to the
detailed route). The held route ended with four Metal2 violations between
the held trunk ``clkgate_net_31415403`` and the signal net ``_111802_``, as
in run 39. The first round took both nets' wires off and then repaired 63
antenna nets before it held the trunks. The repair gave the trunk, which
had no wire at that moment, a wire made from its global route. The hold
then held that wire, and the joined check failed:

::

    open      clkgate_net_31415403                     2 pins in 2 groups
    floating  clkgate_net_31415403                     1 pieces without a pin
    JOINED FAIL: 1 open nets, 0 DRC markers, 0 trunk spacing exceptions

From 615d041 a round either routes the nets of the last report's
violations and every open trunk, or, when there are none, holds the trunks
and then repairs antennas (the repair skips special nets). The route stage
was run again from the trunk stage's database at 615d041, which changed
only the route stage:

::

    route round 1: routed 2 nets of 4 violations, 1 open trunks, 0 of 63 antenna nets repaired, new report 0
    route round 2: routed 0 nets of 0 violations, 0 open trunks, 63 of 63 antenna nets repaired, new report 0
    route round 3: routed 0 nets of 0 violations, 0 open trunks, 2 of 2 antenna nets repaired, new report 0
    route round 4: clean
    JOINED PASS

The routed repair (``make route-eco``) then stopped with RSZ-3006. The
extracted wires had 37 slew and capacitance violations, the first that this
repair met since the transition limit came in, and the design repair could
not buffer an enable net whose load was the GATE pin of a clock gate held
``dont_touch`` because its clock pin is on a trunk. From d85756d only the
trunk buffers are held, and the check after the repair still stops the
stage if a trunk net's pins change. The routed repair was run again at
d85756d, on the same finished database:

::

    [INFO FLW-0971] sign-off     setup slow +0.280 ns, hold fast +0.051 ns
    [INFO FLW-0978] Slew and capacitance violations on the extracted wires: 37.
    [INFO FLW-0971] repaired     setup slow +0.211 ns, hold fast +0.051 ns
    [INFO FLW-0974] Wires removed on 27 touched nets and 0 open nets.
    route round 1: clean
    [INFO FLW-0977] Route after the repair: 0 router violations, 0 antenna nets, 0 open nets.
    JOINED PASS

``make handoff RUN=40`` wrote the views. The abstract and the compliance
report were committed (a70405b, documents and the pending list only), and
``make signoff-run`` and ``make own-checks`` ran on the build at a70405b.

Times
-----

The times of each step are given below, from the logs of the clone.

================================  ==========  ==========
Step                              Commit      Time
================================  ==========  ==========
Synthesis and floorplan           2429324     3 min
Placement                         2429324     16 min
Clock tree                        2429324     10 min
Global route                      2429324     11 min
Trunk stage                       2429324     24 min
Held route (first start)          2429324     30 min
Rounds and joined check (failed)  2429324     31 min
Held route                        615d041     32 min
Rounds 1 to 4                     615d041     25 min
Joined check, fill, finishing     615d041     12 min
Routed repair, round, fill        d85756d     18 min
Joined check, report, GDS         d85756d     13 min
Views                             d85756d     6 min
Sign-off                          a70405b     51 min
Own checks, beside the sign-off   a70405b     18 min
================================  ==========  ==========

Results
-------

The sign-off failed on one check, electrical, in both modes:

::

    FAIL  electrical   11 of 19 items passed, 192 s
            fail slew/func/slow_1p08V_125C: 37 pins over; worst _227806__part4/SCE 1.173 ns (at most 0.97), u_mac_engine.take_dab_n0[5]$_DFFE_PP_/SCE 1.166 ns (at most 0.97)
            fail fanout/func/slow_1p08V_125C: 8 pins over; worst wire8430/X 13 (at most 8), wire8433/X 13 (at most 8)
    SIGNOFF FAIL aoede_mod (not signed off): 29 passed; failed: electrical; not applicable: lock, frozen, levels, record
    own checks open: rules compliance (listed in signoff/pending)

The 37 pins are the scan-enable inputs (``SCE``) of flops and clock gates
and the buffers between them, on nets driven by ``sg13g2_buf_1`` and
``sg13g2_buf_2`` repair buffers, and the worst reaches 1.173 ns at the slow
corner. The routed repair counted the same 37 on the flow's extraction, but
its design repair estimates wires from the placement and found none of
them. The eight fanout misses are ``sg13g2_buf_4`` wire buffers of the
placement repair, each with 13 loads against the kit's limit of 8. Both
kinds are new with the transition limit, since release 1.0's run had
none. Every other check passed, rebuilt (the committed views equal the
run's) and the 12 planted faults among them.

The figures are compared with release 1.0 (run 34) in the table below.

===================================  ==================  ==================
Item                                 Run 34              Run 40
===================================  ==================  ==================
Die                                  2923.20 x 1948.80   2913.12 x 1942.08
                                     µm, 5,696,732 µm²   µm, 5,657,512 µm²
Utilization before padding           55.39% (open)       55.91% (pass)
Setup, ``func``, slow / typ / fast   +0.094 / +2.561     +0.134 / +2.501
                                     / +3.635 ns         / +3.565 ns
Setup, ``shift``, slow               +16.724 ns          +16.798 ns
Hold, both modes, slow / typ / fast  +0.222 / +0.114     +0.194 / +0.105
                                     / +0.054 ns         / +0.051 ns
Worst data transition, slow          2.14 ns (1,172      1.173 ns (37 pins
                                     pins over 0.97 ns,  over 0.97 ns)
                                     no limit then)
``clk`` insertion / skew, slow       2.116 / 0.540 ns    2.106 / 0.414 ns
``clk`` insertion / skew, typ        1.383 / 0.362 ns    1.384 / 0.278 ns
``clk`` insertion / skew, fast       0.969 / 0.259 ns    0.975 / 0.205 ns
Clock-pin slew, slow (own check)     106 ps              103 ps
Trunk exceptions (report)            1,028               32 (3.84 to 10.56
                                                         µm)
Trunk segments (rule check)          916                 27
Trunk spacing exceptions             not counted         0
Placed cells                         77,285              78,617
Power, ``func`` workload             34.29 mW            34.62 mW
Static IR drop                       0.102%              0.098%
Router violations, DRC, LVS          0, 0, clean         0, 0, clean
===================================  ==================  ==================

Not run
-------

``signoff run --release`` was not run, since the whole run failed. The
figures that ``--record`` wrote into the clone's ``runs/signoff.csv`` are
not committed, and that file keeps release 1.0's figures. ``.ci/run`` did
not run on this build.
