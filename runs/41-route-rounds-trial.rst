.. ============================================================================
.. 41-route-rounds-trial.rst : route rounds on release 1.0's routed database
.. ============================================================================

Run 41: the route rounds on release 1.0's routed database
=========================================================

Run 39 showed that the router stops (DRT-0053) when the trunks are held a
second time in one session. From 2429324 every held route after the flow's
own runs in a session of its own (``flow/route_rounds.tcl``, called by
``make route`` until a round finds nothing to route). Run 41 tried those
rounds alone, at 2429324, on the routed database of release 1.0 (run 34's
``5_2_route.odb``) in a clone of the checkout, on eight threads. A router
report naming one signal net, ``_111802_``, and one trunk net that does not
exist in run 34 was planted in place of the flow's report, so that the first
round had a violation to route.

Result
------

Run 34 was routed without held trunks, so its wires were never kept out of
the trunks' spacing obstructions. The first round took the wire off the
planted signal net, held 1,722 trunks and routed. It met 672 violations in
its first pass and kept one Metal2 spacing violation between the held trunk
``clkgate_net_62714390`` and the signal net ``_021747_`` through all 64
iterations, as run 39's held route had. The second round took both nets'
wires off, left that trunk unheld, repaired one antenna net and ended with
no violation. The third round found nothing to route.

::

    route round 1: routed 1 violations 0 antennas, new report 1
    [WARNING FLW-1022] 1 router violations: wires of 2 of 2 nets taken off, 1 of them trunks left unheld.
    route round 2: routed 1 violations 1 antennas, new report 0
    route round 3: clean

``scripts/check_joined.sh`` on the result:

::

    open nets          0
    DRC markers        0 (metal and via tables)
    trunk spacing      0 exceptions
    JOINED PASS

==========================  ==========  ===========
Round                       Time        Violations
==========================  ==========  ===========
1 (one net planted)         15 min      1
2 (two nets, one antenna)   11 min      0
3                           0.5 min     nothing to route
Joined check                7 min       pass
==========================  ==========  ===========

Not run
-------

No fill, extraction, timing or sign-off ran on this database. It is a trial
of the rounds only, on a database that the release flow does not make.
