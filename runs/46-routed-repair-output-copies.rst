.. ============================================================================
.. 46-routed-repair-output-copies.rst : routed repair with output-net copies
.. ============================================================================

Run 46: the routed repair of 66d7a53 on run 40's route, to sign-off
===================================================================

Run 46 ran ``make finish``, ``make route-eco`` and ``make handoff RUN=46``
at 66d7a53 on eight threads, in a copy of run 40's build, as run 44 did at
50af4c4. In 66d7a53 the fanout copies hang on the output net of the buffer
they copy, and the loads nearest the buffer stay on it (design review S9).
Run 45 showed that a clean checkout builds what such a restart builds, so
run 46's database is the one that a clean ``make signoff`` of 66d7a53 or a
later commit of documents alone gives. It is not that clean run.

Routed repair
-------------

::

    [INFO FLW-0971] sign-off     setup slow +0.280 ns, hold fast +0.051 ns
    [INFO FLW-0980] Data fanout: 20 buffers copied on nets over 8 loads.
    [INFO FLW-0984] Slew round 0: 37 pins over, 6 drivers sized up.
    [INFO FLW-0974] Wires removed on 49 touched nets and 0 open nets.
    route round 1: routed 0 nets of 0 violations, 0 open trunks, 4 of 4 antenna nets repaired, new report 0
    route round 2: clean
    JOINED PASS

The abstract equals run 40's, and the compliance report keeps 32 trunk
exceptions and no trunk spacing. Both views were committed (084e077).

Sign-off and own checks
-----------------------

``signoff run signoff/aoede_mod.toml -j 4`` on the build at 084e077, and
``make own-checks`` beside it, gave:

::

    PASS  electrical   19 of 19 items passed, 457 s
    PASS  slack        42 of 42 items passed, 462 s
    SIGNOFF PASS aoede_mod: 31 passed; not applicable: lock, frozen, levels
    === four-state: pass
    === scan-shift: pass
    === clocks: pass
    === utilization: pass
    === rules: open
    === compliance: open
    === abstract: pass

Rebuilt, gatesim, rtl, drc, lvs and the 12 planted faults passed among
the 31. The sign-off ran without ``--record`` and ``--release`` was not
run. Rules and compliance are open on the ``trunk_layers`` row alone (27
segments, 32 exceptions).

The figures are compared with runs 40 and 44 in the table below.

===================================  ============  ============  ============
Item                                 Run 40        Run 44        Run 46
===================================  ============  ============  ============
Setup, ``func``, slow                +0.134 ns     +0.003 ns     +0.280 ns
Setup, ``func``, typ / fast          +2.501 /      +2.498 /      +2.501 /
                                     +3.565 ns     +3.563 ns     +3.565 ns
Setup, ``shift``, slow / typ / fast  +16.798 /     +16.799 /     +16.799 /
                                     +17.500 /     +17.501 /     +17.501 /
                                     +17.904 ns    +17.905 ns    +17.904 ns
Hold, both modes, slow / typ / fast  +0.194 /      +0.216 /      +0.194 /
                                     +0.105 /      +0.119 /      +0.105 /
                                     +0.051 ns     +0.053 ns     +0.051 ns
Slew pins over 0.97 ns, slow         37            4             0
Worst data transition, slow          1.173 ns      1.643 ns      0.931 ns
Fanout pins over 8                   8             0             0
``clk`` insertion / skew, slow       2.106 /       not run       2.105 /
(own check)                          0.414 ns                    0.414 ns
``clk`` insertion / skew, typ        1.384 /       not run       1.383 /
                                     0.278 ns                    0.278 ns
``clk`` insertion / skew, fast       0.975 /       not run       0.975 /
                                     0.205 ns                    0.205 ns
``uc_clk`` insertion / skew, slow    0.738 /       not run       0.738 /
                                     0.223 ns                    0.223 ns
Clock-pin slew, slow (own check)     103 ps        not run       103 ps
Utilization before padding           55.91%        55.91%        55.91%
Placed cells                         78,617        78,650        78,643
Cell area                            1,205,179 µm² 1,205,484 µm² 1,205,455 µm²
Power, ``func`` workload             34.62 mW      34.62 mW      34.62 mW
Static IR drop                       0.098%        0.098%        0.098%
Router violations, DRC, LVS          0, 0, clean   0, 0, clean   0, 0, clean
===================================  ============  ============  ============

The worst data transition of run 46 is 0.931 ns at
``u_peak_reducer.u_clock_gate.u_icg_part83/SCE``.

Not run
-------

``--record`` and ``--release`` were not run on this build, and run 46 is
a restart from run 40's route, so release 1.1 is not named on it. The
release needs one clean ``make signoff`` of a commit whose views are
these, then ``signoff run --release`` on its build.
