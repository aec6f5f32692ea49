.. ============================================================================
.. constraints.rst : timing constraints section of the specification
.. ============================================================================

The block is timed in two modes. In functional mode (``func``) the core clock
and the upconverter clock run at their own rates and are asynchronous to each
other. In scan shift mode (``shift``) the tester drives both clocks from one
source, in phase, at 25 MHz. Each mode has its own constraint file
(``constraints/func.sdc`` and ``constraints/shift.sdc``), and the flow builds
the layout with the functional file.

8.1 Clocks
----------

The clocks are defined on their input ports. The periods and uncertainties are
listed in the following table.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - ``clk``
     - 9.708 ns
     - 40 ns
     - 0.292 ns (``func``), 1.2 ns (``shift``)
     - 0.05 ns
   * - ``uc_clk``
     - ``uc_clk``
     - 30.517 ns
     - 40 ns
     - 0.916 ns (``func``), 1.2 ns (``shift``)
     - 0.05 ns

The functional periods are those of 103 MHz and 32.768 MHz, rounded down to
the picosecond. The setup uncertainty is 3% of each period, rounded up
(0.2912 ns to 0.292 ns and 0.9155 ns to 0.916 ns). In ``shift`` both clocks
have the same waveform (rising edge at 0 ns, falling edge at 20 ns), and no
exception separates them. The path from the last ``clk`` flop of scan chain 7
through its lockup latch to the first ``uc_clk`` flop is therefore timed for
setup and hold. The latch is open while ``clk`` is low, so the ``uc_clk`` flop
has half a period of hold margin on it.

Every mode derates cell and net delays by 5%, early and late. Every macro has
slow, typical and fast Liberty views, so no instance takes the 10% derate for
a cell with a typical view only. After clock tree synthesis the flow sets
``::clock_tree_built`` to 1 and reads the file again. The clocks are then
propagated, and the port delays are counted from the mean clock arrival at
the registers (section 8.3).

8.2 Test controls
-----------------

The test inputs are held by case analysis as listed below.

.. list-table::
   :header-rows: 1

   * - Input
     - ``func``
     - ``shift``
     - Effect
   * - ``scan_en``
     - 0
     - 1
     - Scan flops load their scan input, and the clock gates are forced open
   * - ``test_mode``
     - 0
     - 1
     - The reset pins reach the flops past the reset synchronizers

Note that no mode times a change of ``scan_en`` or ``test_mode``, because both
are constant in every mode. Their switching between shift and capture is left
to the tester's timing.

8.3 Port budgets
----------------

Every input is driven by ``sg13g2_buf_4``. Outputs carry 10 fF on the west
side and on ``scan_out``, and 20 fF on ``eg_*``. The budgets are given in the
following table as the external delay before the capturing or after the
launching clock edge. The minimum delay is 0 ns on every timed port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``in_data``, ``in_first``, ``in_valid`` (inputs)
     - ``clk``
     - 3.9 ns
     - 10 ns
   * - ``in_ready``, ``in_req`` (outputs)
     - ``clk``
     - 3.9 ns
     - 10 ns
   * - ``eg_i``, ``eg_q``, ``eg_valid`` (outputs)
     - ``uc_clk``
     - 13.7 ns
     - 10 ns
   * - ``scan_in`` (inputs)
     - ``clk``
     - 2.427 ns
     - 10 ns
   * - ``scan_out[6:0]`` (outputs)
     - ``clk``
     - 2.427 ns
     - 10 ns
   * - ``scan_out[7]`` (output)
     - ``uc_clk``
     - 7.629 ns
     - 10 ns
   * - ``rst_n`` (input)
     - ``clk`` in ``shift``
     - bounded, see below
     - 10 ns
   * - ``uc_rst_n`` (input)
     - ``uc_clk`` in ``shift``
     - bounded, see below
     - 10 ns

The scan ports and every port in ``shift`` get 25% of the period of their
clock (0.25 x 9.708 ns = 2.427 ns, 0.25 x 30.517 ns = 7.629 ns and
0.25 x 40 ns = 10 ns). Scan chain 7 ends on the ``uc_clk`` flops, so
``scan_out[7]`` is timed on ``uc_clk`` and the scan stitching must keep that
order. The flop nearest the mean clock arrival is the reference pin, so a budget does not shrink by the
insertion delay of the tree.

8.4 Timing exceptions
---------------------

Every exception is listed in the following table. Each one also carries its
reason as a comment in the constraint file.

.. list-table::
   :header-rows: 1

   * - Mode
     - From
     - To
     - Constraint
   * - ``func``
     - ``rst_n``, ``uc_rst_n``
     - any
     - Maximum delay 9.708 ns without clock latency, no hold check
   * - ``func``
     - ``u_egress_fifo.wr_gray``, ``u_egress_fifo.entries``
     - ``uc_clk``
     - Maximum delay 9.708 ns without clock latency, no hold check
   * - ``func``
     - ``u_egress_fifo.rd_gray``
     - ``clk``
     - Maximum delay 9.708 ns without clock latency, no hold check
   * - ``func``
     - lockup latch of chain 7
     - ``uc_clk``
     - Maximum delay 9.708 ns without clock latency, no hold check
   * - ``shift``
     - ``u_egress_fifo.wr_gray``, ``u_egress_fifo.entries``, ``u_egress_fifo.rd_gray``
     - ``uc_clk``, ``clk``
     - No hold check

The reset pins are asserted asynchronously and, with ``test_mode`` at 0, reach
only the clear pins of the reset synchronizers. Each synchronizer releases its
reset on its own clock, so the pins need only a bound on their delay and no
removal check. The bound of one core period keeps the assertion within one
``clk`` cycle of the pin.

The egress FIFO is the only data crossing between the functional clocks. Its
write pointer changes at most once per ``clk`` cycle. If the bits of the Gray
pointer reach their first synchronizer stage within one ``clk`` period of each
other, the read side samples either the old or the new code, never a mixture.
The bound is therefore the shorter of the two periods, 9.708 ns, measured
without clock latency. The same bound is applied to the read pointer, which
changes at most once per ``uc_clk`` cycle and so has more margin than it needs.
A FIFO word is written on the same ``clk`` edge as its pointer. It is read no
earlier than two ``uc_clk`` edges after the pointer reaches the first stage,
that is at least 61 ns later, so the bound of 9.708 ns on the word leaves more
than 50 ns of margin. Hold between asynchronous clocks has no meaning and is
not checked.

The setup check of a scan flop's scan input does not depend on ``scan_en``, so
in ``func`` the path from the lockup latch of chain 7 into the ``uc_clk``
domain is timed as a crossing although it carries no data. It takes the same
bound as the FIFO. The exception applies only once scan stitching has placed
the latch, whose instance name must contain ``lockup``.

In ``shift`` every scan flop loads its scan input, so the functional paths of
the FIFO crossing carry nothing. Their inputs are still checked, and the flow,
which builds with the functional constraints, never repairs their hold between
the two clock trees. Their hold check is therefore removed in ``shift``, and
their setup check stays.

With ``test_mode`` at 1 the reset pins bypass the synchronizers and reach the
flops' clear pins directly, so in ``shift`` they are timed as inputs of their
port clocks, recovery and removal included. ``uc_rst_n`` is timed on
``uc_clk`` and also reaches ``clk`` flops, whose tree is about 2 ns longer.
No exception covers this path. The flow delays it until the removal check is
met (section 7.10).

No clock groups and no false path over a whole clock are used. No exception
lies inside one clock.

8.5 Checks in continuous integration
------------------------------------

Each landing reads both constraint files on the placed database in OpenROAD
with the placed-database check of section 9.10. Sign-off then runs its early
checks on the same database. Before scan stitching the tied scan outputs are
reported as notes.

The floorplan check then holds the same database and the flow settings to the
floorplan and scan targets. Its negative test plants three faults in copies of
the inputs (a utilization setting of 60%, ``u_window`` mirrored and one
reserved Metal5 track freed) and fails unless the check reports each of them.

8.6 Data transitions
--------------------

Both constraint files limit the transition of every net to 0.97 ns with
``set_max_transition`` on the design. The limit is one tenth of the
functional ``clk`` period (0.9708 ns), rounded down. Without it the
Liberty's own limit of 2.51 ns binds, which is the last point of the slow
corner's delay tables (input transitions of 0.019, 0.097, 0.174, 0.329,
0.641, 1.263 and 2.507 ns). A stage driven above 1.263 ns is then timed
by interpolation across the coarsest interval of the table, and one stage
can take a fifth of the period. In run 34 the worst setup path ended in a
``sg13g2_nand3b_1`` that drove 153 fF at a 2.09 ns transition and took
2.02 ns. At 0.97 ns every lookup lies below the table point of 1.263 ns.

The limit is the same in ``shift``, because the nets are the same. Clock
nets are built far below it (the tree's clock-pin slew is given in section
7). The flow meets the limit with its design repairs at placement, after
the clock tree and after global routing (with a slew margin of 35%), and
with the routed repair on the flow's own extraction scaled as sign-off
scales it. The sign-off electrical check at every corner is the measure.
In run 40, the first sign-off with the limit, 37 pins on scan-enable nets
reached 1.173 ns at the slow corner, against 1,172 pins and 2.14 ns on
release 1.0's database. The routed repair now sizes up the drivers of such
nets on the extracted wires, and run 43 left none over the limit.

8.7 Hand-off constraints
------------------------

The constraint files source the sign-off helper, which picks each reference
pin on whatever database reads them. Sign-off picks it in the session of each
corner, and the register nearest the mean clock arrival need not be the same
at every corner. The hand-off therefore carries one file for each mode and
corner (``func_slow.sdc`` to ``shift_fast.sdc``), written by
``scripts/write_handoff_sdc.tcl`` from the final database. Each corner is
loaded as in the clock check of section 9.11, with the flow's extraction scaled
as sign-off scales its own, and the constraint file is read with
``::clock_tree_built`` at 1. Its text is then written out without the line
that sources the helper, and each ``at_mean_arrival`` call is replaced by the
clock and reference pin that it returned (``[list -clock clk -reference_pin
[get_pins {...}]]``). A header line names the database, its SHA-256 sum and
the corner. The files need nothing but an SDC reader.

Before the sums are taken, ``make handoff-sdc-check`` reads each file alone
in a session that refuses ``source`` and ``proc``. The constraints that the
timer then holds, written back by ``write_sdc``, must equal those of the
constraint file read through the helper on the same database and corner,
port delays and reference pins included. The planted cases, the functional
constraint file as it stands and a hand-off file with the reference pin taken
off the ``clk`` port delays, must both fail. The pins equal sign-off's only
as far as the flow's extraction equals the one that sign-off makes. No
check compares them. In run 60 all twelve equal the pins that sign-off's
timing reports give, as read by hand.
