.. ===========================================================================
.. 26_repeat_builds.rst: two builds of one commit with spare cells
.. ===========================================================================

=======================================================
Run 26: Two Builds of One Commit with the Spare Cells
=======================================================

1. Builds
=========

Commit ``5079227`` adds the spare cells of both levels (specification
11.7), runs every OpenROAD session under ``setarch --addr-no-randomize``
and clears the GDS dates (review R66). Two clean clones of it were built
side by side with ``make handoff-tile`` and ``make handoff-top`` at
``THREADS=8``, each into an empty build folder with an empty HOME. The
second build was stopped in the top's routing once the tile had shown the
result below, and the first build was stopped with it.

2. Cause
========

The two tiles' databases are byte-equal up to ``cts.odb`` and differ from
``cts_repair.odb`` on (``md5sum`` of every stage database). The two
``cts_repair`` logs differ in two lines only, both after the repair:

.. code-block:: text

   < [INFO DPL-0020] Mirrored 12002 instances
   > [INFO DPL-0020] Mirrored 12003 instances
   < [INFO DPL-0022] HPWL after           133916.2 u
   > [INFO DPL-0022] HPWL after           133916.0 u

This is the symptom of runs 21 and 22 at the top (review R65). The
mirroring pass builds its list of candidates from a table of nets hashed
by address, and sorts it by wire length, so nets of equal length keep the
table's order. With address randomization off, the addresses of the
repair's new nets still depend on the order in which the repair's threads
allocate. Two sessions of the tile's ``cts_repair`` without the pass,
started from the first build's ``cts.odb``, gave byte-equal databases,
and commit ``8588a6b`` leaves ``optimize_mirroring`` out of the flow. The
pass had shortened the wire by 0.9% at the top.

The two builds' tile GDS files differ, as the databases do. The date
clearing was checked on runs 21 and 22, whose tile layouts are equal and
whose streams differed in 822 bytes: after ``flow/common/gds.py`` cleared
the 137 dates of each, ``cmp`` found them byte-equal.

3. Spare cells and the tile
===========================

The floorplan check on the first build's final tile (the check of
``make signoff``) reads:

.. code-block:: text

   PASS  start utilization: 62.999% of the core after scan insertion and spares (from 61% to 63%)
   PASS  spare count: 12 groups of 12: 12 flop, 24 inv, 24 nand, 24 nor, 12 xor, 12 aoi, 12 oai, 12 select, 12 tie
   PASS  spare cells: 144 cells, fixed, tied and unloaded, flops held
   PASS  spare reach: every row site within 27.3 um of a spare of each kind, oai the farthest (at most 47 um)

It was seen to fail twice. On a copy of that database with
``spare_c0_nand_1`` moved by 0.54 um and the output of ``spare_w1_xor``
tied back onto its group's tie net, it printed ``FAIL  spare cells: 144
cells, 28 faults: spare_c0_nand_1 moved from 32.400, 39.960;
spare_w1_aoi/A1 is not on a spare tie cell; ...``. On release 1.2's final
tile, which has no spares, it printed ``FAIL  spare count: 0 groups of
12`` and failed the reach with no spare of any kind.

Sign-off of the first build's tile, from a checkout of ``e7b195d``, whose
testbench carries the minimum cases (run 24), gave ``SIGNOFF PASS
mlse_tile: 28 passed``, with nothing reported about the spares. The
figures beside release 1.2 are in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Run 22
     - Run 26, first build
   * - setup SS / TT / FF (ps)
     - +53.8 / +198.7 / +233.7
     - +46.1 / +219.0 / +247.9
   * - hold SS / TT / FF (ps)
     - +21.9 / +12.0 / +7.2
     - +16.0 / +11.8 / +7.6
   * - placed tile, setup at SS (``timing_cts_repair_func.rpt``)
     - +28.8
     - +34.5
   * - cell area, routed utilization
     - 4,128.9 um2, 66.5%
     - 4,139.7 um2, 66.6%
   * - power in the workload
     - 12.97 mW
     - 12.97 mW
   * - mutants
     - 29 of 30 at a release
     - 30 of 30 (``signoff run``, not ``--release``)

4. Not checked
==============

The top of either build was not finished, so neither the top's spares nor
its repeatability were judged in this run.
