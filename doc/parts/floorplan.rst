.. ============================================================================
.. floorplan.rst : floorplan and power grid section of the specification
.. ============================================================================

7.1 Outline
-----------

The block is a 3:2 rectangle, wider than tall, sized at the RTL freeze
for 56% utilization of cells and macros before padding. With
``A`` the core area,

.. math::

   A = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.56}, \qquad
   W = \sqrt{1.5\,A}, \qquad H = \frac{W}{1.5}

and ``W`` is rounded up to the 0.48 µm site, ``H`` to the 3.78 µm row. The
cells are counted as they are placed. The buffers that ABC inserts are
removed, tie cells are included, and every flop counts at the area of the
scan flop that replaces it before placement (``sg13g2_sdfrbpq_1``,
63.5 µm² in place of 49.0 µm²). Padding is not counted.

The outline follows the RTL freeze that the layout is built from. The RTL
first froze at commit f507004 (run 16: 1.059 mm² of cells, a core of
2903.04 × 1935.36 µm), and release 1.0 kept that core. Two changes landed
after it, the DRM+ reference cells of design review C5 and a copy of the
operation registers in each MAC lane, and the RTL froze again at commit
4f96402 with 1.025 mm² of cells. In the first freeze's core that is only
55.39%, so from release 1.1 the outline is derived from the netlist of the
re-freeze. ``flow/floorplan.tcl`` computes it at every build, and run 36
gave the figures below. The cell area is 1.7 times the 0.6 mm² of the plan
(section 7.8).

=============================  =======================  ===============================
Quantity                       Run 36 (re-freeze)       Rule
=============================  =======================  ===============================
Macro area                     2.087 mm²                ten SRAM macros
Cell area                      1.024 mm²                66,302 cells, 7,402 scan flops
Core area target ``A``         5.556 mm²                (cells + macros) / 0.56
Core ``W`` × ``H``             2887.20 × 1927.80 µm     6,015 sites by 510 rows
Die                            2913.12 × 1942.08 µm     smallest exact 3:2 on the grids
Core origin                    (12.96, 7.14) µm         centred in the die
Utilization before padding     55.90%                   within 0.5 points of 56%
=============================  =======================  ===============================

For run 36 the target is A = (1.024 + 2.087) mm² / 0.56 = 5.556 mm². This
gives W = 2886.9 µm, rounded up to 2887.20 µm (6,015 sites), and
H = W / 1.5 = 1924.6 µm, rounded up to 1927.80 µm (510 rows). The
rounding leaves the utilization at 55.90%.

The die is the smallest exact 3:2 rectangle whose sides lie on the track
grids of Metal1 to Metal5 (0.48 µm across and 0.42 µm up, so steps of
10.08 µm by 6.72 µm) and that leaves a margin of at least one step on every
side. For this core that is 289 steps, 2913.12 × 1942.08 µm or
5,657,512 µm², within the goal of 5,658,000 µm². The core is centred in
it at (12.96, 7.14) µm, and both offsets lie on the track grids.
``flow/floorplan.tcl`` lays the 510 rows from the core's corner, since
``initialize_floorplan`` would start them a whole number of rows from the
die origin. The floorplan check computes the core from the formula with the
cells that it counts itself and accepts one site or row either way of it.
It also holds the die to the smallest 3:2 on the grids around the built
core, the offsets to the grids, the margins to one step and the core to the
centre. Its negative test plants the outline of release 1.0 and the die of
2923.20 × 1958.04 µm that runs up to 21 had, and must see each fail. Later
RTL changes need a reason from a report, a review or a failing test.

7.2 Macro placement
-------------------

The ten SRAMs are placed by ``flow/floorplan.tcl``, which finds each one by
its master (``RM_IHPSG13_*``) and the name of its wrapper instance
(``u_cellframe0`` and so on, holding the macro as ``u_macro``). Every macro
is fixed on the site and row grid, and the macro placer then has nothing to
move. The signal pins of every macro lie on its bottom edge on Metal2, and
the supply pins run upright on Metal4, so the macros are never rotated by
90°. Orientation R0 puts the pins on the south edge and MX on the north edge.

The six 1024x64 macros form a top row and a bottom row of three columns. The
top row is R0 and the bottom row MX, so that every pin edge faces the middle
band where the logic sits. The bottom row is flush with the core's south
edge. The top row ends 3.74 µm below the core's north edge, which is less
than one row, because its origin is kept on the row grid. The west and east
macros of each row are flush with the west and east edges, and the centre
macro is centred.

The columns follow the data flow from west to east, as listed below.

=================  ======  ================  ==================  =======================================
Instance           Orient  Position (µm)     Place               Reason
=================  ======  ================  ==================  =======================================
``u_cellframe0``   R0      10.08, 1610.28    top row, west       ingress writes, DRM+ mapper reads
``u_symbol_dab0``  R0      1070.40, 1610.28  top row, centre     mapper and IFFT build, MAC engine plays
``u_symbol_drm0``  R0      2130.72, 1610.28  top row, east       IFFT builds, MAC engine plays
``u_cellframe1``   MX      10.08, 11.34      bottom row, west    as ``u_cellframe0``
``u_symbol_dab1``  MX      1070.40, 11.34    bottom row, centre  as ``u_symbol_dab0``
``u_symbol_drm1``  MX      2130.72, 11.34    bottom row, east    as ``u_symbol_drm0``
``u_dabcell``      R0      209.76, 884.52    band, west          ingress writes, DAB mapper reads
``u_twiddle``      R0      1254.24, 884.52   band, centre        read by the IFFT only
``u_window``       R0      2229.60, 994.14   band, east          peak reducer, pins face down
``u_kernel``       MX      2498.88, 578.34   band, east          peak reducer, pins face up
=================  ======  ================  ==================  =======================================

Positions are the lower left corners of run 04.

``u_dabcell`` and ``u_twiddle`` are centred on the middle of the band.
``u_dabcell`` is set 200 µm in from the west edge, so that the ingress and
its input pins have a strip of their own between the macro and the edge.
``u_twiddle`` is centred in the core, in the middle of the IFFT and the MAC
engine. ``u_window`` and ``u_kernel`` are flush with the east edge with their
pin edges facing each other. The peak reducer sits between them and the
egress FIFO at the east edge in the same gap. The free height of the band on
the east side is split in three equal parts: above the window, between the
two macros and below the kernel (229 µm each in run 04, less the row grid).

7.3 Keep-outs and channels
--------------------------

Every macro has a hard placement keep-out of 10 µm along its pin edge and
4 µm along its other edges, drawn as four strips so that no blockage overlaps
a macro. The pin-edge keep-out leaves the router room to escape the 350
signal pins of a 1024x64 macro on Metal2 and Metal3, the tied BIST inputs
included. Macros block Metal1 to Metal4, so nothing crosses a macro but
Metal5 and TopMetal1.

The channels are listed below for run 04. No channel is reserved by a
blockage. The logic of each macro gathers along its pin edge in the placed
database.

==========================================  ============  ==========================================
Channel                                     Size (µm)     Holds
==========================================  ============  ==========================================
Middle band between the rows                1262.5 high   all logic, read registers at the pin edges
Between the macros of a row (two per row)   275.8 wide    logic reached from the band only
West of ``u_dabcell``                       199.7 wide    ingress, west pins
Above ``u_window``                          230.8 high    fan-out of ``u_symbol_drm0``
Between ``u_window`` and ``u_kernel``       224.5 high    peak reducer, egress FIFO, east pins
Below ``u_kernel``                          230.5 high    fan-out of ``u_symbol_drm1``
==========================================  ============  ==========================================

7.4 Pins
--------

All pins are on Metal3 tracks, 2.52 µm apart (six tracks), and are placed
by ``flow/floorplan.tcl`` before global placement. Each group is ordered from
north to south, highest bit first, as listed below.

=======  ==========================================================================  ===============================
Edge     Order from north to south                                                   Centre
=======  ==========================================================================  ===============================
West     ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``in_valid``,   middle of the band
         ``in_first``, ``in_ready``, ``in_req``, ``in_data``
East     ``uc_clk``, ``uc_rst_n``, ``eg_valid``, ``eg_i``, ``eg_q``, ``scan_out``      gap between window and kernel
=======  ==========================================================================  ===============================

A port that matches neither group stops the build.

7.5 Power grid
--------------

The grid runs from Metal1 rails to TopMetal1 straps, which are the block's
supply pins. TopMetal2 carries nothing of the block, because it belongs to the
chip. This also meets the kit's TM2.bR spacing rule trivially. The layers
are listed below. Offsets count from the core's lower left corner.

==========  ===========  ==========  =================================  ====================================
Layer       Width (µm)   Pitch (µm)  VDD to VSS                         Use
==========  ===========  ==========  =================================  ====================================
Metal1      0.44         3.78        alternate rows                     cell rails
Metal4      1.44         48.00       24.00 apart, offset 12.0           straps over the cells, not over macros
Metal5      1.00         60.48       30.24 apart                        straps over the whole core
Metal5      1.00         20.16       10.08 apart                        SRAM grids, over each macro
TopMetal1   4.00         91.20       45.60 apart, offset 20.0           block supply pins
==========  ===========  ==========  =================================  ====================================

Vias join Metal1 to Metal4, Metal4 to Metal5 and Metal5 to TopMetal1. The
SRAMs bring ``VDD!``, ``VDDARRAY!`` and ``VSS!`` up on Metal4 columns. The
first two join VDD and the last VSS. The Metal5 straps of each SRAM grid
cross these columns and rise to TopMetal1. The short ``VDD!`` columns of the
periphery are 38.8 µm high (47.0 µm on the two-port macro), so the SRAM grid
pitch of 20.16 µm puts at least one VDD strap over them in either
orientation.

Metal5 straps lie between the reserved tracks. The reserved tracks are at
``y = 1.68 k`` µm from the die origin (every fourth 0.42 µm Metal5 track),
and the gap ``k`` between two of them holds at most one strap, centred at
``y = 1.68 k + 0.84`` µm. A strap fills the gap less the minimum spacing to a
0.20 µm wire on each reserved track, taken at the wide-metal value of
0.24 µm:

.. math::

   w = 1.68 - 2\,(0.10 + 0.24) = 1.00\ \mu\mathrm{m}

This is also above the 0.62 µm that a TopVia1 cut needs on Metal5. VDD takes
the gaps whose index ``k`` is a multiple of 36 in the core grid and of 12 in
the SRAM grids, and VSS the gaps 18 and 6 further on. Both grids therefore
share one lattice, and a VDD strap never lands next to a VSS strap where
they overlap. Each strap takes the three usable tracks of its gap. Over the
cells the grid takes 6 of the 108 usable tracks in each 60.48 µm, and over a
macro 6 of the 36 in each 20.16 µm. Sign-off measures the static drop against
the limit of 3% per rail, and no run has measured it yet.

``flow/grid_rules.tcl`` checks every Metal5 supply shape after the grid is
built and stops the build if one lies within 0.24 µm of a reserved track, if
one is off its lattice, or if any supply shape or via uses TopMetal2. It
failed on a first grid whose strap offsets were taken to the strap edge
instead of its centre line, and on a strap added on a reserved track.

7.6 Yield rules
---------------

The fab's three yield rules are applied by the flow at build time, from the
kit's technology and cell LEFs as read. The installed kit is not changed.
The rules are listed below.

=========================  ==========================================  =================================================
Rule                       Implementation                              Applied
=========================  ==========================================  =================================================
Reserved Metal5 tracks     routing obstruction of exactly the          ``flow/reserved_tracks.tcl``, after the grid
                           minimum width (0.20 µm) on every fourth
                           Metal5 track, full die width
Padding                    one site left and right of every clock      ``flow/padding.tcl``, before global placement,
                           gate and every cell with five or more       detailed placement and every legalization
                           signal pins
Clock trunks               non-default rule ``clock_trunk``, width     ``flow/clock_ndr.tcl``, after clock tree
                           0.40 µm and spacing 0.42 µm on Metal4 and   synthesis
                           Metal5, on clock nets above the leaves
=========================  ==========================================  =================================================

7.6.1 Reserved tracks
~~~~~~~~~~~~~~~~~~~~~

The pitch (0.42 µm) and the minimum width (0.20 µm) are read from the
technology LEF's Metal5 layer. Each obstruction is a minimum-width wire on its
track, so the router keeps only its normal spacing to it and three tracks in
four stay usable. The obstructions are added after the power grid, because
pdngen keeps its straps far from any obstruction and then drops the SRAM
grids. Run 04 has 1,167 reserved tracks. In a trial global route of run 03,
the router's Metal5 resources were 68.1% of those without the obstructions,
against 75% for three tracks in four, so the global router takes slightly
more than the reserved track. The detailed router decides the real loss.

7.6.2 Padding
~~~~~~~~~~~~~

The padded masters are the clock gates (``sg13g2_lgcp_1``,
``sg13g2_slgcp_1``) and every core cell whose LEF has five or more pins that
are neither power nor ground. The list is built from the database at each
step, and ``set_placement_padding -left 1 -right 1`` is set for those masters
before global placement, before detailed placement and before the
legalization that follows timing repair. Scan flops (``sg13g2_sdfrbpq_1``,
six signal pins) are among them. Padding is not part of the 56% of the
outline.

7.6.3 Clock trunks
~~~~~~~~~~~~~~~~~~

The rule doubles the LEF's minimum width and spacing on Metal4 and Metal5. It
is assigned to every clock net none of whose loads is a register or macro
clock pin, which are the nets above the leaf buffers.

7.7 Synthesis for layout
------------------------

Synthesis keeps the register names of the RTL on the flops, so that the
equivalence check, the scan reports and the SDC match the RTL. The flops are
renamed after their registers before the first purge of unused names, which
otherwise can leave a register with the name of the submodule port that it
feeds. Equal registers are still merged, so the egress FIFO keeps no binary
copy of a Gray pointer's top bit, which would otherwise take the crossing's
name away from ``u_egress_fifo.wr_gray[4]``. Yosys inserts a clock gate
``sg13g2_slgcp_1`` on every bank of eight or more flops with one enable, and
the flow ties the gate's test enable to ``scan_en``, as in the ``clock_gate``
wrapper. ABC maps with its delay script (``ABC_AREA = 1``), the buffers that
it inserts are removed at the floorplan, and the slow corner is the mapping
target. Flops are replaced by scan flops just before the power grid is built.
Placement repairs setup timing at the slow and fast corners, with the three
SRAM types' Liberty views in both.

7.8 Size
--------

The first full synthesis was made at six MAC lanes (run 01) and repeated at
four (runs 02 and 04). The counts below are without the buffers that ABC
inserts.

=====================  ==========  ==========
Group                  6 lanes     4 lanes
=====================  ==========  ==========
Logic cells            71,588      63,957
Logic area (µm²)       992,171     912,021
Flops                  7,400       7,218
Clock gates            143         135
=====================  ==========  ==========

Two lanes cost about 7,600 cells, and the MAC engine holds 39% of the cells
at six lanes, the peak reducer 22% and the IFFT 20% (run 02), so no lane
count comes near the first plan of 32,000 cells. The planned size is
therefore 64,000 logic cells at four MAC lanes, the lowest allowed count,
as the first synthesis gave (run 02), and the block is built at four lanes.

7.9 Scan chains
---------------

Every flop is a scan flop (``sg13g2_sdfrbpq_1`` or ``_2``) from the power
grid step on, and ``flow/scan_chains.tcl`` stitches the eight chains after
global placement, when the flops have their positions. Each flop is assigned
to ``clk`` or ``uc_clk`` by tracing its clock pin back to a port through
clock gates and buffers.

Every chain holds the same number of elements within one, the lockup latch
counted. The ``clk`` flops are cut into eight bands by height. Chain 7 takes
the band beside the ``uc_clk`` flops, which sit in the gap between
``u_window`` and ``u_kernel`` at the east edge, and holds fewer ``clk``
flops. Chains 0 to 6 take the other bands from south to north. The scan
inputs sit at mid-height on the west edge and the scan outputs in the gap
between ``u_window`` and ``u_kernel`` on the east edge. Within a band the
chain runs in columns of about 48 µm from west to east, away from the pins
and back in turn, with an even number of columns. It starts at the west end
of the band's edge nearer the scan input and ends at the east end of the
same edge, so that the first flop lies near its scan input and the last
near its scan output. The ``uc_clk`` flops of chain 7 follow the lockup
latch along horizontal strips of about 48 µm.

The chains of run 12 are listed below.

=======  ===============  ================  =====  ==================================
Chain    Input            Output            Flops  Contents
=======  ===============  ================  =====  ==================================
0 to 2   ``scan_in[i]``   ``scan_out[i]``   903    ``clk`` flops
3 to 6   ``scan_in[i]``   ``scan_out[i]``   902    ``clk`` flops
7        ``scan_in[7]``   ``scan_out[7]``   901    844 ``clk`` flops, lockup latch,
                                                   57 ``uc_clk`` flops
=======  ===============  ================  =====  ==================================

The lockup latch ``scan_chain7_lockup`` is a ``sg13g2_dllrq_1`` placed at the
last ``clk`` flop of chain 7. Its ``GATE_N`` pin is on that flop's clock net,
so the latch is open while ``clk`` is low and holds the bit launched on a
rising ``clk`` edge until the next ``uc_clk`` edge. Its ``RESET_B`` is tied
high by ``scan_chain7_lockup_tie``. The latch adds no shift cycle.

Each scan flop's ``SCE`` pin is on ``scan_en`` and its ``SCD`` pin on the
``Q`` of the element before it, or on the buffer of ``scan_in[i]`` for the
first. Every scan port has a ``sg13g2_buf_4`` of its own beside its pin
(``scan_in_i_buffer``, ``scan_out_i_buffer``), so that no port net reaches a
flop or leaves one directly. The RTL ties ``scan_out`` low. The stitching
moves each output port to the buffer of the last ``Q`` of its chain and
removes the tie cell. No chain ends on the first stage
of a synchronizer (``first_stage`` in ``sync_cell``, ``stage[0]`` in
``reset_sync``), whose output would then leave the block unsynchronized. Such
a flop trades places with the one before it.

The functional constraints hold ``scan_en`` at 0, and the resizer leaves a
net under case analysis unbuffered. After stitching, ``scan_en`` reaches
7,353 pins (run 11), so a ``repair_design`` with the case analysis lifted
buffers it and the analysis is set again. Run 12 made that repair in the
stitching script, where its buffers raised the utilization read after
global placement to 56.93% (landing checks of commit 6be42de). The repair now
runs in the placement repair hook after detailed placement. In run 12 the
port drives three buffers.

The order is written to ``scan_chains.txt`` in the flow's report folder. A
header line for each chain gives its ports and its length in flops, and each
following line gives the chain, the position from ``scan_in``, the clock that
shifts the element (``clk``, ``uc_clk``, or ``clk_low`` for the latch) and the
instance name as in the netlist.

7.10 Clock tree
---------------

The tree is built by the flow's tree builder on both clocks, with the
settings below.

==============================  ==================  ==========================================
Setting                         Value               Reason
==============================  ==================  ==========================================
Sinks per leaf buffer           8                   the Liberty fanout limit, clocks included
Buffer distance                 300 µm              one ``sg13g2_buf_16`` per H-tree segment
Clock wire estimate             Metal4              the layer of the trunks
Trunk rule                      ``clock_trunk``     double width and spacing, section 7.6.3
Timing repair                   after the tree      with the constraints read again
==============================  ==================  ==========================================

The port budgets count from the mean clock arrival at the registers, so
``flow/cts_repair.tcl`` sets ``clock_tree_built`` and reads the functional
constraints again once the tree exists. Setup and hold are then repaired at
the slow and fast corners with a margin of 0.1 ns each, and the cells are
legalized with the padding of section 7.6.2.

Every SRAM clock pin sits behind the clock gate of its wrapper, which drives
that pin alone, and the tree builder balances the gate against the register
banks. An SRAM must be clocked no later than the registers that take its read
data. ``flow/sram_clocks.tcl`` therefore moves each SRAM clock gate up its
own chain of tree buffers to the first net that clocks the SRAM at least
0.1 ns ahead of the earliest of those registers at the slow corner. The walk
stops at any cell other than a buffer, so that no gating changes. Each moved
gate is driven by a ``sg13g2_buf_8`` of its own at the tap, whose delay is
counted as 0.12 ns, so that the wire to the gate, up to 1 mm, does not load
the trunk above the tap.

Two steps shorten and even out the tree. The kit's only scan clock gate,
``sg13g2_slgcp_1``, has drive strength 1, and the tree builder puts the roots
of a gate's subtrees at the centre of its loads, up to 575 µm away.
``flow/cts_setup.tcl`` therefore puts a ``sg13g2_buf_8`` beside every clock
gate with more than one load before the tree is built, so that the gate
drives one pin and the buffer drives the wire (run 14). The builder skips a
net that holds a buffer of the resizer, so each of these buffers is marked
as part of the netlist. After the tree, ``flow/clock_balance.tcl`` puts
chains of ``sg13g2_buf_2`` in front of the driver of every leaf net whose
registers arrive more than 0.35 ns before the latest register at the slow
corner.

The port's driver drove the whole wire from the west edge to the first tree
buffer, 130 fF, in 0.25 ns at the slow corner (run 17), and that delay adds
to the insertion delay of every register. ``flow/cts_setup.tcl`` therefore
also puts a ``sg13g2_buf_16`` at each clock pin before the tree is built.

Three steps follow on the built tree. The builder left the roots of 12 gated
subtrees with 16 loads, its dummy loads included (run 17), against the kit's
fanout limit of 8. ``flow/clock_fanout.tcl`` splits the loads of every clock
net with more than eight by position into groups of at most eight, and each
group after the first gets a copy of the driving buffer on the same input
net, so that no level is added. The leaf balance follows, and the SRAM clock
moves come last, on the arrivals that the balance left. In run 17 the balance
ran after the moves and delayed four SRAMs behind their read registers by up
to 84 ps. The balance counts register clock pins only, and its goal of
0.35 ns leaves room for the growth of the spread from the tree estimate to
the extracted wires, which was 0.18 ns in run 17 with the SRAMs' lead
included. A leaf net can also drive the buffer of a lower leaf, so each chain
is shortened by the chains of the leaf nets above it (run 18).

A buffer of its own for every register whose clock slew exceeds 120 ps at the
slow corner was tried in the tree step on the estimate of the placed wires.
The estimate flagged 74 registers and two SRAM clock pins, where the
extracted wires of run 17 had one register over the sign-off limit, and the
added level raised the latest arrival by 0.25 ns. The step was therefore
left out.

In mode ``shift`` the reset pins reach the flops' clear pins past the
synchronizers, and ``uc_rst_n`` is timed on ``uc_clk``, whose tree is about
2 ns shorter than that of ``clk``. Its release reached the clear pins of the
``clk`` flops of the egress FIFO's reset synchronizer 1.15 ns before their
clock (removal, run 17), and the resizer repairs no removal check.
``flow/reset_delay.tcl`` therefore walks back from each such clear pin to the
first pin whose fanout holds only ``clk`` flops and puts a chain of
``sg13g2_dlygate4sd3_1`` there, long enough to cover the latest ``clk``
arrival at those flops less the mean ``uc_clk`` arrival, plus 0.3 ns, at the
slow corner. On the tree of run 17 this takes 13 cells on three loads and
turns the removal slack from -1.14 ns to +0.89 ns at the slow corner and
+0.22 ns at the fast corner. In mode ``func`` these paths stay within their
bound of one core period.

``flow/stage_report.tcl`` writes the slack at each corner, the insertion
delay and skew of each clock, and the lead of each SRAM clock after the tree
and after global routing. Insertion delay is the latest arrival at a
register or SRAM clock pin, and skew is the spread of those arrivals. The
figures of run 19 at global route, which run 21 repeated, are given below.
The figures of the routed block are given in the README and in the record of
run 21.

==========  ======  =====  ==============  =========
Clock       Corner  Sinks  Insertion (ns)  Skew (ns)
==========  ======  =====  ==============  =========
``clk``     slow    7184   3.022           0.509
``clk``     fast    7184   1.263           0.245
``uc_clk``  slow    57     1.050           0.062
``uc_clk``  fast    57     0.426           0.031
==========  ======  =====  ==============  =========

The latest registers sit behind two clock gates, a unit gate of the RTL and a
gate that synthesis added, and the branches without gates carry chains of up
to 18 delay buffers of the builder's latency balancing. The insertion delay is
therefore set by the gated branches and by the 2.9 mm width of the core,
which the tree crosses from the ``clk`` pin on the west edge.

7.11 Routing and finishing
--------------------------

Signals are routed on Metal2 to TopMetal1. Clock nets that reach no register
clock pin, which are the nets above the leaf buffers, are held to Metal4 and
Metal5 by the router's clock layer range (``flow/global_route_setup.tcl``),
and carry the ``clock_trunk`` rule there. They reach their pins on the lower
layers through vias. The reserved Metal5 tracks are routing obstructions from
the power grid step on, so the router sees them as blocked. The global router
derates each layer's capacity by the adjustments of section 7.6, which
leave Metal2 and Metal3 room for the detailed router.

The global router reports its resources before it routes. The figures of
run 12 are given below. Metal5 keeps 863,858 tracks of 1,041,477 after the
adjustment, and the obstructions on the reserved tracks are already
subtracted from the original figure.

The global router counted 1,041,477 of 1,515,992 Metal5 track segments as
free in run 21, which is 68.7% and not the three tracks in four that the
reserved tracks leave. The difference is the supply straps, which the plan
places on Metal5 between the reserved tracks. ``scripts/metal5_capacity.py``
counts the track length on the global route of run 21 within the layer's
spacing of a shape. The 1,165 reserved blockages take 24.99% of it, the 387
supply straps 6.91%, and 68.10% is free. The router's figure is 0.6 points
higher, since it counts whole tracks per gcell.

==========  ==========  =========  ==========  =======  ========
Layer       Direction   Original   Derated     Demand   Usage
==========  ==========  =========  ==========  =======  ========
Metal2      vertical    966,613    320,295     129,225  40.4%
Metal3      horizontal  1,172,115  563,383     213,206  37.8%
Metal4      vertical    975,106    786,477     120,527  15.3%
Metal5      horizontal  1,041,477  863,858     102,735  11.9%
TopMetal1   vertical    300,141    196,170     6,049    3.1%
==========  ==========  =========  ==========  =======  ========

``flow/global_route_check.tcl`` stops the flow before detailed routing when
the global route or any incremental route after repair leaves a gcell over
capacity. It then repairs antennas with a ratio margin of 50%.

The clock trunks are routed before every other net, in a session of their
own after the global route (``flow/trunk_stage.tcl``, part of ``make grt``),
because the detailed router has no layer range per net and, routing all
nets together, took trunk runs down to Metal3 at 1,028 places in release
1.0. The trunk session keeps only the trunks' guides, cuts their pin guides
to the gcells under their pins, and blocks Metal2 and Metal3 outside a
window around each trunk pin and TopMetal1 whole, so the router can leave
Metal4 and Metal5 only to reach a pin. Antenna repair follows in the same
session. A trunk that still has a violation there is routed again once with
the area of the violation opened by a row, and a trunk that fails again
loses its wire and goes to the detailed route with its rule but without a
hold. The obstructions are removed and the trunk wires written back into the
global route's database.

The detailed route then holds the trunks (``flow/trunk_hold.tcl``). Each
trunk's wire is taken off its net and kept in the block, the net is made
special with the same shapes as special wires, and every held Metal4 and
Metal5 shape gets a routing obstruction that reaches out by the rule's extra
spacing, since the router applies a net's wider spacing only to wires that
it may move. The join puts the same wire back on its net, so width, rule and
topology are unchanged. Holding the trunks a second time in one router
session stopped the router with an internal error (run 39), so every held
route runs in a session of its own. After the flow's detailed route, the
rounds of ``flow/route_rounds.tcl`` each read the last router report, take
the wires off every net of a violation (a trunk among them then routes
without a hold), repair antennas and move new diodes out of the padding,
hold the other trunks, route and join. The rounds stop when one finds
nothing to route, and ``make route`` fails after four. A held trunk cannot
move, so a short between it and a signal pin beside a clock gate stays
through the whole route (run 39) and is cleared only by such a round.
``scripts/check_joined.sh`` then traces every net of the joined database
from pin to pin, runs the kit's metal and via rules on a stream of its wires
and counts trunk spacing, and the fill reads the database only if it
passes. After detailed routing, the gaps in the rows are filled with
``sg13g2_fill_1`` to ``sg13g2_fill_8`` only, because the kit's decap cells
break its rule M1.b. The platform's layer map streams every pin both as a
drawn shape on datatype 0 and as a pin shape on datatype 2, so the kit's
deck needs no copy of the pins on another datatype.

The flow's estimate at global route missed what the extracted wires showed
at sign-off. In run 17, setup of +0.08 ns and hold of +0.05 ns at global
route became -0.48 ns and -0.063 ns, and SRAM outputs under their limit of
64 fF reached 90 fF. ``flow/global_route_setup.tcl`` therefore sets wider
margins for the repairs of the global-route step than for those of the tree
step, as listed below.

=====================  ==========  ===========
Margin                 Tree step   Global route
=====================  ==========  ===========
Setup                  0.1 ns      0.4 ns
Hold                   0.1 ns      0.2 ns
Capacitance            none        40%
Slew                   none        30%
=====================  ==========  ===========

The routed block is repaired once more on its own extraction
(``flow/signoff_eco.tcl``, ``make route-eco``, the last step of
``make layout``). The final extraction uses the sign-off's rules, and its
capacitance is scaled by 1.12 for the slow corner and by 0.88 for the fast
corner as sign-off scales it. The repair removes the fill and splits the
loads of every buffered data net over the kit's fanout limit of 8. The
loads nearest the buffer stay on it, and the rest go in groups of at most
8 to copies of the buffer placed among them and driven from the buffer's
own output. Copies that shared the buffer's input net stretched that net
to 1.1 mm behind an inverter in run 44 (1.64 ns at the slow corner), a net
that the repair keeps at its extracted values and cannot see. The drivers of nets that break the slew limit on the
extracted wires are sized up one step at a time, since the design repair
estimates wires from the placement and found none of the 37 slew
violations of run 40. It then repairs slew,
capacitance, setup and hold with margins of 5%, 0.05 ns and 0.03 ns, locks
every cell that it did not add or resize around the legalization, and
removes the wires of only those nets whose pins, cells or cell positions
changed. It stops if it would change a trunk net. The changed nets are
routed with the trunks held, the same rounds follow in sessions of their
own, and ``flow/signoff_eco_fill.tcl`` checks the route (router violations,
antennas and nets open in pieces), fills the rows and writes the database
from which the flow's report and GDS steps make ``6_final`` again.
``make signoff-eco`` runs the same repair on the parasitics of the last
whole sign-off run.

``flow/eco.tcl`` (``make eco``) is an older repair of the routed and filled
block that routes every signal net again. It ran once in full (run 17) and
is not part of ``make layout``.
