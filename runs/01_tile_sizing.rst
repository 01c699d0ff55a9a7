.. ===========================================================================
.. 01_tile_sizing.rst: first synthesis and the engine count
.. ===========================================================================

==================================
Run 01: First Synthesis and Sizing
==================================

1. Purpose
==========

The plan sets ``ENGINES_PER_TILE`` at the first synthesis to the value, 1 or
2, whose tile cell count comes nearest 24,000. The tile was synthesized by
ORFS at the WC corner with LVT and SLVT cells for both values, from the same
RTL, first with ``SYNTH_ARGS = -noabc`` and an empty adder map and then with
the flow's present settings (``flow/mlse_tile/config.mk``).

2. Results
==========

The counts from ``flow/common/synth_summary.py`` on the ORFS ``synth_stat.txt``
are given in the table below. Logic cells exclude buffers and ties. The first
two rows used ``SYNTH_ARGS = -noabc`` with an empty adder map, the last two
the flow's present settings (the stock adder map and Yosys's own ABC pass).

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 12 14 14

   * - Tile, synthesis settings
     - Cells
     - Logic cells
     - Flops
     - Area (um2)
     - SLVT share
   * - two engines, ``-noabc``
     - 65,710
     - 61,205
     - 4,819
     - 8,346.8
     - 20.6%
   * - one engine, ``-noabc``
     - 38,992
     - 36,388
     - 3,070
     - 4,966.7
     - 16.4%
   * - two engines, stock
     - 49,353
     - 48,508
     - 4,779
     - 6,148
     - 
   * - one engine, stock
     - 29,329
     - 28,856
     - 3,030
     - 3,655.4
     - 7.6%

A Yosys run with ABC mapping for delay (``abc -D 1129``) gave 52,173 cells
for two engines. The top level's own logic, with the tiles and macros as black
boxes and two engines per tile, came to 13,073 cells and 4,388 flops.

The stock settings were kept. On the same RTL, global placement of the
two-engine tile took 650 s with ``-noabc`` against 226 s stock, and its slack
was +118 ps against +31 ps. The one-engine tile meets timing at placement with
the stock settings (run 02).

3. Cause
========

Each engine computes 128 absolute errors, 256 saturating branch-metric sums
and 64 four-way minima with their indices in every step, and the tile builds
128 levels from the taps. The 128 minimum units of a two-engine tile alone
took 26,752 cells. No bit-exact sharing of this work between engines exists,
because the engines decode different windows.

4. Decision
===========

One engine is 12,388 logic cells from 24,000 and two are 37,205 away with the
first settings (4,856 and 24,508 with the stock settings), so
``ENGINES_PER_TILE`` is 1. The block now decides 6 symbols per cycle at full
input rate, the source sends 12 samples in at most every second cycle, and a
die needs ten blocks per lane pair. The schedule was changed for one engine
(``model/schedule.py`` passes at D_OUT = 148, smallest working value 141).

Both counts are above the plan's estimate of 24,000. The one-engine tile is
below the locked ceiling of 48,000 cells, and its floorplan is derived from
its own area (run 02).
