.. ===========================================================================
.. 22_release_1_2.rst: clean make signoff of release 1.2
.. ===========================================================================

=========================================
Run 22: Clean make signoff of Release 1.2
=========================================

1. Run
======

Run 22 is the release build of version 1.2, the 937.5 MHz grade. ``make
signoff THREADS=8`` ran on a fresh clone of ``c4e9fe5`` beside the locked
limits, with an empty ``build/`` folder and an empty HOME, so that ``lock``
is among the checks. Two commits reached the clone while it ran, and
neither changes an input of a flow stage:

* ``8e129f1``, during the tile's hand-off and before any sign-off step:
  the second testbench of the tile configuration
  (``tests/mlse_minimum_tb.sv``), its case and generator, and its entry in
  ``signoff/mlse_tile.toml`` (section 4).
* ``b4912eb``, before ``make handoff``: ``scripts/handoff.py`` holds
  ``constraints/mlse_grade.sdc`` to the sign-off runs' ``clk`` period
  (section 3).

``b4912eb`` is release 1.2. The command printed ``signoff: 8 threads, 8
sign-off jobs, commit c4e9fe5``, and ran from 15:55 to 18:40 UTC.
Its steps took 1,824 s (tile hand-off), 2,402 s (top hand-off), 437 s
(tile sign-off), 1,336 s (top sign-off) and 311 s (base grade), and
3,567 s for the own checks. The release runs of section 3 shared
the machine with it.

The verdicts of ``make signoff``'s two sign-off runs, and its summary line::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff at 8 threads: 17 passed, 0 failed

``lock`` passed at both levels, and ``record`` passed on 19 figures at the
tile and 20 at the top against run 21's ``runs/signoff.csv``.

2. Figures
==========

The stage keys, which name the content of each stage's own inputs, equal
run 21's at every stage but the top's GDS. The tile's final DEF has the
same components and nets as run 21's, and its sign-off figures are run
21's exactly. The top's layout differs. Its ``cts_repair`` stage
legalized one instance differently::

    run 21   [INFO DPL-0020] Mirrored 6053 instances
    run 22   [INFO DPL-0020] Mirrored 6054 instances

The detailed placement, clock tree and scan order are equal, so the
difference comes from the placer's mirroring in the same stage. Global and
detailed routing then differ from run 21's, and the route took 31 minutes
against 55::

    [INFO FLW-0370] route: 0 violations after 31 minutes
    [INFO FLW-0372] route: round 1, hold 3.7 ps, 0 slew and 0 capacitance violations

No repair round ran after the first detailed route, as in run 21. Every
top figure lies within the record's bounds. The two levels' figures
against release 1.1 are given in the table below. Timing is at SS unless a
corner is named, and the top's timing through the register-file pins and
its power rest on their typical-only models (*est.*).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1, run 18, 1129.4 ps
     - Run 22, 1066.7 ps
     - Run 22, 1129.4 ps
   * - tile setup SS / TT / FF (ps)
     - +21.9 / +243.4 / +273.8
     - +53.8 / +198.7 / +233.7
     - +116.5 / +220.6 / +255.7
   * - tile hold SS / TT / FF (ps)
     - +9.9 / +3.4 / +0.8
     - +21.9 / +12.0 / +7.2
     - the same
   * - tile worst path and its class
     - ``error_b_q[315]`` to ``bm_min_q[558]``, branch minimum
     - ``window_first_q`` to ``survivor_pick_q[3]``, add-compare-select
     - the same
   * - top setup SS / TT / FF (ps, *est.*)
     - +111.1 / +234.4 / +283.0
     - +119.9 / +234.2 / +276.2
     - +151.2 / +265.5 / +307.5
   * - top hold SS / TT / FF (ps)
     - +12.8 / +15.6 / +9.2
     - +24.5 / +13.4 / +3.7
     - the same
   * - top worst setup path and its class
     - ``u_tile7`` scan output to ``scan_out[15]``, output port
     - the same
     - the same
   * - top worst hold path (FF) and its class
     - ``smp_data[148]`` to the input stage, input port
     - ``u_output_stage.dec_data[2]`` to the SI pin of
       ``g_feed[7].u_feed.smp_data[55]``, shift path
     - the same
   * - cell area: tile, top (um2)
     - 4,035.4, 2,446.2
     - 4,128.9, 2,462.0
     -
   * - logic power: tile, top standard cells (mW, ``scripts/cell_classes.py``)
     - 11.64, 11.04
     - 12.97, 11.85
     - 12.24, 11.19
   * - register files, block (mW, *est.*)
     - 98.00, 229.73
     - 103.73, 246.98
     - 98.00, 240.58
   * - static IR drop: tile, top, both levels on VSS (*est.*)
     - 0.36%, 1.58%, 1.93%
     - 0.28%, 1.72%, 1.995%
     -
   * - SLVT share: tile, top
     - 6.1%, 4.0%
     - 6.9%, 4.0%
     -
   * - top hold buffers: input ports, top logic, shift paths (total)
     - 526, 321, 18 (865)
     - 673, 267, 15 (955)
     -
   * - tile hold buffers
     - 540
     - 922
     -
   * - port-register skew at the top (window)
     - 45.8 ps (56.5 ps)
     - 40.1 ps (53.3 ps)
     - 40.1 ps (56.5 ps)

Logic power rises with the clock by 6.0% at the tile and 5.9% at the top's
standard cells, against 5.9% in frequency.

``scripts/path_classes.tcl`` on run 22's routed tile, with sign-off's SS
extraction, gives the slack of the classes that release 1.1 failed or
nearly failed at 1066.7 ps (run 20). Each is run 21's figure, as the
tile's layout is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Release 1.1 at 1066.7 ps (run 20)
     - Run 22, 1066.7 ps
     - Run 22, 1129.4 ps
   * - branch-metric minimum
     - -40.8 ps, 270 endpoints failing
     - +69.0 ps
     - +131.7 ps
   * - add-compare-select loop
     - +10.3 ps
     - +53.8 ps
     - +116.5 ps
   * - level table
     - +11.9 ps
     - +70.4 ps
     - +133.1 ps
   * - level sums
     - +29.7 ps
     - +65.1 ps
     - +127.8 ps

3. Release Runs and Hand-off
============================

``signoff run --release`` ran at both levels on the same build, into
``build/signoff-release/``, with 4 jobs: the tile's from 16:27 to 16:39,
during the top's hand-off, and the top's from 17:08 to 17:48, beside
``make signoff``'s own sign-off steps::

    SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal those of ``make signoff``'s runs. At a release only the
locked testbench counts for mutants, so the tile reads 29 of 30 and 15 of
20 there.

The first ``make handoff THREADS=6 SIGNOFF_OUT=build/signoff-release``
stopped with::

    handoff: mlse_tile: the sign-off run did not read constraints/mlse_grade.sdc
    mlse_top: the sign-off run did not read constraints/mlse_grade.sdc
    HANDOFF FAIL

The mode files source the grade file, so sign-off does not list it among
the inputs whose digests it records. ``scripts/handoff.py`` now holds the
file's period to each run's ``period_clk_ns`` figure instead, and case
``tests/cases/handoff_wrong_grade``, a run timed at 1.1294 ns, fails it.
The second ``make handoff`` gave ``HANDOFF PASS: 31 views in
build/handoff`` in 100 s. Its manifest is ``runs/22_handoff_manifest.txt``
and names the grade::

    Grade:     clk 1066.7 ps (937.5 MHz) in constraints/mlse_grade.sdc; MLSE_CLK_PERIOD=1129.4 times the 885.4 MHz grade on these views

4. Own Checks and Mutants
=========================

Every step ran inside ``make signoff`` on the same build.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - flat timing, ``func``
     - FLAT TIMING PASS: setup +53.8 ps at SS, hold +23.1 ps at SS and
       +3.7 ps at FF, 273 s
   * - flat timing, ``shift``
     - FLAT TIMING PASS: setup +4,611.0 ps at SS, hold +3.7 ps at FF, 276 s
   * - tile models against flat timing
     - MODEL HOLD PASS, 0 optimistic pins of 1,088 in both modes; at FF in
       ``func`` the models read 1.4 ps (``scan_out``) to 21.7 ps
       (``rst_n``) worse than flat timing, 1,002 s
   * - floorplan checks, both levels
     - FLOORPLAN CHECK PASS at both: start utilization 62.7%, SLVT 6.9%
       (tile) and 4.0% (top), widest channel 9.882 um, 283 allowed
       non-scan flops at the top
   * - IR sum
     - IR SUM PASS: 1.956% on VDD and 1.995% on VSS of 3%
   * - bit-slice
     - BITSLICE PASS: 644 registers, worst 0.556 um
   * - scan shift, tile
     - PASS: 4 of 4 chains, 63 s
   * - scan shift, top
     - PASS: 17 of 17 chains, 281 lock-up latches, 2,236 shift cycles,
       1,245 s
   * - reset check (``scripts/xcheck``)
     - PASS, 424 samples, 90 s
   * - mutant proofs
     - PASS: 6 of 6 cases as expected, 611 s
   * - hold buffers
     - 955: 673 and 267 on top flops from input ports and top logic, 15
       on shift paths (14 behind ``scan_in`` ports), as in run 21

The tile's mutant check in ``make signoff`` counted the second testbench:
30 of 30 and 15 of 20. It catches mutant 4 (``mlse_engine_minimum.sv:48``,
``'!keeps[1][2]' stuck at 1``), which the locked testbench leaves, because
its crosstalk taps (40, 12, 16, 36, 10, 14) make the compare of parallel
symbols 1 and 2 decide the least branch sum into state 3 on the decided
path. A copy of the mutant in the model changed 35 kept decisions in the
three windows of tile 0's engine, and the run with the mutant failed with
``group 0 (window 0): dec_data 29dd862fbd95, expected 299d862fbd95``.

The tile's five control survivors (91, 92, 93, 105 and 107, in
``mlse_tile.sv``) were compared in simulation: a copy of the top with each
mutant in tile 0 and the unchanged top took the same random legal inputs
for 300 us per run (gaps, stops, both resets at random phases, 107 to 593
commits of random taps and ``SEGMENT``), 12 runs per mutant, and no output
differed, while each mutant changed its own signal inside the tile. The
reasons lie in the schedule. The scheduler starts a window in tile 0 every
128 steps, so ``out_valid`` is already 1 in every step after the first
window. The best state loaded early by 91 is the value that step 127 loads.
The level sums of 107 are loaded one step after the start step, while the
taps are held. No proof was run, so these stay survivors.

The top's draw has four survivors among 30, numbers 9, 14, 25 and 26,
and control survivors 98, 99, 102 and 106, so it reads 26 of 30 and 16 of
20 against bars of 26 and 14. Run 21's sign-off run read the same draw.
Run 21's record named three survivors, 9, 14 and 24, from a mutant run on
a trial commit before the final RTL, and it is corrected here. Survivors
9, 14 and 25 are the edits of ``formal/cases/top_mutant_08.toml``, ``13``
and ``23``, proved equivalent at the ports. Survivor 26 comes with the new
minimum of review R57: ``mlse_engine_minimum.sv:57``, bit 0 of
``winner[0]`` stuck at 1 in the select of the least sum, in tile 0's
minimum for previous pair (0, 3) and next state 2. It raises that branch
metric by one when another symbol wins with an even sum while symbol 0's
sum is odd, and no testbench of this run reaches it (run 23 adds one).

5. Open
=======

* The top's mutant 26 has no test that catches it, and the top is at its
  bar of 26 of 30.
* The tile's control survivors 91, 92, 93, 105 and 107 change no port in
  simulation, with no proof.
* 955 of the 1,000 hold buffers allowed at the top are used, 673 of them
  behind the sample inputs (specification section 10.3).
* The top's route does not repeat exactly between builds of the same
  inputs (section 2).
* At 1129.4 ps the top's sign-off counts each tile at the 12.97 mW of the
  tile's run at 1066.7 ps, so the base grade's block power (240.58 mW)
  errs high by about 5.8 mW.
* On the final database the input stage is clocked 24.2 ps ahead of the
  balanced groups at SS (36.3 ps in run 18), and the balanced groups
  spread over 48.9 ps (39.2 ps). The cause has not been analysed.
