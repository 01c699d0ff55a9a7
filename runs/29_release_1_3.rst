.. ===========================================================================
.. 29_release_1_3.rst: clean make signoff of release 1.3
.. ===========================================================================

=========================================
Run 29: Clean make signoff of Release 1.3
=========================================

1. Run
======

Run 29 is the release build of version 1.3, the 937.5 MHz grade with spare
cells and a repeatable build. ``make signoff THREADS=8`` ran on a fresh
clone of ``60d2c5a`` beside the locked limits, with an empty ``build/``
folder and an empty HOME, so that ``lock`` is among the checks. One commit
reached the clone while it ran: ``3d7684d``, the top's record from a
working build of the same change (section 2), during the top's route and
before any sign-off step. It changes only ``runs/signoff.csv``, which no
flow stage reads, so ``3d7684d`` is release 1.3. The command printed
``signoff: 8 threads, 8 sign-off jobs, commit 60d2c5a`` and ran from 02:39
to 05:27 UTC. Its steps took 1,705 s (tile hand-off), 2,502 s (top
hand-off), 445 s (tile sign-off), 1,312 s (top sign-off) and 311 s (base
grade).

The verdicts of the two sign-off runs, and the summary line::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff at 8 threads: 17 passed, 0 failed

``lock`` passed at both levels, and ``record`` passed at both against
``runs/signoff.csv`` of ``3d7684d``. Sign-off reported nothing about the
spare cells, so no ``[[allow]]`` or ``[[inserted]]`` entry names them.

2. Hold Repair
==============

Run 28 put 1,069 hold buffers at the top, over the target of 1,000
(review R71). Every one was a BUFx2, which gives about 12 ps at FF,
because the platform bars every ``*xp*`` cell and with it the kit's delay
cells HB1xp67 to HB4xp67. The repair takes the buffer with the most delay
for its area, and HB4xp67 gives about 30 ps at FF and 52 ps at SS for 1.4
times the area of a BUFx2. ``flow/mlse_top/hold.tcl`` frees the four LVT
delay cells for the top's hold repair alone, at the clock tree, at global
route and in the routed top's rounds. Setup and electrical repair keep the
platform's cells, and the tile, whose core is at the top of its
utilization window, does not use them (specification 10.3).

The change was first tried on run 28's ``scan_order.odb`` in a working
build, whose top stages up to the scan order have run 29's stage keys::

    run 28   [INFO RSZ-0046] Found 395 endpoints with hold violations.
             [INFO RSZ-0032] Inserted 995 hold buffers.
    change   [INFO RSZ-0046] Found 395 endpoints with hold violations.
             [INFO RSZ-0032] Inserted 447 hold buffers.

Global route added 23 more (run 28: 74), at +68.4 ps of setup (run 28:
+67.9 ps) and with no overflow. The first detailed route left +2.5 ps of
hold and no slew or capacitance violation, so no repair round ran after it::

    [INFO FLW-0372] route: round 1, hold 2.5 ps, 0 slew and 0 capacitance violations

Sign-off of that working build passed at the top (29 checks, ``record``
not compared), and its ``--record`` figures are ``3d7684d``. Run 29's
top has the same stage keys, GDS and DEF (section 3). The hold buffers of
run 29 by the endpoints that they delay are given in the table below
(``scripts/hold_buffers.py`` on the final top).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Hold buffers at the top
     - Run 22
     - Run 27
     - Run 28
     - Run 29
   * - top flops behind input ports
     - 673
     - 657
     - 746
     - 263
   * - top flops behind top logic
     - 267
     - 162
     - 308
     - 201
   * - shift paths
     - 15
     - 16
     - 15
     - 6
   * - all
     - 955
     - 835
     - 1,069
     - 470
   * - cell
     - BUFx2
     - BUFx2
     - BUFx2
     - HB4xp67
   * - area (um2, ``scripts/cell_classes.py``)
     -
     -
     - 77.9
     - 48.0

The tree is unchanged, so the middle channel's tap of ungated flops still
arrives 8.9 ps earlier than in run 27, and the rise behind the input ports
from run 27 to run 28 was not traced further. The top's worst setup path
at SS moved from +110.4 ps to +95.1 ps. It is the same kind of path, a
tile's scan output to a ``scan_out`` port, which is timed in ``func``
against half the period. The wire from the last spine repeater to the
output buffer of ``scan_out[14]`` was routed longer and reaches that
buffer with 167 ps of slew at SS, against 129 ps in run 28.

3. Repeatability
================

The tile's stage keys equal run 28's at every stage, and its GDS and final
DEF are byte-equal to those of runs 27 and 28. The top was built three
times from the same stage inputs: in run 29, in the working build of
section 2 from run 28's ``scan_order.odb``, and in a twin build from an
empty folder (``make handoff-tile`` and then ``make handoff-top`` on a
fresh clone at 8 threads). The SHA-256 sums of each level's final files
(``sha256sum build/LEVEL/final.gds build/LEVEL/final.def``) are given in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - File
     - Run 29
     - Working build
     - Twin build
   * - tile GDS
     - ``22ecad08cc0f…``
     - (run 28's tile)
     - ``22ecad08cc0f…``
   * - tile DEF
     - ``5742d67b90b7…``
     - (run 28's tile)
     - ``5742d67b90b7…``
   * - top GDS
     - ``e43bb3ff5220…``
     - ``e43bb3ff5220…``
     - ``e43bb3ff5220…``
   * - top DEF
     - ``1dc0ca5a5872…``
     - ``1dc0ca5a5872…``
     - ``1dc0ca5a5872…``

The twin's first command named both hand-off targets in one ``make``,
which takes the tile's views folder as it stands when ``make`` starts.
Its top then wrote placed-tile views over the routed tile's, and its
floorplan stopped on a missing view. Those views and the top's folder
were deleted, ``make handoff-tile`` wrote the views again, equal to run
29's by ``cmp``, and ``make handoff-top`` built the top from an empty
folder. ``scripts/signoff.sh`` runs the two targets in two ``make``
commands, as the README now says.

4. Figures
==========

The two levels' figures against release 1.2 are given in the table below.
Timing is at SS unless a corner is named. The top's timing through the
register-file pins and its power rest on their typical-only models
(*est.*). The base grade's figures come from ``make base-grade`` on the
same layout.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Run 22, 1066.7 ps
     - Run 29, 1066.7 ps
     - Run 22, 1129.4 ps
     - Run 29, 1129.4 ps
   * - tile setup SS / TT / FF (ps)
     - +53.8 / +198.7 / +233.7
     - +55.9 / +219.9 / +249.9
     - +116.5 / +220.6 / +255.7
     - +118.6 / +241.8 / +271.8
   * - tile hold SS / TT / FF (ps)
     - +21.9 / +12.0 / +7.2
     - +22.9 / +13.3 / +4.6
     - the same
     - the same
   * - tile worst setup path, class
     - ``window_first_q`` to ``survivor_pick_q[3]``, add-compare-select
     - ``survivor_pick_q[13]`` to ``path_metric_q[27]``, add-compare-select
     - as at 1066.7 ps
     - as at 1066.7 ps
   * - tile worst hold path (FF), class
     -
     - ``smp_data[51]`` to ``data_q[51]``, input port
     -
     - as at 1066.7 ps
   * - top setup SS / TT / FF (ps, *est.*)
     - +119.9 / +234.2 / +276.2
     - +95.1 / +201.3 / +247.3
     - +151.2 / +265.5 / +307.5
     - +126.4 / +232.7 / +278.6
   * - top hold SS / TT / FF (ps)
     - +24.5 / +13.4 / +3.7
     - +25.0 / +17.7 / +2.5
     - the same
     - the same
   * - top worst setup path, class
     - ``u_tile7`` scan output to ``scan_out[15]``, output port
     - ``u_tile7`` scan output to ``scan_out[14]``, output port
     - as at 1066.7 ps
     - as at 1066.7 ps
   * - top worst hold path (FF), class
     - ``u_output_stage.dec_data[2]`` to a feed's SI pin, shift path
     - ``u_commit_core.new_cfg[52]`` to ``u_scheduler.segment_length_q[4]``, top logic
     -
     - as at 1066.7 ps
   * - cell area: tile, top (um2)
     - 4,128.9, 2,462.0
     - 4,137.5, 2,477.7
     -
     -
   * - start utilization: tile, top outside macros and tiles
     - 62.742%, 8.3%
     - 62.999%, 8.4%
     -
     -
   * - routed utilization: tile (sign-off), top outside macros and tiles
     - 66.5%, 10.6%
     - 66.6%, 10.6%
     -
     -
   * - logic power: tile, top standard cells (mW, ``scripts/cell_classes.py``)
     - 12.97, 11.85
     - 12.96, 11.84
     - 12.24, 11.19
     - 12.23, 11.17
   * - block power (mW, *est.*)
     - 246.98
     - 246.87
     - 240.58 (234.73 with the tiles at 12.24 mW)
     - 234.63
   * - static IR drop: tile, top, both levels (*est.*)
     - 0.29%, 1.72%, 1.995% on VSS
     - 0.28%, 1.66%, 1.945% on VSS (1.733% on VDD)
     -
     -
   * - SLVT share: tile, top
     - 6.9%, 4.0%
     - 7.0%, 4.0%
     -
     -
   * - clock-pin slew at TT: tile, top (ps)
     - 29.6, 39.5
     - 36.1, 35.3
     -
     -
   * - port-register skew at the top (ps)
     - 40.1 of 53.3
     - 44.3 of 53.3
     -
     - 44.3 of 56.5
   * - top hold buffers: input ports, top logic, shift paths (all)
     - 673, 267, 15 (955)
     - 263, 201, 6 (470)
     -
     -
   * - tile hold buffers (``scripts/cell_classes.py``)
     - 922
     - 814
     -
     -
   * - spare cells: tile, top
     - none
     - 12 groups (132 cells, 12 ties), 25 groups (275 cells, 25 ties)
     -
     -

The tile's figures equal run 28's, since its layout is the same. The top's
hold at SS rose from +8.2 ps in run 28 to +25.0 ps. The placed tile reads
+29.8 ps of setup at SS after ``cts_repair``, against run 21's +28.8 ps.

5. Release Runs and Hand-off
============================

``signoff run --release`` ran at both levels on the same build, into
``build/signoff-release/``, with 4 jobs each, beside ``make signoff``'s
own checks: the tile's from 04:29 to 04:41 UTC and the top's from 04:29 to
05:09::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal those of ``make signoff``'s runs. The tile caught 30
of 30 mutants and 15 of 20 in control logic, and the top 27 of 30, with one
set aside by sign-off, and 16 of 20 in control logic.

``make handoff THREADS=6 SIGNOFF_OUT=build/signoff-release`` ran at
``3d7684d`` and gave ``HANDOFF PASS: 31 views in build/handoff`` in 101 s.
Its manifest is ``runs/29_handoff_manifest.txt``. It names the grade and
gives the SHA-256 of both levels' GDS and final DEF::

    22ecad08cc0fd626167516ebf2af72e7ac1264d0f508fe83f5798bcda852d0aa  build/mlse_tile/final.gds
    5742d67b90b79d787cb42a2304dba344d153323d051afdf18bc2a7b6bfcc21f9  build/mlse_tile/final.def
    e43bb3ff522031bc7d556516b94a1dae1952ae9850c37fb8eb50082f8a81eb51  build/mlse_top/final.gds
    1dc0ca5a5872e8b10771d84dd399bc25d709d248b5c616388b98a7eeb5b74032  build/mlse_top/final.def

6. Own Checks and Mutants
=========================

Every own check of ``make signoff`` passed. Flat timing of both levels
read +55.9 ps of setup at SS and +2.5 ps of hold at FF in ``func``, and
+4,583.5 ps of setup in ``shift``, with no register without a clock and
no endpoint without a check. The two endpoints that ``shift`` bounds by
``set_max_delay`` alone are the same two as in run 28. ``scripts/model_hold.tcl``
found no tile pin at which the models read hold better than flat timing.
Both floorplan checks passed with the spares' count, cells, sites, ties
and reach. The IR sum read 1.733% on VDD and 1.945% on VSS against 3%.
The scan shift check flushed every chain::

    scan shift mlse_tile: 4 of 4 chains pass, 0 lock-up latches, 1276 shift cycles in icarus, 78 s: PASS
    scan shift mlse_top: 17 of 17 chains pass, 286 lock-up latches, 2236 shift cycles in icarus, 1247 s: PASS

The bit-slice report, the X check after reset and the six mutant proofs
passed as in run 28 (``mutant-proof: PASS: 6 of 6 cases as expected``).

7. Not Done
===========

The top's record came from a working build (section 2), committed while
run 29 ran, so ``make record`` as one command did not run. Its top half,
``signoff run signoff/mlse_top.toml --record``, ran with the tile run of
run 28's twin, whose tile is byte-equal. The tile's recorded figures are
run 28's, and run 29's tile equals them.

The twin build's first command failed on the views folder (section 3), so
its tile views were written twice. The tile's layout stages ran once from
an empty folder.

The tile's five control survivors are still not proved, as in release
1.2. The six stage databases that differ in a few hundred bytes between
builds (run 27) were not decoded.
