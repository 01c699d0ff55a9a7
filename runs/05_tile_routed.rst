.. ===========================================================================
.. 05_tile_routed.rst: tile clock tree, routing and sign-off checks
.. ===========================================================================

===============================
Run 05: Tile Routed and Checked
===============================

1. Run
======

``make handoff-tile THREADS=8`` took the placed tile of run 02 through the
clock tree, repair at the slow and fast corners, global and detailed routing,
fill, the final database, GDS and the SS, TT and FF views. Then
``signoff run signoff/mlse_tile.toml --only placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
judged the result. The route took 22 minutes, the whole back end about 31.

2. First Sign-off Run
=====================

The first run failed one check::

    FAIL  electrical   7 of 13 items passed, 65 s
            fail slew/func/SS: 27 pins over; worst _55577_/B 0.3662 ns (at most 0.32)

Every pin over the limit was a load of one net of fanout 44, whose extracted
slew read 23% above the global-route estimate. Global route now repairs slew
to 75% of the limit, and the routed stages were run again. The second run
passed every check that was run.

3. Results
==========

The figures of the routed tile (extracted parasitics) are given in the table
below, in ps unless stated.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - After the tree (placement RC)
     - Routed
   * - setup WNS, SS, ``func``
     - +3.5
     - +21.9
   * - hold WNS, SS / FF, ``func``
     - +18.1 / +4.9
     - +9.9 / +0.8
   * - setup WNS, SS, ``shift``
     - 
     - +3,301
   * - skew SS / TT
     - 47.6 / 35.5
     - 48.1 / 36.3
   * - insertion delay SS / TT
     - 194 / 143
     - 189 / 140
   * - clock-pin slew at TT (limit 60)
     - 38.7
     - 39.2
   * - global-route overflow
     - 
     - 0
   * - router violations
     - 
     - 0 (8,662 after the first iteration)
   * - utilization, cells
     - 
     - 64.96%, 30,546
   * - bit-slice registers
     - worst 0.810 um
     - worst 0.810 um

Sign-off ended in SIGNOFF PARTIAL with placement, grid, routing, DRC, LVS,
parasitics, slack, corners, clocks, electrical, sdc, constrained and
exceptions passed, and macros and antenna not applicable.

4. Open
=======

Hold at FF has only 0.8 ps left, on input ports with a minimum input delay of
0 ps. Flat timing of both levels has not been run, and may read a few ps
worse. Function, logic, power and IR drop were not run on the routed tile.
The picture is ``runs/tile_routed.png``.
