.. ===========================================================================
.. 14_tile_balance.rst: tiles balanced against their port registers
.. ===========================================================================

==================================================================
Run 14: Tiles Balanced against Their Port Registers, make signoff
==================================================================

1. Runs
=======

Run 12 left each tile's mean register arrival up to 21.7 ps after the top
registers that feed it at SS on the final database, against the 20 ps aim
of specification section 10.3 (review R48). Run 13 repeated run 12's flow
from a clean checkout at ``27546b8`` (``runs/13_clean_signoff.rst``). This
run changed how the top's tree balances the tiles and built the top again.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Attempt
     - Commit
     - Outcome
   * - preview
     - working tree, committed as ``6eca10e``
     - run 12's build folder (every stage key equal to a clean build's at
       that commit), top rebuilt from the clock tree on at 8 threads, then
       ``signoff run signoff/mlse_top.toml --record`` and flat timing of
       both levels on it
   * - clean
     - ``6eca10e``
     - fresh clone, empty ``build/`` and empty HOME, ``make signoff
       THREADS=8`` (section 4)

2. Cause
========

The flow's tile balance report (``make timing-cts-top`` and
``timing-route-top`` on run 12's build) gave the offsets at SS of the table
below, a tile's mean register arrival less the mean of its port registers'.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run 12, SS
     - ``u_tile0``
     - ``u_tile1``
     - ``u_tile3``
     - ``u_tile4``
     - ``u_tile6``
     - ``u_tile7``
   * - tree (placement parasitics)
     - 14.6
     - 11.0
     - 17.4
     - 0.8
     - 0.8
     - 5.8
   * - global route
     - 6.1
     - 2.7
     - 10.8
     - -7.4
     - -9.1
     - -1.7
   * - final database
     - 20.6
     - 12.9
     - 21.7
     - 5.0
     - -11.7
     - 6.1

The south tiles (``u_tile0`` to ``u_tile3``) were already late at the tree.
``cts.tcl`` brought every group, tiles included, to the latest group's
arrival. The north tiles, whose pins lie 60 um from the trunk behind a
buffer of their own, were that latest group (394.8 ps); the south tiles, at
364.5 ps, took two delay
buffers ahead of their pin drivers at about 19.9 ps each and ended 9.7 ps
after the target, while the top registers around them stood up to 12 ps
before it. From the tree to the final database the offsets moved by -12.5
to +6.0 ps, tile by tile, so a tile that starts late at the tree can end
past the aim. Run 12's record gave the routed tree's speed as the cause;
that drift is real, but the larger part was the balancing's overshoot.

3. Change
=========

The tiles now leave the group balancing. After it, each tile gets one delay
buffer a round, ahead of its pin driver, while its arrival at SS (its
``clk`` pin plus the tile's mean latency) is more than half a buffer
(9.95 ps) before the mean arrival of its port registers. The port registers
are found by the search that the stage report uses, which moved to
``flow/mlse_top/tile_ports.tcl`` so that both use one copy. The preview's
tree::

    [INFO FLW-0354] cts: balancing round 3, 2 delay buffers, 128 groups up to 11.7 ps early and 8.0 ps late
    [INFO FLW-0359] cts: tile round 1, 4 delay buffers
    [INFO FLW-0359] cts: tile round 2, 0 delay buffers

Each south tile took one buffer, and the tiles stood -7.0 to +4.3 ps from
their port registers at the tree (``cts_balance.rpt``). At global route the
largest offset was -15.1 ps at SS, -10.4 at TT and -7.6 at FF. The route
stage ran 34 minutes of detailed route with 0 violations and two rounds of
repair::

    [INFO FLW-0372] route: round 1, hold -13.2 ps, 6 slew and 0 capacitance violations
    [INFO FLW-0373] route: round 1 added 153 cells; 679 of 18747 nets changed their wires; reroute 25.1 minutes, 0 violations
    [INFO FLW-0372] route: round 2, hold 0.1 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0373] route: round 2 added 13 cells; 738 of 18747 nets changed their wires; reroute 21.2 minutes, 0 violations
    [INFO FLW-0372] route: round 3, hold 10.0 ps, 0 slew and 0 capacitance violations

The same commit moved ``flow/common/model_checks.tcl``'s two copies of its
line parser into one walker. The tile's seven view files that it writes
came out byte-identical to run 12's (``make views-tile`` in a scratch copy
of run 12's tile build).

4. Results
==========

The preview's figures are given in the table below (top at SS unless a
corner is named; flow's report on the final database for the register skew
and the tile offset, sign-off for the rest).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 12
     - Run 14
   * - tile offset, SS, TT, FF (``func``)
     - 21.7, 15.3, 11.8 ps
     - -12.1, -9.2, -7.3 ps
   * - tile offset, SS, TT, FF (``shift``)
     - 17.9, 14.9, 13.9 ps
     - -10.2, 6.7, 9.9 ps
   * - setup WNS, top
     - +112.3 ps
     - +111.9 ps
   * - hold WNS, top, SS, TT, FF
     - +15.5, +12.3, +5.3 ps
     - +17.6, +14.5, +10.0 ps
   * - flat timing, setup at SS, hold at SS and FF
     - +21.9, +15.4, +5.2 ps
     - +21.9, +17.6, +5.2 ps
   * - port-register skew, SS, TT, FF
     - 10.9, 11.0, 11.3 ps
     - 10.4, 10.0, 10.1 ps
   * - top register skew, SS, TT, FF
     - 38.2, 30.7, 33.2 ps
     - 33.8, 26.0, 30.3 ps
   * - clock-pin slew at TT
     - 34.7 ps
     - 32.7 ps
   * - worst slew
     - 298.3 ps
     - 302.2 ps
   * - IR drop of the top, VDD, VSS
     - 1.41, 1.57%
     - 1.44, 1.56%
   * - delay buffers in the tree
     - 607
     - 594
   * - placed cells, cell area
     - 17,654, 2,561.4 um2
     - 17,766, 2,569.2 um2
   * - power in the workload
     - 230.1 mW
     - 230.2 mW
   * - hold buffers of the top
     - 3,102
     - 3,228

All tiles now sit within 12.1 ps of their port registers at every corner in
both modes. The largest offset at SS is now negative (``u_tile2``,
-12.1 ps): that tile's registers are clocked before the top registers that
feed it, which costs setup into the tile and gives hold. Setup at the top
moved by 0.4 ps (its worst path is a tile's ``scan_out`` into a
``scan_out`` port).

The top's hold buffers (``scripts/hold_buffers.py``) are given by class in
the table below. The cause of the 142 more on top flops from top logic was
not traced.

.. list-table::
   :header-rows: 1
   :widths: 44 28 14 14

   * - Endpoint class
     - Chain starts at
     - Run 12
     - Run 14
   * - register-file input
     - top logic
     - 791
     - 771
   * - register-file input
     - tile output
     - 25
     - 30
   * - top flop
     - top logic
     - 809
     - 951
   * - top flop
     - input port
     - 511
     - 507
   * - shift path (SI)
     - top logic and input ports
     - 966
     - 969

``signoff run signoff/mlse_top.toml --record`` on the preview gave SIGNOFF
PASS with 29 checks and renewed the top rows of ``runs/signoff.csv``
(committed in ``6eca10e``). Flat timing of both levels on it passed in both
modes: setup +21.9 ps at SS in ``func`` and +4,571.8 ps in ``shift``, hold
+17.6 ps at SS and +5.2 ps at FF in both.

``signoff run --release`` on the preview's build, from a clone at
``6eca10e``, gave SIGNOFF PASS at both levels: the tile with 27 checks and
the top with 29, ``record`` included. ``make handoff
SIGNOFF_OUT=build/signoff-release`` there then gave ``HANDOFF PASS: 30 views
in build/handoff`` in 102 s at 8 threads (``runs/14_handoff_manifest.txt``).
The tile's three view stages had run again at 6 threads in a first hand-off
call, since ``model_checks.tcl`` had changed, and their seven files equal
run 12's byte for byte.

After ``6eca10e`` two comments in ``cts.tcl`` were corrected (one named the
north tiles where the south ones took the two buffers, the other still
counted the tiles among the groups), and one in ``stage_timing.tcl``.
``cts.tcl`` before and after, run on the preview's placed database at 8
threads, wrote a byte-identical ``cts.odb`` (MD5 ``1265ef14``), equal to
the preview's.

The clean run (``make signoff THREADS=8`` on a fresh clone of
``6eca10e``, empty ``build/`` and HOME, 01:42 to 05:09 UTC, beside run
13's tail and the preview's sign-off runs) gave::

    SIGNOFF PASS mlse_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff at 8 threads: 15 passed, 0 failed

Every figure of both sign-off reports equals the preview's (the top's) and
run 12's (the tile's), but the RTL simulation's run time; the route stage's
log and the flow's final timing reports are the same line for line but for
the reroute times (25.7 and 20.9 minutes), and its routed picture is the
same file (``runs/top_routed.png``). The own checks gave the results of the
table below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - flat timing, ``func``
     - pass: setup +21.9 ps at SS, hold +17.6 ps at SS and +5.2 ps at FF
   * - flat timing, ``shift``
     - pass: setup +4,571.8 ps at SS, hold +17.6 ps at SS and +5.2 ps at FF
   * - outline, pins, channels, SLVT
     - pass at both levels
   * - IR drop of both levels
     - pass, 1.71% on VDD and 1.92% on VSS against 3% (*est.*)
   * - bit-slice registers
     - pass, worst 0.81 um
   * - scan shift
     - pass, 4 tile chains and 17 top chains
   * - four-state reset
     - pass
   * - mutant proofs
     - pass, 6 of 6 cases as expected


5. The Scan Input of Review R46
================================

On this layout at FF in ``shift``, an OpenSTA session of each side (not
committed) took the worst hold path through each tile's ``scan_in[1]`` by
``find_timing_paths``. The model read 81.2 to 82.6 ps over the eight tiles
and flat timing 82.3 to 84.2 ps, from ``u_engine0.word_q[7]`` through
``scan_out[0]`` to ``data_q[19]``; the model is 1.1 to 1.7 ps pessimistic.
The 15.1 ps of optimism there (run 11's layouts) was measured before the
TT and FF models moved each output to its earliest arrival, and this path
leaves through the output ``scan_out[0]``. At ``scan_in[3]`` the model reads 66.8 to
68.7 ps and flat timing 77.9 to 80.7 ps.

6. Open
=======

* The model's optimism on the tiles' outputs into the top (2.4 to 5.1 ps
  on run 12's preview layout), which the routed repair's floor and flat
  timing cover.
* The second detailed route revisits every region: 46.6 minutes for two
  rounds in the clean run.
