.. ============================================================================
.. 44-routed-repair-views.rst : routed repair and views on run 40's route
.. ============================================================================

Run 44: the routed repair of 50af4c4 on run 40's route, with views
==================================================================

Run 44 ran ``make finish``, ``make route-eco`` and ``make handoff RUN=44``
at 50af4c4 on eight threads, in a copy of run 40's build. Run 40's route
was made at 615d041, and no source of the steps up to the finish has
changed since, so the finish and the routed repair are those that a clean
``make signoff`` of 50af4c4 gives. Its purpose was to write the views of
the flow with the fanout and slew repair (``flow/extracted_repair.tcl``)
ahead of a clean release run, which compares its own views with the
committed ones.

Routed repair
-------------

The repair copied 19 buffers and sized up six drivers, and the route was
clean after one antenna round:

::

    [INFO FLW-0971] sign-off     setup slow +0.280 ns, hold fast +0.051 ns
    [INFO FLW-0980] Data fanout: 19 buffers copied on nets over 8 loads.
    [INFO FLW-0984] Slew round 0: 37 pins over, 6 drivers sized up.
    [INFO FLW-0974] Wires removed on 65 touched nets and 0 open nets.
    route round 1: routed 0 nets of 0 violations, 0 open trunks, 8 of 8 antenna nets repaired, new report 0
    route round 2: clean
    JOINED PASS

The abstract equals run 40's. The compliance report keeps 32 trunk
exceptions and no trunk spacing, and its Metal5 shape and via counts
change with the rerouted nets. Both were committed (1c2a23f).

Sign-off
--------

``signoff run signoff/aoede_mod.toml -j 4`` on the build at 1c2a23f failed
on one check:

::

    FAIL  electrical   15 of 19 items passed, 400 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst datafanout_18/A 1.643 ns (at most 0.97), datafanout_17/A 1.642 ns (at most 0.97)
            fail slew/func/typ_1p20V_25C: 1 pins over; worst datafanout_18/A 0.9708 ns (at most 0.97)
    SIGNOFF FAIL aoede_mod (not signed off): 30 passed; failed: electrical; not applicable: lock, frozen, levels

The copies shared the input net of the buffer they were copied from, and
each was placed at the middle of its loads. Two copies of ``fanout8139``
stood 1.1 mm from the ``sg13g2_inv_1`` (``_204458_``) that drives that
net. The repair keeps the extracted values of every net that it did not
change itself, so the timer saw the old, short wire and no violation. Setup
at the slow corner fell to +0.003 ns, on a path from
``u_mac_engine.clock_enable`` through a chain of ``sg13g2_buf_1`` fanout
buffers to ``u_frame_timer.drm_pending[1]``. Every other check passed,
rebuilt, gatesim, rtl, drc, lvs and the 12 planted faults among them.

The slacks read by the sign-off are given below.

========  ===========================  ===========================
Mode      Setup slow / typ / fast      Hold slow / typ / fast
========  ===========================  ===========================
func      +0.003 / +2.498 / +3.563 ns  +0.216 / +0.119 / +0.053 ns
shift     +16.799 / +17.501 / +17.905  +0.216 / +0.119 / +0.053 ns
========  ===========================  ===========================

The fix, the copies hung on the buffer's own output (66d7a53), is run 46.
The own checks were not run on run 44's build.
