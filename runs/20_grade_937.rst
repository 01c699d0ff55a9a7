.. ===========================================================================
.. 20_grade_937.rst: path classes at 1066.7 ps and the tile's trials
.. ===========================================================================

==========================================================
Run 20: Path Classes at 1066.7 ps and the Tile's Trials
==========================================================

1. Run
======

The 937.5 MHz grade clocks the core at 1066.7 ps, 62.7 ps shorter than
release 1.1. Run 20 first timed release 1.1's routed tile at the new period
with no new layout, and then took changed RTL and tile flow stages through
placement and global route, each trial in a build folder of its own at 4
threads. One trial went on to a detailed route. The figures are at SS
with 5% OCV.

2. Release 1.1 at 1066.7 ps
===========================

``scripts/path_classes.tcl`` read run 19's routed tile (``final.odb``,
byte-equal to run 18's) with the SS extraction of its sign-off run and
``MLSE_CLK_PERIOD=1066.7``. It gives each class its worst path and the
number and total negative slack of the endpoints that fail::

    class              slack_ps  failing     tns_ps  worst path
    branch_minimum        -40.8      270    -3183.5  u_engine0.error_b_q[315]$_DFF_P_/QN -> u_engine0.bm_min_q[558]$_SDFF_PP1_/D
    add_compare            10.3        0        0.0  u_engine0.survivor_pick_q[3]$_DFF_P_/QN -> u_engine0.survivor_pick_q[10]$_DFF_P_/D
    level_table            11.9        0        0.0  u_levels.g_level_lane[0].xtalk_wide[0]$_DFF_P_/QN -> u_levels.level_a[173]$_DFF_P_/D
    level_sums             29.7        0        0.0  taps_q[9]$_DFF_P_/QN -> u_levels.g_level_lane[0].g_pair[8].g_other[0].base[9]$_DFF_P_/D
    output_port           169.7        0        0.0  taps_q[31]$_DFF_P_/QN -> scan_out[3]
    input_port            187.6        0        0.0  scan_in[0] -> taps_q[9]$_DFF_P_/SI
    error                 189.0        0        0.0  u_engine0.sample_q[8]$_DFF_P_/QN -> u_engine0.error_b_q[384]$_DFF_P_/D

At 1129.4 ps the same classes read +21.9, +73.0, +74.6 and +92.4 ps, so
every class loses the full 62.7 ps. The branch-metric class is the only
one that fails. Its worst path spends 114.7 ps in the flop, 334 ps in a
ripple of six FAx1 cells and 473 ps in the two-level compare tree of the
minimum. Its launch clock arrives at 205.1 ps and its capture clock at
171.8 ps, because the error and branch-metric registers hang below
different clock gates whose paths part at the root, and 5% OCV acts on the
whole of both. The add-compare-select loop keeps +10.3 ps, within the
30 ps that calls for a restructure: its candidate sum is a ripple of
HAxp5 and FAx1 cells (384 ps of 956 ps at placement).

3. Trials
=========

The trials are listed in the table below. Each placed figure is the worst
path of its class on the detailed placement with placement parasitics
and ideal clocks; the clock-tree and global-route figures are the flow's
own, on its repaired databases with propagated clocks. Trials E to H sized
the core from the cell area, as the floorplan then did, so that their dies
grew to 84.24 um (review R61); the later trials hold the frozen 81.27 um
die.

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 10 36

   * - Trial
     - Change
     - Synthesis (um2)
     - Start use
     - Result
   * - A
     - release 1.1's RTL and flow at 1066.7 ps
     - 3,655.4
     - 61.9%
     - placed: branch +24.6, loop +53.5, level table +72.6 ps
   * - B
     - no adder map
     - 4,886.4
     - 
     - rejected at synthesis: +33.7% of area, 21.8% SLVT
   * - D
     - Yosys's own ABC pass left out (``-noabc``)
     - 4,553.0
     - 
     - placed: branch -3.6, loop +100.0, level table +287.4 ps; +24.6%
       of area
   * - E
     - parallel minimum: six compares side by side
     - 3,858.1
     - 62.0%
     - placed: branch +77.3, loop +33.8 ps; global route +0.4 ps
   * - F
     - E and a Kogge-Stone carry tree for the loop's candidate sum
     - 3,915.6
     - 62.0%
     - placed: branch +89.4, loop +58.0, level sums +47.6 ps; clock tree
       +10.2 ps (level sums: taps launched 34.8 ps after the capture)
   * - G
     - F and one weighted sum for the level pairs
     - 3,940.5
     - 62.0%
     - placed: branch +54.0, loop +77.0, level sums +92.5 ps; global
       route +2.9 ps on the branch class; routed, the flow's extraction:
       branch +28.6, loop +45.4, level sums +54.3, level table +66.6 ps
   * - H
     - G and two BUFx2 ahead of the branch-metric clock gates
     - 3,940.5
     - 62.0%
     - clock tree +52.9 ps; global route +11.3 ps
   * - H2
     - H and a 20 ps setup margin in the clock-tree and global-route
       repairs
     - 3,940.5
     - 62.0%
     - global route +27.0 ps
   * - I3
     - H2 on the frozen 79.11 um core
     - 3,940.5
     - 66.5%
     - rejected at floorplan, over the 61% to 63% band
   * - S1
     - release 1.1's minimum and level sums, carry tree with kept
       generate nets only
     - 3,714.8
     - 62.9%
     - not taken further
   * - S4
     - S1 and the parallel minimum saturated after its select
     - 3,705.8
     - 62.7%
     - taken to run 21

In trial G the global route read the branch class at +2.9 ps, down from
+54.0 ps placed: the error group's launch arrived at 223.8 ps and the
branch-metric group's capture at 185.3 ps, although their mean arrivals
were 207.7 and 205.3 ps. OCV on two clock paths that part at the root
takes 38.5 ps. The flow also stops its setup repair at zero slack, so
nothing recovered it. Trials H and H2 address these two causes in the
flow. The detailed route of G showed the global-route estimate to be
pessimistic by about 26 ps on this class (+2.9 to +28.6 ps).

Trials B and D confirm the note in ``flow/mlse_tile/config.mk``: the kit's
adder map and Yosys's own ABC pass keep the tile small, and leaving either
out costs a quarter to a third of its area. Yosys's ``extract_fa`` and the
ABC pass map a carry tree written in plain RTL back to a ripple of FAx1 and
HAxp5 cells (13 to 17 levels for a 9-bit sum in a stand-alone test, 7 with
kept nets), which is why ``mlse_carry_lookahead`` keeps its generate nets.

Each RTL change was proved equal to release 1.1's module by a SAT miter in
Yosys (all 60 inputs of the minimum, all inputs of the add-compare-select
step). The same miter found a counterexample at once when the tie rule of
the pairwise compare was changed from ``<=`` to ``<``.

4. Decisions
============

* RTL (review R57): the minimum of the four branch sums compares them
  pairwise in parallel and selects the winning sum before one saturation,
  and the add-compare-select candidate sum uses a carry tree. The level
  sums stay as in release 1.1. ``TILE_STEPS`` and the schedule constants
  are unchanged.
* Tile clock tree (review R58): two BUFx2 ahead of the branch-metric clock
  gate. The branch-metric registers then feed the loop with 99 ps of setup
  at global route.
* Tile repairs (reviews R59 and R60): setup to a 20 ps margin and hold to
  10 ps at the clock tree and the global route.
* Tile floorplan (review R61): the frozen 293-row core, whatever the cell
  area.
* Top (review R56): the repair before routing keeps a 25% slew margin.
  On run 19's layout the extraction read up to 29% above the global-route
  estimate at pins that it put over 280 ps (``place3527/A``, 230.2 ps
  estimated, 295.9 ps extracted).

5. Not Checked
==============

The trials' figures come from the flow's own timing, not from sign-off,
and only trial G was routed. Its die was the larger one of review R61.
Run 21 builds the adopted RTL and flow at 8 threads.
