.. ===========================================================================
.. 02_tile_placement.rst: one-engine tile through detailed placement
.. ===========================================================================

=======================================
Run 02: Tile Through Detailed Placement
=======================================

1. Run
======

``make tile ci-tile early-tile THREADS=8`` took the one-engine tile from ORFS
synthesis through the project's stages to detailed placement: floorplan with
the scan swap, power grid, pins, bit-slice placement, global placement with
scan stitching, repair and detailed placement. A clean rebuild took 4 min 47 s
on 6 threads. Timing is at SS with placement parasitics and ideal clocks,
before the clock tree.

2. Results
==========

The figures of the run are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - core, die
     - 79.11 um square, 81.27 um square
   * - utilization after scan insertion
     - 61.9% (62.8% after repair)
   * - setup WNS, TNS (``func``)
     - +34.0 ps, 0
   * - hold WNS (``func``)
     - +10.9 ps
   * - setup WNS (``shift``)
     - +3,293 ps
   * - scan chains
     - 4 chains of 758, 757, 758 and 757 flops
   * - bit-slice registers
     - 644, worst 0.810 um from the planned site
   * - SLVT share
     - 6.1% of 29,573 cells
   * - floorplan and CI checks
     - ``FLOORPLAN CHECK PASS``, ``CI CHECKS PASS``
   * - early sign-off
     - SIGNOFF PARTIAL, 5 of 5 checks passed

The worst path runs from an error register through the ripple branch-metric
adder (FAx1 cells, 440 ps) and the parallel minimum into ``bm_min_q``::

    Startpoint: u_engine0.error_b_q[266]$_DFF_P_
    Endpoint: u_engine0.bm_min_q[185]$_SDFF_PP1_
         5    4.0  145.1  142.7  551.0 v _53031_/SN (FAx1_ASAP7_75t_L)
         1    2.9   20.5   30.4 1036.3 v _49847_/Y (AO21x2_ASAP7_75t_SL)
                                  34.0   slack (MET)

The add-compare-select loop has +99 ps and the error stage +290 ps.

3. Open
=======

The clock tree, routing and hold repair are not done, so the 34 ps of setup
margin is not yet a routed figure. If the tree and routing take it, the
branch-metric add can move into the error stage, which has 290 ps to spare.
The picture of the placed tile is ``runs/tile_placed.png``.
