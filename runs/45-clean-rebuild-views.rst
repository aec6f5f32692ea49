.. ============================================================================
.. 45-clean-rebuild-views.rst : clean rebuild of 1c2a23f up to the views
.. ============================================================================

Run 45: a clean rebuild of 1c2a23f up to the views
==================================================

Run 45 was ``make signoff RUN=45`` in a fresh clone of 1c2a23f on eight
threads. It was to be the release run of 1.1 until run 44's sign-off
failed on the fanout copies, and then served to show that a clean checkout
builds again what run 44 built from run 40's route. It was stopped after
the views, before its own sign-off, which would have judged the same
database as run 44.

The route rounds gave run 40's messages, and the routed repair gave run
44's (19 buffers copied, six drivers sized up, a clean second round). The
views were compared with run 44's, as listed below.

===========================  =============================================
View                         Against run 44
===========================  =============================================
``aoede_mod.lef``            byte for byte equal
``rule_compliance.rst``      byte for byte equal (names run 44)
``aoede_mod.v``              byte for byte equal
``aoede_mod.spef``           equal except for the ``*DATE`` line
``aoede_mod.gds``            geometry equal (KLayout layout compare);
                             the file differs in its time stamps
===========================  =============================================

The steps took the times below, with the machine shared with two other
eight-thread runs (load average 11 to 25).

================================  ==========
Step                              Time
================================  ==========
Synthesis and floorplan           2 min
Placement                         14 min
Clock tree                        8 min
Global route and trunk stage      60 min
Held route                        40 min
Rounds 1 to 4                     28 min
Fill and finishing                8 min
Routed repair, rounds, fill       34 min
Report, GDS and views             19 min
================================  ==========

A view written by a restart from a routed database therefore equals that
of a clean run, and so the views of run 46 stand for those of a clean run
of 66d7a53 or any later commit that changes only documents.
