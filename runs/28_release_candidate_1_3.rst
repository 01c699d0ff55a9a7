.. ===========================================================================
.. 28_release_candidate_1_3.rst: clean build of 9aae34c for release 1.3
.. ===========================================================================

=======================================================
Run 28: Clean Build of ``9aae34c`` for Release 1.3
=======================================================

1. Builds
=========

Commit ``9aae34c`` holds the spare cells (specification 11.7), the
repeatable flow (specification 12.5) and the top's buffers for the spare
flops' clocks (run 27). It was built twice from clean clones at
``THREADS=8``, each into an empty build folder with an empty HOME, from
23:29 UTC:

* the release candidate, by ``make signoff THREADS=8`` beside the locked
  limits;
* the twin, by ``make handoff-tile`` and ``make handoff-top``.

Both stopped after the top's route, in the first timing report of the
routed top:

.. code-block:: text

   [ERROR FLW-0364] schedule: no clock group above spare_l0_flop/CLK
   mlse_top timing_eco_func: FAILED (exit status 1), see build/mlse_top/logs/timing_eco_func.log

``flow/mlse_top/stage_timing.tcl`` looks up the clock group of every
register, and the spare flops' new buffers belong to no group. Commit
``3b4cf4a`` leaves the spare flops out of those figures. That script is an
input of the timing reports only, so the stage keys of every layout stage
stayed as they were. Both clones moved to that commit, the twin ran
``make handoff-top`` again and the candidate ``make signoff THREADS=8``
again, on the same build folders. Each rebuilt only the timing reports and
the fill, final, GDS and picture stages of the top.

2. Repeatability
================

Both levels' GDS and final DEF are byte-equal between the two builds
(``sha256sum`` of ``build/LEVEL/final.gds`` and ``build/LEVEL/final.def``
in each build folder). The tile's files equal run 27's, because no input
of a tile stage changed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256 in both builds
   * - ``mlse_tile/final.gds``
     - ``22ecad08cc0fd626167516ebf2af72e7ac1264d0f508fe83f5798bcda852d0aa``
   * - ``mlse_tile/final.def``
     - ``5742d67b90b79d787cb42a2304dba344d153323d051afdf18bc2a7b6bfcc21f9``
   * - ``mlse_top/final.gds``
     - ``18da625929f466e3628d5b90ee70a7aa194fa63a52b1d13205d801a46a026081``
   * - ``mlse_top/final.def``
     - ``c37920b00d3e5340a965ff32df567aea6e4e674a35eece5ea6c7bc996809ff75``

Every other file of both levels' build folders outside the logs is
byte-equal too, except the SPEF files' ``*DATE`` lines and the same six
stage databases as in run 27, which compare equal object by object.
``make record`` ran on the twin, tile first, and wrote exactly the release
candidate's figures, since the layouts are equal.

3. Sign-off
===========

The verdicts of the release candidate are given below.

.. code-block:: text

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 0.11041, recorded as 0.088311 (within 0.0213)
   SIGNOFF FAIL mlse_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top's ``clocks`` check passed, with 35.5 ps of clock slew at the worst
pin. Its only failure is ``record``: the committed record then held run
27's top, whose tree lacked the spare buffers, and this run's setup lay
0.8 ps beyond the tolerance of 2% of the period. The twin's ``make
record`` finished four minutes after this check, and its figures are
committed in ``0d92644``. ``signoff run --release`` of the tile, on this
build, gave ``SIGNOFF PASS mlse_tile: 28 passed`` with 30 of 30 mutants and
15 of 20 in control logic. ``signoff run --release`` of the top, once the
twin's record was in the clone, gave ``SIGNOFF PASS mlse_top: 30
passed``, with 27 of 30 mutants (one set aside by sign-off) and 16 of 20
in control logic.

``make signoff`` ended with ``signoff at 8 threads: 14 passed, 3
failed``. Besides the top's ``record``, the two scan shift steps failed
with ``121 scan flops are in no chain, first spare_a0_flop`` at the top
and the tile's 12 spare flops likewise, because ``scripts/scan_shift.py``
required every scan flop on a chain. Commit ``449a4bc`` leaves the spare
flops out of that rule, and the check then passed on this build by hand:
``scan shift mlse_tile: 4 of 4 chains pass`` and ``scan shift mlse_top:
17 of 17 chains pass, 286 lock-up latches``. Every other own
check passed: flat timing in both modes, model hold, both floorplan
checks with the spares' count, sites, ties and reach, the IR sum (1.733%
on VDD and 1.946% on VSS), the bit-slice report, xcheck and the mutant
proofs.

``make handoff THREADS=6 SIGNOFF_OUT=build/signoff-release`` at
``449a4bc`` gave ``HANDOFF PASS: 31 views in build/handoff``, and its
manifest, with the SHA-256 of both levels' GDS and final DEF, is
``runs/28_handoff_manifest.txt``.

Sign-off reported nothing about the spare cells at either level, so no
``[[allow]]`` or ``[[inserted]]`` entry names them.

4. Hold buffers
===============

The top took 1,069 hold buffers, over the 1,000 of its target, with 15 on
shift paths (``scripts/hold_buffers.py``). The table below gives the
classes beside runs 22 and 27.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Hold buffers at the top
     - Run 22
     - Run 27
     - Run 28
   * - top flops behind input ports
     - 673
     - 657
     - 746
   * - top flops behind top logic
     - 267
     - 162
     - 308
   * - shift paths
     - 15
     - 16
     - 15
   * - all
     - 955
     - 835
     - 1,069
   * - endpoints with hold misses at ``cts_repair`` (``RSZ-0046``)
     - 380
     - 285
     - 395

Runs 27 and 28 differ only in the spare flops' clock buffers. With them,
the eight taps that had held spare flops alone left the balancing (136
groups and 512 delay buffers in run 27, 128 and 487 in run 28), and the
groups' spread at SS stayed 11.9 ps early and fell from 13.3 to 10.8 ps
late. The latest group of run 27 was the middle channel's tap of ungated
flops, ``clktrunk_south_flops``, at 416.7 ps against its goal of 403.4 ps
(``cts_balance.rpt``), because it also drove the two south spare flops 91
um away. Without them it stands at 407.8 ps, 8.9 ps earlier, and it clocks
the commit core's ungated registers. Timed on ``scan_order.odb`` of both
builds with the placement estimate, the endpoints within 10 ps of a hold
miss are those of run 27 plus 14 in the commit core fed by the commit core
and 9 in the scheduler fed by the commit core (184 against 204). The other
classes hold the same endpoints, yet the buffers behind the input ports
rose from 657 to 746, which was not traced further. The target is missed,
so release 1.3 was not made from this build.

5. Figures
==========

The two levels' figures against release 1.2 are given in the table below.
Timing is at SS unless a corner is named. The top's timing through the
register-file pins and its power rest on their typical-only models
(*est.*).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Run 22, 1066.7 ps
     - Run 28, 1066.7 ps
     - Run 22, 1129.4 ps
     - Run 28, 1129.4 ps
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
   * - tile worst path, class
     - ``window_first_q`` to ``survivor_pick_q[3]``, add-compare-select
     - ``survivor_pick_q[13]`` to ``path_metric_q[27]``, add-compare-select
     - as at 1066.7 ps
     - as at 1066.7 ps
   * - top setup SS / TT / FF (ps, *est.*)
     - +119.9 / +234.2 / +276.2
     - +110.4 / +208.7 / +253.8
     - +151.2 / +265.5 / +307.5
     - +141.8 / +240.0 / +285.1
   * - top hold SS / TT / FF (ps)
     - +24.5 / +13.4 / +3.7
     - +8.2 / +10.5 / +2.8
     - the same
     - the same
   * - top worst setup path, class
     - ``u_tile7`` scan output to ``scan_out[15]``, output port
     - ``u_tile4`` scan output to ``scan_out[8]``, output port
     - as at 1066.7 ps
     - as at 1066.7 ps
   * - top worst hold path (FF), class
     - ``u_output_stage.dec_data[2]`` to a feed's SI pin, shift path
     - ``u_commit_core.new_cfg[55]`` to ``u_scheduler.segment_length_q[7]``, top logic
     -
     -
   * - cell area: tile, top (um2)
     - 4,128.9, 2,462.0
     - 4,137.5, 2,506.9
     -
     -
   * - start utilization: tile, top outside macros and tiles
     - 62.742%, 8.3%
     - 62.999%, 8.4%
     -
     -
   * - routed utilization: tile (sign-off), top outside macros and tiles
     - 66.5%, 10.6%
     - 66.6%, 10.8%
     -
     -
   * - logic power: tile, top standard cells (mW, ``scripts/cell_classes.py``)
     - 12.97, 11.85
     - 12.96, 11.96
     - 12.24, 11.19
     - 12.23, 11.29
   * - block power (mW, *est.*)
     - 246.98
     - 246.99
     - 240.58 (234.73 with the tiles at 12.24 mW)
     - 234.74
   * - static IR drop: tile, top, both levels (*est.*)
     - 0.29%, 1.72%, 1.995% on VSS
     - 0.28%, 1.66%, 1.946% on VSS (1.733% on VDD)
     -
     -
   * - SLVT share: tile, top
     - 6.9%, 4.0%
     - 7.0%, 3.9%
     -
     -
   * - top hold buffers: input ports, top logic, shift paths (all)
     - 673, 267, 15 (955)
     - 746, 308, 15 (1,069)
     -
     -
   * - tile hold buffers (``scripts/cell_classes.py``)
     - 922
     - 814
     -
     -

The placed tile reads +29.8 ps of setup at SS after ``cts_repair``
(``timing_cts_repair_func.rpt``), against run 21's +28.8 ps.

6. Not done
===========

Release 1.3 was not made, because the top's hold buffers exceed their
target (section 4). Run 28's ``make signoff`` ran twice on one build
folder, the second time after ``3b4cf4a``, so its sign-off steps did not
start from an empty folder, although every layout stage ran once from
empty. ``make record`` ran on the twin beside the release candidate
rather than before it, and its top figures arrived after the candidate's
top sign-off had read the record. The scan shift of both levels passed
only by hand, after the check's fix.
