.. ===========================================================================
.. 16_hold_recovery.rst: top hold buffers traced by cause and recovered
.. ===========================================================================

=========================================================
Run 16: Top Hold Buffers Traced by Cause and Recovered
=========================================================

1. Runs
=======

Release 1.0 carried 3,228 hold buffers at the top in run 14, 18% of its
17,766 placed cells. Run 15 repeated ``make signoff THREADS=8`` on a clean
clone of ``5b24d24`` on a new machine (``runs/15_clean_signoff.rst``), and
its databases were read for this run. The causes were traced on run 15's
clock-repaired top (``cts_repair.odb``), where 2,909 of the buffers are
inserted, by the hold paths under the repair's 10 ps margin at FF and by
the endpoints and the starts of each buffer chain.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Attempt
     - Commit
     - Outcome
   * - run 12 flow
     - ``27546b8``
     - run 15's placed top, clock tree and repair of release 1.0 before
       the tile balance change, 2 threads, for the 142 buffers of run 14
   * - preview 1
     - ``f417b09``
     - run 15's placed top, tree and repair with the schedule, 4 threads
   * - preview 2
     - ``f417b09`` with a first scan order
     - stopped in its detailed route: that scan order left each chain's
       old first flop wired in place, so that chains looped and lost
       their ``scan_in`` buffers; its figures are not used
   * - preview 3
     - ``398842d``
     - the corrected scan order with the schedule at 6 threads, to global
       route; stopped when the tile's views and the repair's floor
       changed
   * - preview 4
     - ``f76df4b``
     - every change, at 8 threads from the top's floorplan with the tile
       of run 15 and its new views, so that its stage keys are those of a
       clean build of that commit (section 4)

2. Causes
=========

``scripts/hold_buffers.py`` counted a sample port's buffers under top
logic wherever the port buffer that repair puts behind each input split
the chain. It now follows a chain through plain buffers, which moves 465
buffers of run 15's repaired tree from top logic to input ports. The
table below gives the hold paths of run 15's tree at FF before repair, by
class, and the buffers that the repair then inserted.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Class
     - Endpoints under 10 ps
     - Worst hold at FF
     - Buffers at ``cts_repair``
     - Cause
   * - top flop from input port
     - 170
     - -41.2 ps
     - 972
     - the ports' minimum input delay of 0 counts from the register nearest
       the mean, whose clock is derated early, and the capture register's
       whole clock path is derated late: about 27 ps at FF
   * - shift path (SI)
     - 240
     - -23.9 ps
     - 795
     - chain neighbours on different clock branches, whose derated paths
       diverge high in the tree
   * - register-file input
     - 291
     - -30.7 ps
     - 732
     - 50 ps of library hold and 8 ps of uncertainty on every macro input,
       with the macro clocked at the target like the flops that feed it
   * - top flop from top logic
     - 121
     - -10.1 ps
     - 410
     - skew between groups, in buffers: the input stage's capture into
       its step registers (143), the commit core's new into its current
       configuration (103), the current configuration into the
       scheduler's taps (77), the traceback offsets into the survivor
       reads (38)

All four classes answer skew that the tree or the chain order creates,
not a short path of the function: every endpoint under the margin is
launched from another clock group (clock gate or tap) than its own.

The 142 buffers that run 14 added to top flops fed by top logic are at
the input ports in the new count. Run 12's flow on run 15's placed top
gives 823 buffers there against run 15's 972, with the same clock arrival
at the capture registers' gate (388.2 ps at SS). The difference is the
reference of the input delay: ``at_mean_arrival`` takes the register
nearest the mean, which was ``u_reorder.read_phase_q[0]`` with an early
arrival of 366.4 ps at SS in run 12's tree and ``u_corner_turn.
write_bank_q[1]`` with 354.4 ps in run 14's. Hold at every capture
register fell by 12 ps (-40.4 to -52.3 ps at SS).

3. Fixes
========

Each class was fixed at its cause, in the order of the flow:

* The register files and the input stage are clocked ahead of the target,
  five and two delay buffers, from the slack on both sides of each group
  (``flow/mlse_top/schedule.tcl``, specification section 10.3). The
  register files' and the input stage's registers are found by query.
* Buffers that every group on one tap needs go ahead of the tap, shared,
  in the first balancing round (``flow/mlse_top/cts.tcl``).
* The scan chains are ordered again after the tree by clock branch, with a
  lock-up latch at each crossing under 15 ps of hold
  (``flow/mlse_top/scan_order.tcl``, specification section 9).
* The tile's TT and FF views time every output at each load of its table
  and carry 6 and 5 ps of stated pessimism, and ``scripts/model_hold.tcl``
  checks them against flat timing through every tile pin (specification
  section 10.3). The routed repair then runs only on negative hold, since
  the 5 ps floor had covered the models' optimism (section 11.5).

Preview 1 (the schedule alone) and preview 3 (the scan order as well),
both on run 15's placed top with run 15's tile views at 4 and 6 threads,
gave the counts below at the clock tree's repair and at global route.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class, ``cts_repair`` / global route
     - Run 15
     - Schedule only
     - Schedule and scan order
   * - top flop from input port
     - 972 / 972
     - 492 / not run
     - 466 / 466
   * - top flop from top logic
     - 410 / 455
     - 291 / not run
     - 250 / 307
   * - register-file input
     - 732 / 759
     - 0 / 0
     - 0 / 0
   * - shift path (SI)
     - 795 / 877
     - 843 / not run
     - 14 / 14
   * - all
     - 2,909 / 3,063
     - 1,626 / not run
     - 730 / 787

The tile's views were held against flat timing of both levels by
``scripts/model_hold.tcl``, for the worst hold path through each tile pin.
The table below gives the largest model-minus-flat difference of each pin
class at FF in ``func`` (``shift`` gave the same figures). Release 1.0's
views were measured on run 15's detailed route before its repair, with the
flow's extraction; the new views on run 15's final layout, with sign-off's
extraction (``MODEL HOLD PASS``, 0 optimistic pins of 1,088, 4 threads).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.0 views
     - New views
     - Worst model and flat slack, new
   * - ``srv_data``
     - +5.1 ps
     - -3.1 ps
     - 7.4 and 11.1 ps
   * - ``srv_valid``, ``srv_start``, ``srv_best``
     - +4.8 ps
     - -1.6 ps
     - 6.5 and 8.4 ps
   * - ``scan_out``
     - +4.7 ps
     - -1.1 ps
     - 59.7 and 77.9 ps
   * - ``smp_*``
     - -2.0 ps
     - -2.0 ps
     - 27.9 and 30.6 ps
   * - ``cfg_taps``
     - -2.3 ps
     - -2.3 ps
     - 24.8 and 27.7 ps
   * - ``scan_in``
     - -1.0 ps
     - -6.3 ps
     - 22.7 and 29.0 ps
   * - ``rst_n``, ``scan_en``
     - -12.4 ps
     - -12.4 ps
     - 69.5 and 87.1 ps

The routed repair's floor of 5 ps had covered the first three rows. It is
now 0 ps, and the repair still works to 10 ps, since run 15's reroute moved
a repaired path by 9.9 ps (``runs/15_clean_signoff.rst``).

4. Preview 4
============

Preview 4 built commit ``f76df4b`` with ``make handoff-tile`` and ``make
handoff-top`` at 8 threads on run 15's tile, whose views it wrote again,
and then ran ``signoff run signoff/mlse_top.toml -j 8 --record``, flat
timing of both levels and ``scripts/model_hold.tcl`` on it. Its stage keys
are those of a clean build of that commit, but its layout is not repeated
exactly by one: the tree stage named its shared delay buffers in an order
that changed from session to session (review R54, run 17). The route
needed no repair::

    [INFO FLW-0370] route: 0 violations after 40 minutes
    [INFO FLW-0372] route: round 1, hold 0.7 ps, 0 slew and 0 capacitance violations

The top's hold buffers on the final database, by class, against run 15
(``scripts/hold_buffers.py``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Run 15
     - Preview 4
     - Change
   * - top flop from input port
     - 972
     - 466
     - -506
   * - top flop from top logic
     - 486
     - 307
     - -179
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
     - 787
     - -2,441

The flow's own figures of the two final databases (``make
timing-final-top``, cells counted without taps, fill and macros):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 15
     - Preview 4
   * - setup at SS, ``func``
     - +112.0 ps
     - +112.5 ps
   * - hold at SS, TT and FF, ``func``
     - +17.6, +14.5, +10.0 ps
     - +6.4, +9.8, +0.7 ps
   * - hold at SS, TT and FF, ``shift``
     - +37.5, +23.0, +12.6 ps
     - +37.7, +23.1, +15.1 ps
   * - balanced flops' skew at SS, TT and FF
     - 33.8, 26.0, 30.3 ps
     - 39.4, 26.9, 31.8 ps
   * - input stage against the balanced mean at SS
     - not scheduled
     - -35.9 ps (345 flops)
   * - largest tile offset at SS, TT and FF, ``func``
     - -12.1, -9.2, -7.3 ps
     - -16.3, -12.1, -9.5 ps
   * - the same in ``shift``, over the ungated flops that the flow's
       timer clocks there (review R55)
     - -10.2, 6.7, 9.9 ps
     - 29.5, 25.8, 24.0 ps, over the 20 ps target
   * - hold buffers, delay buffers, lock-up latches
     - 3,228, 594, 0
     - 787, 438, 276
   * - standard cells and their area
     - 16,675, 2,521.5 um2
     - 14,353, 2,392.1 um2
   * - top logic power without macros (*est.*)
     - 11.46 mW
     - 11.03 mW

``signoff run signoff/mlse_top.toml -j 8 --record`` on preview 4 passed
27 checks, among them ``structure`` (the lock-up latches by their
``[[allow]]`` entry), ``equiv``, ``slack``, ``clocks``, ``drc`` and ``lvs``.
``levels`` failed, because no sign-off run of the tile had judged the
tile's GDS in that build folder, and ``record`` wrote its figures without a
comparison. Its power figure (136.63 mW) therefore leaves out the tiles'
93.12 mW, and the renewed ``runs/signoff.csv`` was not committed. Against
run 15 it gives cell area 2,569.2 to 2,439.8 um2, top power without the
tiles 137.06 to 136.63 mW (*est.*), setup +111.9 to +112.5 ps and hold
+10.0 to +0.7 ps (*est.*), 19,223 timed endpoints for 18,671 (the latches'
pins).

Flat timing of both levels on preview 4 passed in both modes (``FLAT TIMING
PASS``): setup +21.9 ps at SS in ``func`` and +4,573.7 ps in ``shift``, hold
+5.4 ps at SS and +0.7 ps at FF in both. The routed repair, which now runs
only on negative hold, leaves less hold margin than run 15's (+17.6 and
+5.2 ps).

``scripts/model_hold.tcl`` on preview 4 gave ``MODEL HOLD PASS``, 0 optimistic
pins of 1,088: at FF the model reads hold 3.0 ps (``srv_data``), 1.5 ps
(``srv_valid``, ``srv_start``, ``srv_best``), 0.9 ps (``scan_out``) and 2.1
to 13.0 ps (inputs) worse than flat timing.

Logic power is summed from sign-off's ``power/instances.tsv``: delay
buffers 0.84 to 0.64 mW, hold buffers 0.59 to 0.11 mW, the latches
0.12 mW, and the rest 10.03 to 10.16 mW. The register files stay at
98.0 mW in both (review R40).
