.. ============================================================================
.. integration.rst : notes for placing Aoede-MOD in the exciter chip
.. ============================================================================

===========================
Aoede-MOD integration notes
===========================

1 Hand-off views
================

The block is delivered as a hard macro. The views below are written into
``build/handoff`` by ``make handoff``, which ``make signoff`` runs last, and
are not committed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - Full layout of ``aoede_mod`` with the ten SRAM macros and fill
   * - LEF
     - Abstract for placement, with pins, obstructions and supply pins
   * - Liberty
     - Timing views at the slow, typical and fast corners
   * - Netlist
     - Final Verilog netlist with scan
   * - SPEF
     - Parasitics extracted by the flow with the platform's rules at nominal
       values
   * - SDC
     - The block's constraints in modes ``func`` and ``shift``

The block is flat. Its only hard instances are the ten SRAM macros of the
kit, so its timing is signed off in one piece and no flat timing across a
hierarchy of partitions applies inside it.

2 Placement in the chip
=======================

The block is a 3:2 rectangle. Ingress pins are on the west edge, facing the
encoder, and egress pins are on the east edge, facing the upconverter. Signal
pins are on Metal3.

The block uses Metal1 to TopMetal1. TopMetal2 belongs to the chip and carries
nothing of the block. One Metal5 track in four is reserved over the whole block
for the chip's routes between the host interface, the upconverter and the pads.
The reserved tracks lie on the Metal5 track grid of the technology LEF (pitch
0.42 um) at every fourth track counted from the block's origin.

3 Power
=======

The block's supply pins are its TopMetal1 straps (VDD and VSS), 4 um wide at a
pitch of 91.2 um per net, running north to south over the whole core. The
chip's TopMetal2 grid connects to them from above. The static IR-drop limit of
3% per rail is shared between the levels, since their drops add.

The block's own share is signed off with the feed points that the chip's grid
is expected to give. The chip's TopMetal2 straps are taken to run east to
west over the block, VDD and VSS alternating every 100 um, with the first VDD
strap 100 um above the block's lower edge. Each crossing of a chip strap with
a block strap of the same net is one feed point. On the die of
2923.20 um x 1958.04 um this gives the points in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Net
     - Block straps
     - Chip straps
     - Feed points
   * - VDD
     - 32
     - 10
     - 320
   * - VSS
     - 32
     - 9
     - 288

The points are written by ``scripts/feed_points.py`` from the floorplan into
``signoff/feed_points.toml``, which the sign-off configuration includes. A
chip grid with fewer straps over the block needs a new IR-drop run.

4 Clocks and resets
===================

``clk`` and ``uc_clk`` enter on the west and east edges. Each is buffered by the
block's own tree, so the chip drives each with one clock net. The resets
``rst_n`` and ``uc_rst_n`` are asynchronous and are released inside the block
through synchronizers. Each must be held low for at least four ``uc_clk``
periods.

In scan shift the tester drives both clocks from one source in phase at
25 MHz, with ``test_mode`` and ``scan_en`` high.
