.. ===========================================================================
.. 30_release_1_4.rst: clean make signoff of release 1.4
.. ===========================================================================

=========================================
Run 30: Clean make signoff of Release 1.4
=========================================

1. Run
======

Run 30 is the release build of version 1.4, which mends ``FIRST_WINDOW``
across a fabric reset (section 2). ``make signoff THREADS=8`` ran on a
fresh clone of ``141cba8`` beside the locked limits, with an empty
``build/`` folder and an empty HOME, on a machine whose build cache was
empty. Two commits reached the clone while it ran, both before the top's
sign-off step: ``3cf9a77`` (review R25's text) and ``4e905fc``, the top's
record from a twin build of the same change (section 4). No flow stage
reads either, so ``4e905fc`` is release 1.4. The command printed
``signoff: 8 threads, 8 sign-off jobs, commit 141cba8`` and ran from
19:02 to 23:00 UTC. Its steps took 2,354 s (tile hand-off), 3,420 s (top
hand-off), 656 s (tile sign-off), 1,901 s (top sign-off) and 544 s
(base grade), longer than run 29's because the twin build and the release
runs shared the machine.

The verdicts of the two sign-off runs, and the summary line::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff at 8 threads: 17 passed, 0 failed

``lock`` passed at both levels, and ``record`` passed at both against
``runs/signoff.csv`` of ``4e905fc``.

2. FIRST_WINDOW Across a Fabric Reset
=====================================

Release 1.3 cleared ``FIRST_WINDOW`` to 0 when ``hresetn`` fell in the
last two ``hclk`` cycles of a pending commit, against the Datasheet's rule
that a commit completing while ``hresetn`` is low still updates it
(section 7.2). The fabric reset asserts two edges after ``hresetn`` falls,
behind the assertion synchronizer. ``first_window_kept`` was set, and the
clear held off, only by a load or a finishing commit seen while the fabric
reset was already asserted. When the acknowledge fell within those two
cycles, the reset's first cycle saw neither and cleared the index that had
been loaded a few cycles before. The configuration and every decision were
right, and only the index was lost.

``rtl/mlse_fabric.sv`` now keeps ``commit_finishing`` of the two cycles
before in two flops (``finishing_history``), and a finishing commit in any
of the three cycles holds off the clear and sets ``first_window_kept``.
The depth equals the synchronizer's, so a commit that ended before
``hresetn`` fell is still cleared. A core reset in the same fabric reset
still abandons the commit (Datasheet, section 7.3). No other register of
the fabric decides in the reset's first cycle on an event of the cycles
before it: the configuration registers and the read data are cleared, and
``commit_req`` holds its request through the reset.

The ``fabric_reset`` run of ``tb/mlse_tb.sv`` now drops ``hresetn`` in each
``hclk`` cycle from the one before the edge L at which ``FIRST_WINDOW``
takes the index w to the first cycle after COMMIT_PENDING ends, with
samples at full rate. A reference commit without reset gives L and the end
of COMMIT_PENDING (a ``STATUS`` read ending at L+4 reads 0), and each trial
restarts its samples a whole number of common ``clk`` and ``hclk`` periods
after its reference. On release 1.3's ``mlse_fabric.sv`` the run failed in
the two cycles of the bug and passed in the others::

    ERROR at 1641.300 ns: hresetn at offset 1 from the load of FIRST_WINDOW: FIRST_WINDOW reads 0, expected 57
    ERROR at 1969.300 ns: hresetn at offset 2 from the load of FIRST_WINDOW: FIRST_WINDOW reads 0, expected 65
    BENCH FAIL: 2 errors in test fabric_reset

The reads of the five trials, before and after the mend, are given in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - ``hresetn`` falls after edge
     - Expected
     - Release 1.3
     - Release 1.4
   * - L-1
     - 41
     - 41
     - 41
   * - L
     - 49
     - 49
     - 49
   * - L+1 (fabric reset at L+3)
     - 57
     - 0
     - 57
   * - L+2 (fabric reset at L+4)
     - 65
     - 0
     - 65
   * - L+3 (commit ended)
     - 0
     - 0
     - 0

The other eleven runs passed on both. The same two errors appear at
``+period_ns=1.1294``. The run grew from 1,166 to 2,163 ``clk`` cycles.

3. Layout of the Top
====================

The mend adds two flops and their gates to the fabric, and the top was
synthesized and laid out again with release 1.3's flow and constraints.
The tile's stages did not change, and its layout is release 1.3's. The
top's hold repair, its lock-up latches and its worst paths are given in
the table below (``scripts/hold_buffers.py`` and ``scripts/cell_classes.py``
on the final top, and sign-off's ``slack`` check).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - Run 29
     - Run 30
   * - synthesized cells
     - 10,919
     - 11,016
   * - hold buffers at the clock tree, at global route
     - 447, 23
     - 334, 6
   * - hold buffers behind input ports, top logic, shift paths (all)
     - 263, 201, 6 (470)
     - 169, 164, 7 (340)
   * - hold-buffer area (um2)
     - 48.0
     - 34.7
   * - lock-up latches
     - 286
     - 267
   * - worst setup path (SS)
     - ``u_tile7`` scan output to ``scan_out[14]``, +95.1 ps
     - ``u_tile4`` scan output to ``scan_out[8]``, +99.2 ps
   * - worst hold path (FF)
     - ``u_commit_core.new_cfg[52]`` to ``u_scheduler.segment_length_q[4]``,
       +2.5 ps
     - ``u_scheduler.g_row[1].taps_q[36]`` to the SI pin of
       ``u_corner_turn.g_bank_select[6].lane_held[1]``, +2.6 ps

The first detailed route left +2.6 ps of hold and no slew or capacitance
violation, so no repair round ran after it::

    [INFO FLW-0372] route: round 1, hold 2.6 ps, 0 slew and 0 capacitance violations

4. Repeatability
================

The machine's build cache was empty, so both levels were built from
nothing. The stage keys differ from run 29's, because each key holds the
size and date of the OpenROAD and Yosys binaries of this machine, but the
tile's GDS and final DEF are byte-equal to those of runs 27 to 29. The top
was built twice from the same stage inputs: in run 30, and in a twin build
of ``4c3cffd`` (``make handoff-tile`` and then ``make handoff-top`` on a
fresh clone at 8 threads, from an empty folder), whose stage keys equal run
30's. The SHA-256 sums of each level's final files are given in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - File
     - Run 30
     - Twin build
     - Run 29
   * - tile GDS
     - ``22ecad08cc0f…``
     - ``22ecad08cc0f…``
     - ``22ecad08cc0f…``
   * - tile DEF
     - ``5742d67b90b7…``
     - ``5742d67b90b7…``
     - ``5742d67b90b7…``
   * - top GDS
     - ``c09941904f1c…``
     - ``c09941904f1c…``
     - ``e43bb3ff5220…``
   * - top DEF
     - ``8436616ed056…``
     - ``8436616ed056…``
     - ``1dc0ca5a5872…``

The twin gave the top's record. ``signoff run --record`` ran on its tile
(SIGNOFF PASS, 27 checks, ``runs/signoff.csv`` unchanged for the tile) and
then on its top with that tile run beside it (SIGNOFF PASS, 29 checks),
and the result is ``4e905fc``.

5. Figures
==========

The two levels' figures against release 1.3 are given in the table below.
Timing is at SS unless a corner is named. The top's timing through the
register-file pins and its power rest on their typical-only models
(*est.*). The base grade's figures come from ``make base-grade`` on the
same layout. The tile's figures are run 29's, since its layout is the
same.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Run 29, 1066.7 ps
     - Run 30, 1066.7 ps
     - Run 29, 1129.4 ps
     - Run 30, 1129.4 ps
   * - tile setup SS / TT / FF (ps)
     - +55.9 / +219.9 / +249.9
     - the same
     - +118.6 / +241.8 / +271.8
     - the same
   * - tile hold SS / TT / FF (ps)
     - +22.9 / +13.3 / +4.6
     - the same
     - the same
     - the same
   * - top setup SS / TT / FF (ps, *est.*)
     - +95.1 / +201.3 / +247.3
     - +99.2 / +218.7 / +262.3
     - +126.4 / +232.7 / +278.6
     - +130.5 / +250.0 / +293.7
   * - top hold SS / TT / FF (ps)
     - +25.0 / +17.7 / +2.5
     - +22.5 / +13.3 / +2.6
     - the same
     - the same
   * - top shift setup at SS (ps)
     - +4,561.7
     - +4,566.2
     -
     -
   * - cell area: tile, top (um2)
     - 4,137.5, 2,477.7
     - 4,137.5, 2,472.2
     -
     -
   * - top wire length (um)
     - 236,590
     - 233,331
     -
     -
   * - logic power: tile, top standard cells (mW, ``scripts/cell_classes.py``)
     - 12.96, 11.84
     - 12.96, 11.78
     - 12.23, 11.17
     - 12.23, 11.12
   * - block power (mW, *est.*)
     - 246.87
     - 246.81
     - 234.63
     - 234.57
   * - static IR drop: top, both levels (*est.*)
     - 1.66%, 1.945% on VSS (1.733% on VDD)
     - 1.78%, 2.059% on VSS (1.732% on VDD)
     -
     -
   * - SLVT share: tile, top
     - 7.0%, 4.0%
     - 7.0%, 3.8%
     -
     -
   * - top clock-pin slew at TT (ps)
     - 35.3
     - 38.7
     -
     -
   * - port-register skew at the top (ps)
     - 44.3 of 53.3
     - 37.3 of 53.3
     - 44.3 of 56.5
     - 37.3 of 56.5
   * - input stage's lead on the balanced groups at SS (ps)
     - 30.9
     - 35.3
     -
     -
   * - spare reach: tile, top (um)
     - 27.3, 45.3
     - 27.3, 45.3
     -
     -

6. Release Runs and Hand-off
============================

``signoff run --release`` ran at both levels on the same build, into
``build/signoff-release/``, with 4 jobs each, beside ``make signoff``'s
top sign-off and own checks: the tile's from 20:57 to 21:13 UTC and the
top's from 21:13 to 22:13::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile caught 30 of 30 mutants and 15 of 20 in control logic, as in run
29. The top caught 27 of 30, with one set aside by sign-off, and 16 of 20
in control logic. Its survivors in the main draw are 9, 14 and 25, the
three that ``make mutant-proofs`` proves equivalent at the ports, so the
two flops of the mend and their gates gave no survivor.

``make handoff THREADS=6 SIGNOFF_OUT=build/signoff-release`` ran at
``4e905fc`` and gave ``HANDOFF PASS: 31 views in build/handoff`` in 135 s.
Its manifest is ``runs/30_handoff_manifest.txt``. It names the grade and
gives the SHA-256 of both levels' GDS and final DEF::

    22ecad08cc0fd626167516ebf2af72e7ac1264d0f508fe83f5798bcda852d0aa  build/mlse_tile/final.gds
    5742d67b90b79d787cb42a2304dba344d153323d051afdf18bc2a7b6bfcc21f9  build/mlse_tile/final.def
    c09941904f1c18c62167e14ef8370e9a8e30b0521ad101388cb65a746b7817c4  build/mlse_top/final.gds
    8436616ed056696dade94fd3cbddc7b340c9e5f8cf1f21b19722e02a3790c162  build/mlse_top/final.def

7. Own Checks
=============

Every own check of ``make signoff`` passed. Flat timing of both levels
read +55.9 ps of setup at SS and +2.6 ps of hold at FF in ``func``, and
+4,598.5 ps of setup in ``shift``, with no register without a clock and
no endpoint without a check. ``shift`` bounds two endpoints by
``set_max_delay`` alone, ``core_in_reset_q`` and the reset flop of
``g_feed[7]``.
``scripts/model_hold.tcl`` found no tile pin at which the models read hold
better than flat timing. Both floorplan checks passed with the spares'
count, cells, sites, ties and reach. The IR sum read 1.732% on VDD and
2.059% on VSS against 3%. The scan shift check flushed every chain::

    scan shift mlse_tile: 4 of 4 chains pass, 0 lock-up latches, 1276 shift cycles in icarus, 131 s: PASS
    scan shift mlse_top: 17 of 17 chains pass, 267 lock-up latches, 2236 shift cycles in icarus, 1854 s: PASS

The bit-slice report, the X check after reset and the six mutant proofs
passed (``mutant-proof: PASS: 6 of 6 cases as expected``).

8. Not Done
===========

The twin build's ``make record`` was stopped after its layout, and its
two halves ran by hand so that the top's record reached run 30 before the
top's sign-off step: the tile's with 3 jobs beside the routes, and the
top's with 7.

The ``fabric_reset`` sweep releases ``hresetn`` at the falling ``hclk``
edge, as the rest of the testbench does, and it commits the same taps in
each trial, so it checks ``FIRST_WINDOW`` but not which window took the
new taps. A fall of ``hresetn`` inside the setup window of an ``hclk``
edge can reach the synchronizer one edge late, and a commit whose
acknowledge falls at that edge then still loses its index. No simulation
models this.

The tile's five control survivors are still not proved, as in release
1.2. Every stage database of both levels is byte-equal to the twin
build's, so run 27's differing bytes did not recur, and they were never
decoded. The input stage's lead of 35.3 ps at SS
was not analysed.
