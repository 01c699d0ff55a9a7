.. ===========================================================================
.. 21_preview_1_2.rst: both levels of the 937.5 MHz grade, working build
.. ===========================================================================

==========================================================
Run 21: Both Levels of the 937.5 MHz Grade, Working Build
==========================================================

1. Run
======

Run 21 built the RTL and flow that run 20 adopted, commit ``41def35``
for both levels' layouts, with ``make handoff-tile THREADS=8`` and ``make
handoff-top THREADS=8`` in a working build folder that started empty. It is
not a clean-checkout build: the later commits of this run change documents,
sign-off configurations (the workload entry of section 4) and the
``path_classes.tcl`` and hand-off scripts, none of which a stage of the
layout reads. Sign-off ran on each level with ``--record``, so that
``runs/signoff.csv`` holds its figures, and ``make base-grade`` timed the
same layout at 1129.4 ps.

The verdicts of the two sign-off runs, each beside the locked limits::

    SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a ``--record`` run, and ``lock`` passed at
both levels.

2. Tile
=======

``scripts/path_classes.tcl`` on the routed tile with sign-off's SS
extraction gives the classes of run 20 at both periods. Every class now
passes with more than 50 ps at 1066.7 ps::

    class              slack_ps  failing     tns_ps  worst path
    add_compare            53.8        0        0.0  u_engine0.window_first_q$_DFF_P_/QN -> u_engine0.survivor_pick_q[3]$_DFF_P_/D
    level_sums             65.1        0        0.0  taps_q[1]$_DFF_P_/QN -> u_levels.g_level_lane[0].g_pair[4].g_other[0].base[10]$_DFF_P_/D
    branch_minimum         69.0        0        0.0  u_engine0.error_b_q[435]$_DFF_P_/QN -> u_engine0.bm_min_q[550]$_SDFF_PP1_/D
    level_table            70.4        0        0.0  u_levels.g_level_lane[1].xtalk_wide_x3[1]$_DFF_P_/QN -> u_levels.level_b[276]$_DFF_P_/D
    input_port            134.7        0        0.0  smp_data[43] -> data_q[43]$_DFF_P_/D
    error                 161.2        0        0.0  u_engine0.sample_q[8]$_DFF_P_/QN -> u_engine0.error_b_q[230]$_DFF_P_/D
    output_port           173.3        0        0.0  u_engine0.word_q[1]$_DFF_P_/QN -> scan_out[0]

At 1129.4 ps the same classes read +116.5, +127.8, +131.7 and +133.1 ps.
The tile's sign-off figures, against run 18's, are given in the table below.
Run 18 timed release 1.1 at 1129.4 ps only.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 18, 1129.4 ps
     - Run 21, 1066.7 ps
     - Run 21, 1129.4 ps
   * - setup SS / TT / FF (ps)
     - +21.9 / +243.4 / +273.8
     - +53.8 / +198.7 / +233.7
     - +116.5 / +220.6 / +255.7
   * - hold SS / TT / FF (ps)
     - +9.9 / +3.4 / +0.8
     - +21.9 / +12.0 / +7.2
     - +21.9 / +12.0 / +7.2
   * - worst path and its class
     - ``error_b_q[315]`` to ``bm_min_q[558]``, branch minimum
     - ``window_first_q`` to ``survivor_pick_q[3]``, add-compare-select
     - the same
   * - cell area (um2), routed utilization
     - 4,035.4, 65.0%
     - 4,128.9, 66.5%
     - 
   * - hold buffers (``scripts/cell_classes.py``)
     - 540, 39.4 um2
     - 922, 67.2 um2
     - 
   * - power in the workload (mW)
     - 11.64
     - 12.97
     - 12.24
   * - clock power (mW)
     - 1.36
     - 1.49
     - 1.40
   * - static IR drop
     - 0.36% (VSS)
     - 0.29%
     - 
   * - clock latency, skew, clock-pin slew at TT
     - 189.0 ps, 48.1 ps, 39.2 ps
     - 199.9 ps, 82.2 ps, 29.6 ps
     - 

The skew includes the 36 ps by which the branch-metric registers are
clocked late on purpose (review R58). The tile's hold at FF rose from
+0.8 to +7.2 ps with the 10 ps margin (review R60), for 382 more hold
buffers. The synthesized tile has 29,542 cells, 3,705.8 um2 and an SLVT
share of 8.7%; the floorplan reports 62.7% of the frozen core after scan
insertion.

3. Top
======

The top's tree and repairs ran as in release 1.1, with the 25% slew margin
of review R56 in the repair before routing. The first detailed route ended
with no violation, and the routed repair found nothing to do::

    [INFO FLW-0370] route: 0 violations after 55 minutes
    [INFO FLW-0372] route: round 1, hold 3.4 ps, 0 slew and 0 capacitance violations

Run 18's route had started a repair round on 12 slew violations alone and
rerouted 478 nets. The schedule of specification section 10.3 was checked
on this tree before hold repair and stays at five and two delay buffers.
The top's figures are given in the table below; the register files'
timing and power rest on their typical-only models (*est.*).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 18, 1129.4 ps
     - Run 21, 1066.7 ps
     - Run 21, 1129.4 ps
   * - setup SS / TT / FF (ps)
     - +111.1 / +234.4 / +283.0
     - +121.1 / +234.4 / +276.6
     - +152.4 / +265.8 / +308.0
   * - hold SS / TT / FF (ps)
     - +12.8 / +15.6 / +9.2
     - +22.8 / +13.0 / +3.4
     - +22.8 / +13.0 / +3.4
   * - worst setup path
     - ``u_tile7`` scan output to ``scan_out[15]``
     - the same
     - the same
   * - worst hold path (FF)
     - ``smp_data[148]`` to the input stage
     - ``u_output_stage.dec_data[2]`` to the SI pin of
       ``g_feed[7].u_feed.smp_data[55]``
     - the same
   * - sign-off cell area (um2)
     - 2,446.2
     - 2,462.0
     - 
   * - standard cells (``scripts/cell_classes.py``)
     - 2,398.5 um2, 11.04 mW
     - 2,414.2 um2, 11.85 mW
     - 11.19 mW
   * - register files (*est.*)
     - 98.00 mW
     - 103.73 mW
     - 98.00 mW
   * - block power in the workload (*est.*)
     - 229.73 mW
     - 246.98 mW
     - 240.58 mW
   * - static IR drop, top and both levels (VSS, *est.*)
     - 1.58%, 1.93%
     - 1.72%, 1.99%
     - 
   * - port-register skew
     - 45.8 ps
     - 39.9 ps (window 53.3 ps)
     - 39.9 ps (window 56.5 ps)
   * - SLVT share
     - 4.0%
     - 4.0%
     - 
   * - hold buffers: input ports, top logic, shift paths
     - 526, 321, 18 (865)
     - 673, 267, 15 (955)
     - 

The worst setup path is the scan output of ``u_tile7``, whose budget is
half of the period, so at 1129.4 ps it gains half of the 62.7 ps. Logic
power rises with the clock: the top's standard cells by 5.9%, the tile by
6.0%, and the register files by 5.8%, against 5.9% in frequency. The top's
worst hold path at FF is now a scan path, from the output stage's
``dec_data[2]`` register to the SI pin of the next flop of its chain in
tile 7's feed. The sample inputs took 147 more hold buffers than in run
18, and the top logic 54 fewer.

4. Own Checks and the Base Grade
================================

The own checks of ``make signoff`` were run by hand on this build with its
commands, and each passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - flat timing, ``func`` and ``shift``
     - FLAT TIMING PASS in both modes: ``func`` setup +53.8 ps at SS, hold
       +22.3 ps at SS and +3.4 ps at FF; ``shift`` setup +4,611.5 ps
   * - model hold (``scripts/model_hold.tcl``)
     - MODEL HOLD PASS, 0 optimistic pins of 1,088; at FF the models read
       1.5 to 21.6 ps worse than flat timing
   * - floorplan of both levels
     - FLOORPLAN CHECK PASS at both; start utilization 62.7%, SLVT 6.9% and
       4.0%, channels 9.882 um
   * - IR sum
     - VDD 1.954%, VSS 1.994% of 3%; tile 0.290% and 0.278%, top 1.664%
       and 1.716%
   * - bit-slice, final tile
     - 644 registers, worst 0.556 um, BITSLICE PASS
   * - scan shift
     - tile 4 of 4 chains, top 17 of 17 through 281 lock-up latches
   * - reset check (``scripts/xcheck``)
     - PASS
   * - mutant proofs
     - 6 of 6 cases as expected (``formal/engine.sby`` now reads
       ``rtl/mlse_carry_lookahead.sv``). ``formal/cases/top_mutant_08.toml``
       and the others name the top's survivors by their edits, which are
       unchanged. This row first gave the top's survivors as 9, 14 and 24
       from a mutant run on a trial commit. This run's sign-off read 26 of
       30 with survivors 9, 14, 25 and 26 (runs/22_release_1_2.rst)
   * - hold buffers of the top
     - 955: 673 from input ports, 267 from top logic, 15 on shift paths

``make base-grade`` ran the timing checks and power at 1129.4 ps on the same
layout, with the workload at 1.1294 ns (``-D workload=...``, because the
power check holds the bench to the signed-off period). Both levels passed
all eight checks (``SIGNOFF PARTIAL``, 8 passed). A first tile run without
the workload's period failed ``power`` with ``the workload test=workload
runs clk at 1.066 ns, and the mode func signs it off at 1.1294 ns``, which
led to the ``[vars]`` entry of both configurations.

CI (``.ci/run`` on a clean clone of ``3298df5`` with an empty HOME) gave
``ci: 7 passed, 0 failed`` in 14 min 52 s.

5. Open
=======

* This is a working build, not a clean checkout, and its later commits
  are documents and configurations. The release run of version 1.2 is
  still to be made.
* The tile's mutant check has a new survivor, ``'!keeps[1][2]' stuck at
  1`` in the minimum of previous pair (1, 2) and next state 3. It acts only
  when the pair (1, 3) is the least of state 3's four and (3, 1) the next.
  A Python copy of the mutant in the model was active in 71 steps of the
  stress case and 16 of the nominal case and changed no decision. A search
  over all 16,384 samples found that with the nominal taps such a sample is
  never the best transition from (1, 2), so the decided path does not take
  it, and the stress case's first configuration, where it is, saturates
  levels so that a noise-free run cannot steer the path there. A case with
  strong crosstalk and unsaturated levels would reach it; none is written
  yet. The bars are met, 29 of 30 and 15 of 20.
* 955 of the 1,000 hold buffers allowed at the top are used, 673 of them
  behind the sample inputs (specification section 10.3).
