.. ===========================================================================
.. 07_top_routed.rst: top detailed route, hold ECO and GDS
.. ===========================================================================

====================================
Run 07: Top Routed, Hold ECO and GDS
====================================

1. Run
======

The top was taken again from its repair stage against the routed tile's
views of run 05, with two changes from run 06. Tie cells are now repaired
per load at the repair stage (``repair_tie_fanout``), which replaced the tie
nets of 772 and 321 loads with 771 TIEHI and 320 TIELO cells beside their
loads. The route, fill, final and GDS stages are those of the tile, moved to
``flow/common``. The commands were ``make handoff-top THREADS=8``, twice,
with the hold ECO stage added between the two.

2. Detailed Route
=================

The clock tree, its repair and global route gave the same figures as in
run 06 (setup +132.8 ps and hold +9.8 ps over the slow and fast corners on
global-route parasitics, no overflow, 3,428 hold buffers). Detailed route converged in 27 iterations
and 49 minutes::

    [INFO DRT-0199]   Number of violations = 8430.
    [INFO DRT-0199]   Number of violations = 1381.
    [INFO DRT-0199]   Number of violations = 139.
    [INFO DRT-0199]   Number of violations = 0.

The routed and extracted top then missed hold at FF::

    Endpoint: g_trace[3].u_survivor.u_regfile.u_macro
      50.0  333.7   library hold time
            -8.9   slack (VIOLATED)

The 42 failing endpoints are address and data inputs of the register-file
macros, whose typical-only view sets a hold time of 50 ps at every corner.
On global-route parasitics the same paths had read +9.3 ps, so extraction
moved them by about 18 ps. A hold margin of 30 ps at global route was tried
first and stopped: it had inserted more than 3,100 further buffers, mostly
on shift paths, before it ended.

3. Hold ECO
===========

``flow/mlse_top/eco.tcl`` opens the routed database, extracts it, reads the
SPEF for the slow and the fast corner, locks every placed cell and runs
``repair_timing -hold -hold_margin 5``::

    [INFO RSZ-0046] Found 42 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    worst slack min 5.10

A detailed route of the routed database in a new session, with only the
changed nets' wires removed, did not work as an incremental route. It took
every net again and read 412,909 violations at 60% of its first pass (and
246,941 at 30% in a second try). The ECO therefore removes every signal and
clock wire and routes the whole top again along the guides, which took 43
minutes to 0 violations. A clean build pays for two detailed routes of the
top.

4. Results
==========

The slack of the routed top, in ps at each corner as setup and hold, on the
flow's own extraction (``make timing-final-top``) is given below.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Stage, mode
     - SS
     - TT
     - FF
   * - routed, ``func``
     - +166.3 / +9.4
     - +237.5 / +6.0
     - +280.9 / -8.9
   * - after the ECO, ``func``
     - +173.7 / +6.3
     - +244.6 / +5.6
     - +286.5 / +2.4
   * - after the ECO, ``shift``
     - +4,614 / +24.6
     - +4,698 / +16.0
     - +4,747 / +3.4

The top's own registers have 128.7 ps of skew at SS (355.8 to 484.5 ps of
insertion). The latest flop of each tile, at its ``clk`` pin plus the
model's longest clock tree path, lies at most 32.0 ps ahead of the mean of
the top flops that feed it or that it feeds. The worst clock-pin slew at TT
is 55.3 ps, at a clock gate of the corner-turn, against the 60 ps limit.

5. Open
=======

The top's tree balances its gated branches coarsely, and the 128.7 ps of
register skew costs 3,428 hold buffers, about a fifth of the top's cells.
The ECO's full reroute doubles the top's routing time.
