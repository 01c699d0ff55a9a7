.. ===========================================================================
.. 06_top_clock_tree.rst: top clock tree and global route, first pass
.. ===========================================================================

=======================================
Run 06: Top Clock Tree and Global Route
=======================================

1. Run
======

The top was placed again against the routed tile's views of run 05 and then
taken through ``make cts-top timing-cts-top route-global-top
timing-route-top THREADS=8``. The 40 macro clock pins were taken off ``clk``
before the tree was built and joined to the nearest ungated register clock
net after it, each through a buffer of its own. Repair ran at the slow and
fast corners with a hold margin of 10 ps.

2. Results
==========

The slack at each corner is given in the table below, in ps, as setup and
hold.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Stage, mode
     - SS
     - TT
     - FF
   * - placed against routed tile views, ``func``
     - +170.9 / +16.9
     - 
     - 
   * - after the tree and repair, ``func``
     - +135.0 / +15.1
     - +225.6 / +14.4
     - +279.5 / +8.6
   * - after global route, ``func``
     - +132.9 / +9.4
     - +207.1 / +15.8
     - +250.8 / +9.3
   * - after global route, ``shift``
     - +4,576 / +36.3
     - +4,665 / +21.5
     - +4,718 / +10.7

Global route had no overflow on any layer, at 6.27% usage and 270,954 um of
wire. The worst clock-pin slew at TT was 59.1 ps against the 60 ps limit,
after 50 um repeaters on the macro clock nets (152 ps without them).

3. Open
=======

The tree is not yet balanced as the plan asks. Each tile's registers run 29
to 70 ps ahead of the top registers that feed them, because the tree builder
appears to balance against the view's longest clock path, not the tile's mean
insertion delay. The top's 100 clock gates land on the tree with the tiles,
and the 29 ungated registers sit behind 16 delay buffers, which cost 3,428
hold buffers. The register skew is 141 ps at SS. A tie net with 772 loads
has a slew of 2.3 ns at route and needs tie fanout repair at placement.
Detailed route of the top, fill, GDS and flat timing of both levels were not
run. A first detailed-route iteration left 8,310 violations and was stopped.
