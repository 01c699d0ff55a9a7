.. ===========================================================================
.. 03_top_placement.rst: top level through detailed placement
.. ===========================================================================

======================================
Run 03: Top Through Detailed Placement
======================================

1. Run
======

``make top congestion-top check-top early-top THREADS=8`` synthesized the top
with the tiles and the 20 macros as black boxes, wrote the tile's LEF and
Liberty views from the placed one-engine tile of run 02 (one corner in each
session), and took the top through floorplan, pins, power grid, global
placement with scan stitching, repair and detailed placement, then a global
route for congestion. Timing is at SS with placement parasitics and ideal
clocks. The tile views carry no clock-tree paths, because the tile has no tree
yet.

2. Results
==========

The figures of the run are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - die
     - 365.09 x 237.87 um, aspect 1.53
   * - tile channels
     - 9.88 um, tiles on a 0.432 um grid
   * - top synthesis
     - 10,874 cells (10,213 logic cells), 3,231 flops, 110 clock gates
   * - placed standard cells
     - 12,074, SLVT 4.0%
   * - setup WNS, TNS (``func``)
     - +101.5 ps, 0
   * - hold WNS (``func``)
     - +16.7 ps
   * - setup WNS (``shift``)
     - +4,536.8 ps
   * - global route
     - no overflow in the spine or elsewhere, 8.4% usage, 261,753 um
   * - scan chains
     - 16 core chains of 189 to 190 top flops, each through two tile chains,
       and one ``hclk`` chain of 194 flops
   * - floorplan check
     - ``FLOORPLAN CHECK PASS``
   * - early sign-off
     - SIGNOFF PARTIAL, lock, placement, constrained, exceptions and sdc
       passed

3. Changes During the Run
=========================

The first placement failed the floorplan check twice. No routing layers were
recorded in the database, and one channel was 10.026 um, because
``place_macro`` moved a tile until its M5 pins sat on the routing tracks. The
layers are now set at floorplan (signals M2 to M7, clock M4 to M7), and the
tiles are placed on a 0.432 um grid, which lies on both the placement grid and
the M5 tracks, so no tile moves. Every channel is then 9.88 um.

The first early sign-off failed ``sdc:driver`` on ``clk``, ``hclk`` and
``rst_n``, which no port entry covered. The configuration now gives the scan
ports half of the period on the tester's side and every other port the
BUFx4 driver. Sign-off also needs a typical view of the tile, so the flow
writes one beside the SS and FF views.

4. Open
=======

The tile views will change once the tile has a clock tree, and the top's tree
must then reach each tile's ``clk`` pin earlier by the tile's insertion delay.
The macros' hold buffering waits for the clock tree. The picture is
``runs/top_placed.png``.
