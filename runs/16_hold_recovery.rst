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
