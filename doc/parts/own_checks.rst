.. ============================================================================
.. own_checks.rst : project checks beside the sign-off command
.. ============================================================================

9.8 Four-state simulation
-------------------------

``make four-state`` (``scripts/four_state.sh``) runs the testbench
``tests/four_state/four_state_tb.sv`` in Icarus Verilog on the RTL and on the
synthesized netlist (``1_2_yosys.v``). Every variable starts at X, and
nothing is randomized. The run judges the control outputs in every cycle
from four cycles of their clock after the reset release to the end, and
fails on any X or Z. The data outputs ``eg_i`` and ``eg_q`` are not judged,
because the datapath registers have no reset.

The stimulus is listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Clocks
     - ``clk`` 9.708 ns, ``uc_clk`` 30.517 ns, both starting low at time 0
   * - Resets
     - ``rst_n`` and ``uc_rst_n`` low together from time 0 for four
       ``uc_clk`` periods (122.068 ns), the minimum length
   * - Test inputs
     - ``test_mode``, ``scan_en`` and ``scan_in`` at 0
   * - Packets
     - CONFIG (DAB, four DRM+ channels and peak reduction enabled), then
       TIMING with run = 1, DAB position 0 and DRM+ position 399,360
   * - Length
     - 4,000 ``clk`` cycles after the packets
   * - Judged
     - ``in_ready``, ``in_req`` and ``scan_out`` at every falling edge of
       ``clk``, ``eg_valid`` and ``scan_out`` at every falling edge of
       ``uc_clk``

The run passes when no judged output is unknown, all 15 words are taken and
``eg_valid`` has been high at least once. Icarus cannot select bits of a
packed array element that a variable indexes, which the MAC engine does, so
Yosys reads the RTL first and writes it out as one flat module. Yosys turns
each if statement into a multiplexer, which gives X for an unknown condition
where the RTL would take the else branch, so the RTL run is slightly more
pessimistic than a simulation of the source. The netlist runs with the
PDK's cell and SRAM models (``FUNCTIONAL``).

The check shows that no control output depends on a register that is
neither reset nor loaded, after the shortest legal reset, through a timer
start and the first samples. It does not show this for other sequences (a reset
of one domain alone, a stop, a reset in mid-traffic), which the testbench
covers from random start states, nor for a netlist with a clock tree, whose clock
tree makes the PDK's flop models lose bits in Icarus (section 9.9).

9.9 Scan shift simulation
-------------------------

``make scan-shift`` (``scripts/scan_shift.sh``) takes the final database
(``6_final.odb``) and the chain report ``scan_chains.txt`` written beside
it by the flow, writes the
database's netlist, and runs ``tests/scan/scan_shift_tb.sv`` on it in
Icarus Verilog. The report gives each chain's elements in order with the
clock that shifts them. The length L of a chain is its flop count, because
the lockup latch of chain 7 is open while ``clk`` is low and adds no shift
cycle. A report line that cannot be read, a missing chain, or a stated flop
count that differs from the listed elements fails the check.

The testbench holds ``test_mode``, ``scan_en``, ``rst_n`` and ``uc_rst_n``
high and drives ``clk`` and ``uc_clk`` from one 40 ns source, in phase.
Every ``scan_in`` receives L + 16 bits of a 16-bit LFSR started at
``16'hca53`` (the stream begins ``1100 1010``), and each ``scan_out`` must
show the first 16 bits of its stream after exactly L, L + 1, ... L + 15
rising edges. All eight chains shift at once.

Cells are modelled from the PDK's typical Liberty, written out by Yosys, so
every flop updates by a nonblocking assignment. The clock gate has no
function in Liberty and is modelled by hand as a latch that is open while
the clock is low. With the PDK's Verilog models, whose flops update at once,
the zero-delay clock tree lets a bit race through two flops, and every chain
of the clock-tree netlist failed.

Each observed bit has passed through every element of its chain, so the
check finds a broken or misconnected link, a stuck or inverting element, a
clock gate that stays closed in shift and a chain one flop longer or
shorter than the report. It does not check that the elements stand in the
order of the report (two swapped flops pass), that every flop is in some
chain, or capture mode. Without delays it cannot tell the phase of the
lockup latch or any other timing, which sign-off checks in mode ``shift``.

9.10 Placed-database check
--------------------------

The landing checks run ``scripts/check_placed.tcl`` on the globally placed
database with each mode's constraints. It fails on a constraint that matches
nothing, an unconstrained input or endpoint, a macro that is not fixed,
outside the core, off the grid or overlapping another, and a supply pin or
grid that is not connected. ``make check-negative``
(``tests/placed/check_placed_negative.sh``) plants the faults in the table
below in scratch copies and requires each to fail with its own ``FAIL``
line, which must be absent from the run on the clean inputs. The clean
inputs must pass.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Fault
     - Planted in
     - Expected line
   * - Constraint on a port that does not exist
     - ``set_output_delay`` on ``eg_ready`` appended to a copy of
       ``constraints/func.sdc``
     - ``port 'eg_ready' not found``
   * - One macro on top of another
     - Copy of the database, with the second macro of a master moved to the
       origin and orientation of the first
     - ``macros ... overlap``
   * - Unconstrained input
     - ``in_first`` taken out of the ingress input delays in a copy of
       ``constraints/func.sdc``
     - ``input ports missing set_input_delay: in_first``

9.11 Clock insertion delay and skew
-----------------------------------

``make clocks`` (``scripts/check_clocks.tcl``) reads the final database, the
flow's extracted parasitics (``6_final.spef``) and the functional
constraints, one corner a session, at the slow, typical and fast corners.
The extracted capacitance is scaled as sign-off scales it, by 1.12 at the
slow corner and 0.88 at the fast one. The check takes the late clock
arrival and the slew at every register and SRAM clock pin. Insertion delay
is the latest arrival of a clock and skew the spread of its arrivals. Each
clock fails at a corner where the insertion exceeds 3.0 ns, the skew 0.6 ns
or the slew at any of its clock pins 150 ps. Each SRAM fails where it is
clocked later than the registers that take its read data. A missing file,
a clock pin without arrival or a clock without sinks also fails. A fourth
run, at the fast corner, hangs 5 pF on the root net ``clk`` and must fail
on the insertion of ``clk``.

On the database of run 21 the check reads ``clk`` at 3.139 ns of insertion,
0.547 ns of skew and 20 clock pins over 150 ps at the slow corner, and
2.024 ns, 0.352 ns and 7 pins at the typical corner, where sign-off
counted 5 pins at 156 ps. ``u_window`` is clocked 0.009 ns after its read
registers at the typical corner.

9.12 Rule compliance
--------------------

``make rules`` (``scripts/check_rules.py``) reads the routed database and
reports the yield rules of section 7.6 with zero exceptions allowed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Exception
   * - ``trunk_rule``
     - A clock net that feeds no register or SRAM clock pin without the rule
       ``clock_trunk``
   * - ``trunk_routed``
     - Such a net without a routed wire
   * - ``trunk_width``
     - A Metal4 or Metal5 segment of such a net narrower than twice the
       layer's minimum width
   * - ``trunk_layer``
     - A segment of such a net off Metal4 and Metal5 longer than 10 µm, the
       length taken as a pin access
   * - ``padding``
     - A cell within one site of a clock gate or of a cell with five or more
       signal pins in the same row (fill cells aside)
   * - ``reserved_blockages``
     - A count of Metal5 blockages other than one per reserved track
   * - ``reserved_track``
     - Any signal wire, via or supply shape on Metal5 that overlaps the
       minimum-width wire of a reserved track

A second run plants a trunk net without its rule, a Metal5 wire along a
reserved track and a cell moved against a clock gate, and must fail
``trunk_rule``, ``reserved_track`` and ``padding``.

``make compliance`` (``scripts/rule_compliance.py``) writes the
rule-compliance report that the chip team receives
(``doc/rule_compliance.rst``). It lists every clock net above the leaves
with its layers, lengths, rule, drawn width and spacing, the gap of every
padded cell to its neighbours, and every Metal5 shape near a reserved
track. A clock net is above the leaves when all its loads are clock buffers,
inverters or gates. A segment off Metal4 and Metal5 counts as pin access up
to one row height (3.78 µm), which covers the step around a Metal4 strap,
so this report is stricter than ``trunk_layer`` above. Planted faults of
each rule (a trunk net stepped to Metal3, a cell against a padded cell, a
wire on a reserved track) must each add an exception.

``make abstract`` writes the abstract LEF from the final database
(``scripts/write_abstract.py``) and holds it to the database
(``scripts/check_abstract.py``). The check covers the size, each pin's
layer and box, every reserved Metal5 track free of obstructions, and
TopMetal2 empty. Planted abstracts with a covered reserved track, a moved
pin, a TopMetal2 shape, a missing Metal4 obstruction and a short die must
each fail their item. The flow's own abstract covers every layer whole and
fails the check.

Each planted fault of the own checks is also listed as a ``[[fault]]`` of
the sign-off configuration, so that sign-off plants it in a copy of the
project. There the check must pass, or end open as described below, on the
clean copy and fail with the planted fault.

A target that the design misses is listed in ``signoff/pending`` under a key
without a colon, with its figure and cause, as the sign-off command lists
its own items. The floorplan check, the rule check and the compliance report
print such an item as ``OPEN`` rather than ``FAIL`` when its row quotes the
figure just measured, and then end with an ``OPEN`` verdict and exit 0.
The items that may be open are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Item
     - Row
     - Figure quoted
   * - ``utilization`` (floorplan check)
     - ``utilization``
     - The utilization to two decimals, for example ``55.39%``
   * - ``trunk_layer`` (rule check)
     - ``trunk_layers``
     - The segment count, followed by ``clock trunk segments``
   * - ``trunk`` (compliance report)
     - ``trunk_layers``
     - The exception count, followed by ``exceptions``

Any other figure fails, so a planted fault that adds one exception fails
the check, and so does a miss without a row. A ``utilization`` row while
the target is met also fails, because the row must then be removed. The
``trunk_layers`` row covers both trunk items and stays while either misses.
``make own-checks`` and the landing checks report an open check apart from
a passing one, and an open check is not a pass: the block is signed off
only when every own check passes. The floorplan negative test
(``tests/floorplan/check_floorplan_negative.sh``) shows a utilization miss
failing with a changed figure and with its row removed.

9.13 Results
------------

The results of the own checks are given in the table below. They come from
run 48, the ``make signoff RUN=48`` of commit 86e016d (release 1.1) in a
fresh clone, on the final database (``6_final.odb``) and its extraction by
the flow, except where the table names another input. Run 48 built the
database of run 46 again bit for bit. Earlier results, release 1.0's
among them, are kept in their run records.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Check
     - Input
     - Result
   * - Four-state
     - RTL flattened by Yosys, and ``1_2_yosys.v``
     - Pass in both; the planted reset fault caught in both
   * - Scan shift
     - ``6_final.odb``, eight chains
     - Pass; the planted faults in chains 3 and 5 caught
   * - Clocks, slow corner
     - ``6_final.odb`` and ``6_final.spef`` scaled by 1.12
     - Pass: ``clk`` 2.105 ns of insertion, 0.414 ns of skew, slew at most
       0.103 ns; ``uc_clk`` 0.738 and 0.223 ns; every SRAM ahead of its
       read registers by 0.135 ns or more
   * - Clocks, typical corner
     - ``6_final.spef``
     - Pass: ``clk`` 1.383 and 0.278 ns, slew at most 0.064 ns; SRAM leads
       0.093 ns or more
   * - Clocks, fast corner
     - ``6_final.spef`` scaled by 0.88
     - Pass: ``clk`` 0.975 and 0.205 ns; SRAM leads 0.060 ns or more
   * - Clocks, planted load
     - 5 pF on the root net, fast corner
     - Caught, ``clk`` insertion 3.615 ns
   * - Utilization before padding
     - ``3_3_place_gp.odb``
     - Pass: 55.91% (1.025 mm² of cells, 2.087 mm² of macros, 5.566 mm² of
       core) within 56 ± 0.5%; outline, offsets and die ratio pass; the
       planted faults caught
   * - Rules
     - ``6_final.odb``
     - Open: trunk layers 27 segments beyond 3.78 µm, listed; trunk rule,
       routing and width, padding, reserved blockages and reserved tracks
       0; the planted faults caught
   * - Rule compliance
     - ``6_final.odb``
     - Open: 32 trunk exceptions beyond 3.78 µm, listed; trunk spacing 0,
       padding 0, reserved tracks 0; each planted fault adds one exception
   * - Abstract
     - LEF written from ``6_final.odb``
     - Pass: die size, 97 pins, 1,155 reserved tracks free, TopMetal2
       empty; the five planted abstracts fail their items
