.. ===========================================================================
.. 17_release_1_1.rst: version 1.1 candidate from a clean checkout
.. ===========================================================================

===================================================
Run 17: Version 1.1 Candidate from a Clean Checkout
===================================================

1. Runs
=======

Run 17 builds the candidate of version 1.1, the hold-buffer recovery of
run 16, with ``make signoff THREADS=8`` from a fresh clone with an empty
``build/`` folder and an empty HOME. The candidate is not released: it
misses the tile balance target in ``shift`` (section 6).

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Build
     - Commit
     - Outcome
   * - clean build A
     - ``63b9093``
     - stopped in the tile's sign-off: its top diverged from preview 4
       of the same commit from the clock tree on (section 2)
   * - preview 5
     - ``169aa05``
     - the tree stage fixed; run 16's tile, top from its floorplan at 8
       threads, ``make record``'s top run for ``runs/signoff.csv``
   * - clean build B
     - ``169aa05``, then ``eb38442``
     - the candidate's clean build (section 3)

2. A Tree that Did Not Repeat
=============================

Clean build A of ``63b9093`` had the stage keys of preview 4 (run 16) at
every stage, and the databases were equal up to detailed placement. The
clock tree stage then wrote a different database: the same cells in the
same places, but its delay buffers were inserted in another order and so
carried other names. From there the two builds diverged::

    clean build A    [INFO DPL-0020] Mirrored 5799 instances
    preview 4        [INFO DPL-0020] Mirrored 5798 instances
    clean build A    [INFO FLW-0372] route: round 1, hold 0.6 ps, 0 slew and 0 capacitance violations
    preview 4        [INFO FLW-0372] route: round 1, hold 0.7 ps, 0 slew and 0 capacitance violations

The cause is in the shared delay buffers that run 16 added
(``shared_delay`` in ``flow/mlse_top/cts.tcl``): it sorted the tap
drivers by their handles, whose text names a memory address, so the order
in which the buffers were inserted, and their names, changed from session
to session. ``169aa05`` takes the drivers in the order of their pin names
(review R54). Two sessions of the tree, lock-up and repair stages from one
placed database then wrote byte-identical ``cts.odb``, ``scan_order.odb``
and ``cts_repair.odb``. Clean build A was stopped, since its figures could
not be repeated from its commit, and the record of ``393284a``, taken from
preview 4, was renewed from preview 5.

3. Clean Build B
================

* A fresh clone of ``169aa05``; the command printed ``signoff: 8 threads,
  8 sign-off jobs, commit 169aa05``.
* Preview 5 renewed ``runs/signoff.csv`` while the top was being built.
  Before the sign-off steps, the clone was moved on to ``eb38442``, which
  changes that file and adds ``scripts/cell_classes.py`` with its bad
  cases; none of them is an input of a flow stage.
* From about 21:10 UTC. Steps: tile hand-off 2,885 s, top hand-off 3,027 s,
  tile sign-off 621 s, top sign-off 2,100 s.

Its top equals preview 5's: ``final.v`` and ``final.def`` of both levels
are byte-identical, and so are the route log and the flow's final timing
reports of both modes::

    [INFO FLW-0370] route: 0 violations after 37 minutes
    [INFO FLW-0372] route: round 1, hold 0.4 ps, 0 slew and 0 capacitance violations

The route needed no repair, so the second detailed route of release 1.0's
flow was not run. ``runs/17_top_routed.png`` is the routed top of this
build, as the flow's ``final_image`` stage wrote it.

The verdicts::

    SIGNOFF PASS mlse_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's ``record`` check passed on all 20 figures against preview 5's
record, and every figure of the top's report equals preview 5's but the
simulator's run time.

4. Figures Before and After
===========================

Sign-off's slack of the top, in ps, at SS, TT and FF (run 15 is release
1.0's flow with the tile balance of ``6eca10e``; the tile is the same in
both runs and reads +21.9, +243.4, +273.8 ps of setup and +9.9, +3.4,
+0.8 ps of hold in ``func``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (top, *est.*)
     - Run 15
     - Run 17
   * - setup, ``func``
     - +111.9, +226.3, +277.4
     - +112.2, +234.5, +284.1
   * - hold, ``func``
     - +17.6, +14.5, +10.0
     - +6.1, +10.6, +0.4
   * - setup, ``shift``
     - +4,547.2, +4,661.6, +4,712.7
     - +4,547.5, +4,671.2, +4,719.6
   * - hold, ``shift``
     - +17.6, +14.5, +10.0
     - +6.1, +9.3, +0.4
   * - port-register skew, ``clk``
     - 10.4, 10.0, 10.1
     - 45.8, 32.8, 25.5
   * - clock-pin slew at TT
     - 32.7
     - 35.6

The port-register skew rose because the input stage's capture registers
are port registers and are clocked 36 ps early at SS by plan
(specification section 10.3); the window is 56.5 ps. Sign-off's
``clock_skew_ns`` over all top registers reads 93.2 ps (33.8 in run 15),
since it spans the early groups and the lock-up latches. The flow's skew of
the balanced groups is 39.6, 27.9 and 32.1 ps at SS, TT and FF, against
the target of 70 ps at SS.

The top's hold buffers on the final database (``scripts/hold_buffers.py``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Run 15
     - Run 17
     - Change
   * - top flop from input port
     - 972
     - 466
     - -506
   * - top flop from top logic
     - 486
     - 309
     - -177
   * - register-file input
     - 801
     - 0
     - -801
   * - shift path (SI)
     - 969
     - 14
     - -955
   * - all
     - 3,228
     - 789
     - -2,439

Cells, area and power of the top by class (``scripts/cell_classes.py`` on
the final database and on sign-off's ``power/instances.tsv``; standard
cells without taps, fill and ties; power at TT in the workload, *est.*):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class
     - Run 15
     - Run 17
     - Power, run 15 and 17
   * - hold buffers
     - 3,228, 235.3 um2
     - 789, 57.5 um2
     - 0.590, 0.106 mW
   * - delay buffers
     - 594, 43.3 um2
     - 438, 31.9 um2
     - 0.841, 0.640 mW
   * - lock-up latches
     - none
     - 276, 60.4 um2
     - 0, 0.122 mW
   * - other logic
     - 12,853, 2,242.8 um2
     - 12,852, 2,242.5 um2
     - 10.034, 10.160 mW
   * - standard cells
     - 16,675, 2,521.5 um2
     - 14,355, 2,392.3 um2
     - 11.465, 11.027 mW
   * - register files
     - 20
     - 20
     - 97.998, 97.998 mW

Sign-off's own figures: cell area 2,569.2 to 2,440.0 um2, power 230.15 to
229.71 mW (the tiles' 93.09 mW included), wire length 243,487 to
235,726 um, static IR drop 1.56% to 1.58% on the worse rail. The tiles'
power is their own runs' (11.64 mW each), which sign-off adds for each
copy. The other logic draws 0.13 mW more, which was not traced; the
register files stay at 98.0 mW (review R40).

5. Own Checks and Release Runs
==============================

``make signoff`` ran its own checks in order on the build folder up to the
scan shift of the top, and was still in that step when this record was
written. That step and the ones after it were run by hand on the same
folder, beside it, with the commands of ``scripts/signoff.sh`` and an
output folder of their own (``build/own-hand/``):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Run by
     - Result
   * - flat timing, ``func``
     - ``make signoff``
     - FLAT TIMING PASS: setup +21.9 ps at SS, hold +4.8 ps at SS and
       +0.4 ps at FF, 519 s
   * - flat timing, ``shift``
     - ``make signoff``
     - FLAT TIMING PASS: setup +4,573.6 ps at SS, hold +4.8 ps at SS and
       +0.4 ps at FF, 494 s
   * - tile models against flat timing
     - ``make signoff``
     - MODEL HOLD PASS, 0 optimistic pins of 1,088 in both modes; at FF
       the model reads 3.1 ps (``srv_data``), 1.5 ps (``srv_*`` control),
       0.9 ps (``scan_out``) and 2.1 to 13.0 ps (inputs) worse than flat
       timing, 1,833 s
   * - floorplan checks, both levels
     - ``make signoff``
     - FLOORPLAN CHECK PASS at both levels: SLVT share 6.1% (tile) and
       4.0% (top), widest channel 9.882 um, 278 allowed non-scan flops at
       the top (the two synchronizers and the 276 lock-up latches)
   * - IR sum
     - ``make signoff``
     - IR SUM PASS: 1.654% on VDD and 1.935% on VSS of 3%
   * - bit-slice
     - ``make signoff``
     - BITSLICE PASS: 644 registers, worst 0.810 um
   * - scan shift, tile
     - ``make signoff``
     - PASS: 4 of 4 chains, 1,276 shift cycles, 201 s
   * - scan shift, top
     - by hand
     - PASS: 17 of 17 chains, 276 lock-up latches, 2,236 shift cycles,
       2,519 s
   * - reset check (``scripts/xcheck``)
     - by hand
     - PASS, 424 samples, 141 s
   * - mutant proofs
     - by hand (``formal/mutant_proof.py``)
     - PASS: 6 of 6 cases as expected
   * - hold buffers
     - by hand
     - 789 (section 4)

``signoff run --release`` on the same build, each level into
``build/signoff-release/``: tile SIGNOFF PASS, 27 checks; top SIGNOFF
PASS, 29 checks. ``make handoff`` was not run, since this candidate is not
released.

6. The Tile Balance in ``shift``
================================

The flow's final report in ``shift`` gives the largest tile offset as
28.8, 25.3 and 23.6 ps at SS, TT and FF, against the 20 ps target of
specification section 10.3 (review R55). It clocks only 289 top register
pins there: OpenSTA passes no clock edge through a clock gate whose SE pin
is held at 1, so it sees the 29 ungated flops and the lock-up latches,
and each tile is measured against two to four ungated flops near its pins.
Run 14's figures (-10.2, 6.7 and 9.9 ps) came from the same kind of set.

In ``shift`` the registers that feed a tile are the last top flops of its
two chains. An OpenSTA session on this build (not committed) timed them
with the tree's arrivals under the ``func`` constraints, where the gates
pass the clock, and compared each tile's mean register arrival with the
mean of its two feeders:

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Tile
     - Last top flops of its chains
     - Offset at SS, TT, FF
   * - ``u_tile4``
     - ``u_input_stage.capture_data_q[162]`` (337.9 ps at SS),
       ``g_feed[4].u_feed.smp_data[30]`` (375.4 ps)
     - 21.5, 17.6, 15.1 ps
   * - ``u_tile5``
     - ``u_input_stage.capture_q`` (326.8 ps),
       ``u_scheduler.row_start_q[1]`` (381.3 ps)
     - 26.5, 26.6, 26.7 ps
   * - the other six
     - balanced flops
     - -19.8 to 4.5 ps

The input stage is clocked 36 ps early by plan, and the tree order ends
those two chains on it. The target is missed in ``shift``, while
sign-off's and flat timing's hold in ``shift`` pass.

A first change, not committed, ends each chain's top part on a balanced
flop: a run of early flops at its end goes ahead of the balanced run
before it. On preview 5's tree, at placement, it took ``u_tile5`` from
18.9 to -0.3 ps, with one more lock-up latch (277), and left ``u_tile4``
at 21.1 ps. All 190 top flops of chain 8 (``u_tile4``'s first chain) are
input-stage registers, so that chain has no balanced flop to end on.

7. Open
=======

* Version 1.1's release: the scan order (flops exchanged between a tile's
  two chains, or stitched so that each ends on a balanced flop), the
  flow's report in ``shift`` measured over the chains' last flops with the
  tree's arrivals, then a clean ``make signoff``, ``signoff run
  --release`` and ``make handoff``.
* The top's hold at FF is +0.4 ps in sign-off and flat timing (+10.0 ps
  in run 15), since the routed repair now runs only on negative hold
  (specification section 11.5).
