.. ===========================================================================
.. 25_clock_groups.rst: top clock groups at release 1.2
.. ===========================================================================

==============================================
Run 25: Clock Groups of the Top at Release 1.2
==============================================

1. Runs
=======

The top's stage report (``flow/mlse_top/stage_timing.tcl``) times every top
register with the tree's arrivals and gives the balanced groups and the
early groups of ``flow/mlse_top/schedule.tcl`` against the balanced mean.
On the final databases of release 1.1 and release 1.2 it reads at SS::

    run 19   slow     balanced     2692      374.6      357.3      396.5       39.2          0.0
    run 19   slow     early2        345      338.3      326.4      352.2       25.8        -36.3
    run 22   slow     balanced     2692      392.9      374.7      423.6       48.9          0.0
    run 22   slow     early2        345      368.8      352.1      379.9       27.8        -24.2

Run 18's build folder did not survive (run 19). Run 19's folder holds
release 1.1 at commit ``e3fb269``, as its hand-off manifest names, and its
route log repeats the lines of run 19's record. Its clock figures equal
run 18's (``runs/18_release_1_1.rst``, section 4). No stage was built
again. Both folders were read as they stand: the tree's log and balance
reports, and OpenSTA sessions on ``cts.odb`` (placement parasitics) and
``final.odb`` (the flow's ``timing_final.spef``) that group the registers
with the procedures of ``schedule.tcl`` as the stage report does. On the
final databases these sessions repeat the report's figures exactly. The
tile's latencies come from a session on the tile's ``final.odb`` with the
views' extraction and constraints, which repeats the mean latency of the
views (175.6 and 185.9 ps). ``flow/mlse_top/cts.tcl``, ``schedule.tcl``
and ``stage_timing.tcl`` are the same at both releases.

The figures are given in the table below, at SS.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (ps)
     - Run 19, release 1.1
     - Run 22, release 1.2
     - Source
   * - tree's target, latest group before balancing (``u_tile7/clk``)
     - 394.8
     - 405.3
     - ``cts_balance_initial.rpt``
   * - tile mean register latency, 3,030 registers
     - 175.6
     - 185.9
     - tile views
   * - of these, the 576 ``bm_min_q`` registers
     - 175.7
     - 217.0
     - tile session
   * - of these, the other 2,454 registers
     - 175.6
     - 178.6
     - tile session
   * - delay buffers in the top's tree
     - 438
     - 512
     - ``cts.log``
   * - delay buffers ahead of the capture and step gates
     - 1 and 0
     - 2 and 1
     - top session
   * - capture and step gates against their goal, at the tree
     - -7.9 and -5.0
     - +3.9 and +6.5
     - ``cts_balance.rpt``
   * - input stage from the balanced mean, at the tree
     - -39.6
     - -27.6
     - top session, ``cts.odb``
   * - input stage from the balanced mean, final
     - -36.3
     - -24.2
     - stage report
   * - spread of the balanced registers, at the tree
     - 30.3
     - 27.1
     - top session, ``cts.odb``
   * - spread of the balanced registers, final
     - 39.2
     - 48.9
     - stage report
   * - port-register skew at sign-off (window)
     - 45.8 (56.5)
     - 40.1 (53.3)
     - sign-off ``clocks``
   * - hold buffers behind the sample ports
     - 526
     - 673
     - ``scripts/hold_buffers.py``

2. Cause
========

The tree's target is the latest group's arrival before balancing. In both
builds that group is a tile, whose arrival is its ``clk`` pin plus the
tile's mean register latency::

    run 19      394.8  u_tile7/clk
    run 22      405.3  u_tile7/clk

The pin itself moved by 0.2 ps, and the rest is the tile's latency, up by
10.3 ps. Release 1.2's tile clocks its 576 branch-metric registers about
41 ps later than release 1.1's (review R58), and the other 2,454
registers moved by 3.0 ps. None of the delayed registers is a tile port
register. Every goal of the top rose by 10.5 ps with the target, and the
tree took 74 more delay buffers to reach them (438 to 512)::

    run 19   [INFO FLW-0354] cts: balancing round 1, 410 delay buffers, 128 groups up to 21.5 ps early and 12.7 ps late
    run 22   [INFO FLW-0354] cts: balancing round 1, 468 delay buffers, 128 groups up to 23.9 ps early and 11.2 ps late

The remainders of the 103 balanced groups after whole buffers spread
evenly, so their mean followed the target (+10.0 ps at the tree). The
input stage is different. Two clock gates hold 336 of its 345 registers,
and their arrivals before balancing did not move (capture gate 331.6 and 331.3 ps, step gate 368.0 and
367.6 ps). ``cts.tcl`` adds a second buffer once a group is 30 ps short of
its goal (two thirds of a buffer past the first). The capture gate was
27.2 ps short in run 19 and 38.0 ps in run 22, so it took a second
buffer. The step gate's arrival falls by about 14 ps while the groups
around it are buffered. That left it 5.0 ps early in run 19, under the
12 ps at which a buffer is added, and it took one in run 22. The three
ungated groups of the stage, nine registers, took one buffer more as
well. The input stage thus went from below its goal to above it::

    run 19      350.9     358.8  u_input_stage.u_capture_gate.u_icg/CLK
    run 19      353.8     358.8  u_input_stage.u_step_gate.u_icg/CLK
    run 22      373.2     369.3  u_input_stage.u_capture_gate.u_icg/CLK
    run 22      375.8     369.3  u_input_stage.u_step_gate.u_icg/CLK

Its lead on the balanced mean fell by 12.0 ps at the tree, and the rest of
the flow keeps that change. Extraction takes about 3.6 ps more off the lead
in both builds, so the final reports read 36.3 and 24.2 ps. The change of
period takes no part in the tree, because ``cts.tcl`` balances arrivals
and its advances are whole buffers. The period acts only through the
tile, whose branch-metric registers were delayed to close 1066.7 ps, and
through the port-register window, which shrank from 56.5 to 53.3 ps.

3. Spread of the Balanced Groups
================================

At the tree the balanced registers spread over 30.3 and 27.1 ps
(``cts.odb``), and over 30.1 and 27.1 ps on the final databases with the
placement estimate, so the stages after the tree add nothing to the
spread. Extraction widens it in both builds, most of all at the
corner-turn: the capture gates of banks 0 to 5 and the corner-turn's
control and write gates read 9 to 17.5 ps later against the balanced mean
with extracted parasitics than with the estimate. Banks 6 and 7 do not.

The ends of the spread on the final databases are listed in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - End
     - Run 19
     - Run 22
   * - latest
     - 13 registers of ``u_scheduler.u_segment_gate``, 396.5 ps, +21.9 ps
       from the mean
     - 56 ``read_data`` registers of ``u_corner_turn.g_bank[3]``,
       423.6 ps, +30.7 ps
   * - earliest
     - ``u_reorder.g_pack[5].symbols_q``, 357.3 ps, -17.3 ps
     - ``g_trace[2].u_survivor.u_regfile.read_data``, 374.7 ps, -18.2 ps

The late end accounts for 8.8 of the 9.7 ps. Bank 3's capture gate arrived
324.8 ps before balancing in run 19 and 320.8 ps in run 22. Against the
higher target it was 84.5 ps short, 4.7 buffers, and the rule gave it five,
which left it 8.4 ps late at the tree where run 19's four left it 1.5 ps
early::

    run 19      393.3     394.8  u_corner_turn.g_bank\[3\].u_bank.u_capture_gate.u_icg/CLK
    run 22      413.7     405.3  u_corner_turn.g_bank\[3\].u_bank.u_capture_gate.u_icg/CLK

Extraction then adds 17.5 ps to it in run 22 and 13.3 ps in run 19. Both
causes are the same as in run 19, where the segment gate and the
corner-turn gates set the late end.

4. Fix
======

No change to the tree is needed. Each target of specification section 10.3
holds on run 22: the balanced spread is 48.9 ps against 70 ps, each input
group stands within one delay buffer of its goal (-6.5 to +8.5 ps at the
tree), the port registers lie within 40.1 ps of the mean against the
53.3 ps window, and the tiles within 15.4 ps of their port registers.
Whole buffers leave no better count. Two buffers ahead of the capture gate
are the nearer count to the planned 36 ps at the tree (a lead of 28.8 ps,
and about 50 ps with one). With one, its earliest register would stand
about 48 ps before the mean on the final database (27.4 ps now, plus about
21 ps for the buffer), 5 ps inside the window. The ungated group that
holds ``u_input_stage.capture_q``, the port register that sets the
40.1 ps, can lose no buffer at all.

The lost advance has a cost. The hold buffers behind the sample ports rose
from 526 to 673 between the two releases, while the capture gate's lead on
the balanced mean fell from 34.8 to 21.4 ps on the final database.

5. Not Checked
==============

* No stage was rebuilt with another target or another count, so the
  figures for one buffer fewer in section 4 are estimates from the
  measured buffer delay (20.9 ps each ahead of the capture gate at the
  tree).
* The share of the 147 extra hold buffers that the lost advance causes
  was not measured.
* The tile balance uses the same mean latency. The tile's input port
  registers lie 7.3 ps (run 19) and 1.7 ps (run 22) after it at SS, which
  was not followed further.
* The sessions that gave the per-group figures are not part of the flow.
