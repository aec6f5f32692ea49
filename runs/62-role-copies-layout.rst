.. ============================================================================
.. 62-role-copies-layout.rst : layout of the RTL with the mend F7
.. ============================================================================

Run 62: layout of the RTL with the mend F7
==========================================

Run 62 was ``make layout`` in a fresh clone of commit 443687b on twelve
threads, then ``make signoff-eco``, ``make handoff RUN=62``, a sign-off of
every check but gatesim, and ``make own-checks`` in the same clone after it
had taken commit c103d4f, which changes only the testbench, the model's
cases, the Makefile's bench targets, the landing checks and documents. It
is the first layout of the RTL in which the symbol store routes the symbol
macros by copies of the play selects one cycle late (design review F7).

Cause
-----

With six or eight MAC lanes the read tables put a DRM+ play read in count
23 for odd n0. With steps back to back its registered request is presented
in the first cycle after the take of the next step. At the last step of a
symbol the frame timer has swapped the roles at that take, and the symbol
store routed the read to the next symbol's buffer. The bench run
``back_to_back`` (``make bench-lanes``, eight lanes) shows it on the symbol
store of commit 747771a::

    uc reset after sample 41343: 16 samples lost
    BENCH FAIL back_to_back: egress sample 42475 is 1ccae093, expected 1cc9e093 (I 7370 Q -8045, expected I 7369 Q -8045)

Fix
---

``symbol_store`` keeps ``dab_role_sel`` and ``drm_role_sel``, copies of the
play selects one ``clk`` cycle late, reset synchronously like the play
selects. The macro routing, the play read selects and the IFFT read select
take them. Two assertions state that no build request falls in the cycle
after a swap. The same run then passes::

    back_to_back: 63424 egress samples compared
    BENCH PASS
    BENCH LANES PASS: MAC_LANES 8, rtl

At four lanes the last read of a step is in count 21 at the latest, so the
routing of every read is unchanged in the layout. The twelve sign-off bench
runs were also built with Verilator's ``--assert`` at four lanes, outside
the sign-off, and all ended ``BENCH PASS`` with no assertion message. The
synthesised netlist has two flops more than run 59's (7,442).

Layout
------

Synthesis to the routed repair and GDS took 1 h 31 min (17:22 to 18:53
UTC), ``make signoff-eco`` 20 min and the views 12 min. The detailed router
ended with 0 violations. The routed repair on the flow's scaled extraction
copied 21 fanout buffers and sized up 2 drivers. The repair on the
sign-off's parasitics then found nothing to change::

    [INFO FLW-0971] sign-off     setup slow +0.297 ns, hold fast +0.066 ns
    [INFO FLW-0980] Data fanout: 0 buffers copied on nets over 8 loads.
    [INFO FLW-0978] Slew and capacitance violations on the extracted wires: 0.
    [INFO FLW-0974] Wires removed on 0 touched nets and 0 open nets.

===============================  ================  ================
Stage                            Setup (worst)     Hold (worst)
===============================  ================  ================
Global route (0 overflow)        +0.55 ns          +0.10 ns
Routed repair, scaled extraction +0.306 ns         +0.065 ns
Sign-off, slow / typ / fast      +0.297 / +2.572   +0.252 / +0.136
                                 / +3.646 ns       / +0.066 ns
===============================  ================  ================

Sign-off without gatesim
------------------------

``signoff run signoff/aoede_mod.toml --only`` with every check but gatesim
and record, ``-j 10``, into ``build/signoff-partial``
(``runs/excerpts/62/signoff_partial.txt``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 309 s
   PASS  slack        42 of 42 items passed, 312 s
   PASS  drc          3 of 3 items passed, 2074 s
   PASS  lvs          12 of 12 items passed, 2108 s
   PASS  mutants      2 of 2 items passed, 3128 s
   PASS  rtl          6 of 6 items passed, 3770 s
   PASS  faults       12 of 12 items passed, 113 s
   figures: ... power_mw=34.579 period_ns=9.708 setup_slack_ns=0.2971 hold_slack_ns=0.066118 ...
   SIGNOFF PARTIAL aoede_mod (not signed off): 30 passed; not run: gatesim, frozen, levels, record

All 30 checks that ran passed, among them the bench on the RTL, rtl,
equivalence, both modes at three corners, DRC and LVS. The worst data
transition is 0.911 ns at the slow corner against 0.97 ns. IR drop is
0.086% on VDD and 0.085% on VSS, power 34.58 mW on the workload. The
mutants check caught 93.3% of all and 75.0% of the control mutants, with the
same seven survivors as run 61. Coverage is 99.9% of lines and 99.8% of
branches.

Shift mode gives setup slack of +16.737 / +17.473 / +17.892 ns at slow,
typical and fast, and the same hold as ``func``.

Own checks
----------

``make own-checks`` (``runs/excerpts/62/own_checks.txt``) passed the
four-state run, the reset paths, the scan shift (8 chains of 929 to 931
flops), the clocks at three corners, utilization (56.03%) and the abstract,
each with its planted faults caught. The rule check and the compliance
report failed on the pending row's figures of run 59. With the row at this
run's figures they end open::

    FAIL  trunk_layer          30 exceptions
    RULES OPEN: trunk_layer, listed in signoff/pending with its count
    OPEN  trunk      36 exceptions
    COMPLIANCE OPEN: trunk, listed in signoff/pending with its count

=====================================  ===============  ===============
Figure                                 Run 59 / 60      Run 62
=====================================  ===============  ===============
Setup, func, slow                      +0.184 ns        +0.297 ns
Hold, fast                             +0.063 ns        +0.066 ns
clk insertion / skew, slow             2.115 / 0.544    2.100 / 0.528
Trunk segments / exceptions            35 / 42          30 / 36
Longest trunk exception                9.12 um          11.52 um
=====================================  ===============  ===============

Not run
-------

The whole sign-off with ``--record`` did not run on this layout, so there
is no SIGNOFF verdict for it yet. Its gatesim needs about 3.5 hours for the
twelve long runs on the final netlist alone (run 61), and the session could
not hold it. The abstract is byte-equal to run 60's, and the compliance
report is committed from this run.
