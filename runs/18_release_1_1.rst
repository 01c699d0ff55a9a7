.. ===========================================================================
.. 18_release_1_1.rst: release 1.1 from a clean checkout
.. ===========================================================================

=========================================
Run 18: Release 1.1 from a Clean Checkout
=========================================

1. Runs
=======

Run 18 builds release 1.1: the hold-buffer recovery of run 16 with the
repeatable tree of run 17, and scan chains whose top part ends on a
balanced flop (review R55). It is ``make signoff THREADS=8`` from a fresh
clone with an empty ``build/`` folder and an empty HOME.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Build
     - Commit
     - Outcome
   * - preview 6
     - ``2a3538f``
     - run 17's build folder, top from its clock tree at 8 threads;
       ``make record``'s top run for ``runs/signoff.csv``
   * - clean build
     - ``2a3538f``, then ``c42b5d4``
     - the release's clean build (section 3)

2. Chain Ends in ``shift``
==========================

In ``shift`` a tile's chains are fed by the last top flop of each core
chain. In run 17 two of those flops belonged to the input stage, which the
tree clocks 36 ps ahead of its target, so ``u_tile5``'s registers were
clocked 26.5 ps at SS after the flops that feed them, against the 20 ps
target of specification section 10.3. The flow's report had missed this,
because OpenSTA passes no clock through a clock gate whose SE pin is held
at 1 and the report kept only the ungated flops.

``flow/mlse_top/scan_order.tcl`` now ends the top part of each core chain
on a balanced flop. A trailing run of early flops moves ahead of the
balanced run before it. Chain 8, whose 190 top flops all belong to the
input stage, takes the balanced flop nearest its first tile segment from
chain 10 and gives back its own flop nearest to that one, so both keep
their lengths::

    [INFO FLW-0376] scan order: 1 flops exchanged between chains
    [INFO FLW-0377] scan order: exchanged scan_in[8] g_feed\[4\].u_feed.smp_data\[34\]$_DFF_P_ <-> scan_in[10] u_input_stage.capture_data_q\[162\]$_DFF_P_
    [INFO FLW-0346] scan order: 554 crossings, 279 under 15.0 ps of hold, 279 lock-up latches

``flow/mlse_top/stage_timing.tcl`` measures each tile in ``shift`` against
the last top flops of its chains, with the tree's arrivals taken with
``scan_en`` at 0. On run 17's tree at the clock tree's repair, ``u_tile4``
moved from 21.1 to -1.4 ps and ``u_tile5`` from 18.9 to -6.1 ps at SS.

3. Clean Build
==============

* A fresh clone of ``2a3538f``; the command printed ``signoff: 8 threads,
  8 sign-off jobs, commit 2a3538f``.
* Preview 6 renewed ``runs/signoff.csv`` while the top was being built.
  Before the sign-off steps, the clone was moved on to ``c42b5d4``, which
  changes only that file.
* From 00:53 UTC. Steps: tile hand-off 2,831 s, top hand-off 5,496 s.

Its layout equals preview 6's: ``final.v`` and ``final.def`` of both
levels are byte-identical, and so are the route's decisions::

    [INFO FLW-0370] route: 0 violations after 41 minutes
    [INFO FLW-0372] route: round 1, hold 0.8 ps, 12 slew and 0 capacitance violations
    [INFO FLW-0373] route: round 1 added 82 cells; 478 of 16591 nets changed their wires; reroute 32.1 minutes, 0 violations
    [INFO FLW-0372] route: round 2, hold 8.9 ps, 0 slew and 0 capacitance violations

The first route left 12 pins up to 6.8 ps over the 320 ps slew limit
(``place3411/A``, 326.8 ps at SS) and no negative hold. Run 17's worst
routed slew had been 312.3 ps, and the three latches more moved the
placement slightly. The round added 3 buffers for slew and 79 hold buffers
to the 10 ps margin, and the second detailed route took 32.1 minutes
(review R56). ``runs/18_top_routed.png`` is the routed top of this build,
as the flow's ``final_image`` stage wrote it.

The verdicts::

    SIGNOFF PASS mlse_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's ``record`` check passed on all 20 figures against preview 6's
record, and every figure of the top's report equals preview 6's but the
simulator's run time. Sign-off took 689 s for the tile and 2,366 s for the
top.

4. Figures Before and After
===========================

The tile's flow is unchanged, and its figures equal run 17's: setup
+21.9, +243.4 and +273.8 ps and hold +9.9, +3.4 and +0.8 ps at SS, TT and
FF in ``func``. Sign-off's slack of the top, in ps at SS, TT and FF (run
15 is release 1.0's flow with the tile balance of ``6eca10e``):

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure (top, *est.*)
     - Run 15
     - Run 17
     - Run 18
   * - setup, ``func``
     - +111.9, +226.3, +277.4
     - +112.2, +234.5, +284.1
     - +111.1, +234.4, +283.0
   * - hold, ``func``
     - +17.6, +14.5, +10.0
     - +6.1, +10.6, +0.4
     - +12.8, +15.6, +9.2
   * - setup, ``shift``
     - +4,547.2, +4,661.6, +4,712.7
     - +4,547.5, +4,671.2, +4,719.6
     - +4,546.2, +4,669.9, +4,718.3
   * - hold, ``shift``
     - +17.6, +14.5, +10.0
     - +6.1, +9.3, +0.4
     - +13.0, +15.4, +9.2
   * - port-register skew, ``clk``
     - 10.4, 10.0, 10.1
     - 45.8, 32.8, 25.5
     - 45.8, 32.8, 25.5

The flow's clock figures of the final top, in ps at SS, TT and FF:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 17
     - Run 18
   * - skew of the balanced groups (target under 70 at SS)
     - 39.6, 27.9, 32.1
     - 39.2, 26.8, 31.2
   * - input stage from the balanced mean
     - -35.9 at SS
     - -36.3, -23.9, -16.3
   * - largest tile offset, ``func`` (target 20)
     - -16.7, -12.4, -9.7
     - -15.6, -11.5, -8.9
   * - largest tile offset, ``shift``, from the chains' last flops
     - 26.5, 26.6, 26.7 (``u_tile5``)
     - -19.1, -11.7, 10.5
   * - clock-pin slew at TT (sign-off, limit 60)
     - 35.6
     - 35.1

A negative offset means that the tile's registers are clocked before the
top registers that feed them. The largest ``shift`` offset at SS belongs
to ``u_tile1``, whose chains both end on scheduler flops clocked 20.1 ps
after the balanced groups' mean at SS. Run 17's -19.8 ps there came from
the same flops.

The top's hold buffers on the final database (``scripts/hold_buffers.py``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Run 15
     - Run 17
     - Run 18
   * - top flop from input port
     - 972
     - 466
     - 526
   * - top flop from top logic
     - 486
     - 309
     - 321
   * - register-file input
     - 801
     - 0
     - 0
   * - shift path (SI)
     - 969
     - 14
     - 18
   * - all
     - 3,228
     - 789
     - 865

The first detailed route of run 18 held 786 hold buffers (465, 307, 0
and 14 by class, ``detail_route.odb``), within three of run 17's. The
repair round added the other 79 (61, 14, 0 and 4), since it works to the
10 ps margin once it runs.

Cells, area and power of the top by class (``scripts/cell_classes.py`` on
the final database and on the top sign-off's ``power/instances.tsv``;
standard cells without taps, fill and ties; power at TT in the workload,
*est.*):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class
     - Run 15
     - Run 18
     - Power, run 15 and 18
   * - hold buffers
     - 3,228, 235.3 um2
     - 865, 63.1 um2
     - 0.590, 0.119 mW
   * - delay buffers
     - 594, 43.3 um2
     - 438, 31.9 um2
     - 0.841, 0.640 mW
   * - lock-up latches
     - none
     - 279, 61.0 um2
     - 0, 0.125 mW
   * - other logic
     - 12,853, 2,242.8 um2
     - 12,853, 2,242.4 um2
     - 10.034, 10.160 mW
   * - standard cells
     - 16,675, 2,521.5 um2
     - 14,435, 2,398.5 um2
     - 11.465, 11.044 mW
   * - register files
     - 20
     - 20
     - 97.998, 97.998 mW

Sign-off's own figures, run 15 to run 18: cell area 2,569.2 to
2,446.2 um2, power 230.15 to 229.73 mW (the tiles' 93.09 mW included),
wire length 243,487 to 236,209 um, worst slew 298.3 ps at SS. The register
files stay at 98.0 mW (review R40).

5. Own Checks and Release Runs
==============================

``make signoff`` ran its own checks on the build folder in order, up to
the scan shift of the tile. It was stopped in its next step, the scan
shift of the top, when the machine was shut down, so it gave no summary
line. The steps that it did not finish (scan shift of the top, reset
check, mutant proofs, hold-buffer count) had been run by hand on the same
folder while the sign-off steps ran, with the commands of
``scripts/signoff.sh`` and output folders of their own
(``build/own-hand/``), since those steps come last and take about 90
minutes together:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Run by
     - Result
   * - flat timing, ``func``
     - ``make signoff``
     - FLAT TIMING PASS: setup +21.9 ps at SS, hold +12.3 ps at SS and
       +5.2 ps at FF, 768 s
   * - flat timing, ``shift``
     - ``make signoff``
     - FLAT TIMING PASS: setup +4,572.9 ps at SS, hold +12.3 ps at SS and
       +5.2 ps at FF, 560 s
   * - tile models against flat timing
     - ``make signoff``
     - MODEL HOLD PASS, 0 optimistic pins of 1,088 in both modes; at FF
       the model reads 3.1 ps (``srv_data``), 1.5 ps (``srv_*`` control),
       0.9 ps (``scan_out``) and 2.1 to 13.2 ps (inputs) worse than flat
       timing, 1,642 s
   * - floorplan checks, both levels
     - ``make signoff``
     - FLOORPLAN CHECK PASS at both levels: SLVT share 6.1% (tile) and
       4.0% (top), widest channel 9.882 um, 281 allowed non-scan flops at
       the top (the two synchronizers and the 279 lock-up latches)
   * - IR sum
     - ``make signoff``
     - IR SUM PASS: 1.654% on VDD and 1.934% on VSS of 3%
   * - bit-slice
     - ``make signoff``
     - BITSLICE PASS: 644 registers, worst 0.810 um
   * - scan shift, tile
     - ``make signoff``
     - PASS: 4 of 4 chains, 168 s
   * - scan shift, top
     - by hand
     - PASS: 17 of 17 chains, 279 lock-up latches, 2,236 shift cycles,
       2,983 s
   * - reset check (``scripts/xcheck``)
     - by hand
     - PASS, 424 samples, 149 s
   * - mutant proofs
     - by hand (``formal/mutant_proof.py``)
     - PASS: 6 of 6 cases as expected, 2,231 s
   * - hold buffers
     - by hand
     - 865 (section 4)

``signoff run --release`` on the same build, each level into
``build/signoff-release/``: tile SIGNOFF PASS, 27 checks; top SIGNOFF
PASS, 29 checks. ``make handoff THREADS=8
SIGNOFF_OUT=build/signoff-release`` then wrote the hand-off folder in
161 s (``HANDOFF PASS: 30 views in build/handoff``), with its manifest in
``runs/18_handoff_manifest.txt``.

6. Open
=======

* The route's repair round on slew alone (review R56), and the second
  detailed route that walks every region.
* Macro power counted high (review R40).
* 14 hold buffers on shift paths sit behind ``scan_in`` ports.
