.. ===========================================================================
.. 09_top_grid_fix.rst: top rebuilt with the fixes of run 08
.. ===========================================================================

===================================
Run 09: Top Rebuilt with Grid Fixes
===================================

1. Run
======

The top was built again from its floorplan on commit ``1764b6f`` with the
fixes of run 08: rows 1.3 um clear of macro tops and bottoms, M5 straps of
their own over the register files, a 20 ps slew margin at global-route
repair, and the tiles' ``scan_in`` pins held at 0 in sign-off's functional
comparison. ``make handoff-top THREADS=7`` ran in a separate checkout with
the tile of run 05, followed by ``signoff run signoff/mlse_top.toml`` and
the own checks that read the top.

2. Route
========

The clock tree's repair inserted 4,005 hold buffers (3,428 in run 07), and
global-route repair another 468 (148). Detailed route took 86 minutes to 0
violations, with six iterations at 62 to 7 violations of about ten minutes
each. The hold ECO found 107 endpoints at up to -3.4 ps, inserted 9 hold
buffers, and its reroute of the whole top took 96 minutes to 0 violations.

3. Sign-off
===========

The IR drop on VDD and the ``equiv`` check now pass. The lines below are the
run's failures::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/FF: 12 pins over; worst _11625_/B2 0.3306 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.002312 ns (at least 0), u_tile3/srv_valid to
            g_trace[3].u_survivor.u_regfile.u_macro/wen_in; 1 of 9174 endpoints miss
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.098842 ns (at most 0.05647),
            u_corner_turn.g_bank[5].u_bank.read_data[32]$_DFF_P_/CLK at 0.5, mean 0.4012;
            51 of 233 port registers over
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.5954 % (at most 2.5), 18.2 mV at clkbuf_0_u_input_stage.capture_clk
    FAIL  rtl          5 of 6 items passed
            fail registers: 12 of 3282 registers' next states differ from the RTL

The figures before and after are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 08
     - Run 09
   * - IR drop, VDD
     - 4.66%
     - 2.06% (pass)
   * - IR drop, VSS
     - 3.17%
     - 2.60%
   * - pins over the slew limit, SS and FF
     - 10 and 7, up to 327 ps
     - 8 and 12, up to 331 ps
   * - hold at FF
     - +3.4 ps
     - -2.3 ps
   * - top register skew at SS (flow's report)
     - 128.7 ps
     - 170.5 ps
   * - port registers over the skew limit at SS
     - 0
     - 51 of 233
   * - ``equiv``
     - fail
     - pass

4. Own Checks
=============

The own checks that read the top gave the results below. The tile's, which
did not change, are those of run 08.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - flat timing, ``func``
     - pass, setup +21.9 ps at SS, hold +0.7 ps at FF
   * - flat timing, ``shift``
     - pass, setup +4,600 ps at SS, hold +0.7 ps at FF
   * - outline, pins, channels, SLVT
     - pass (1.53, widest channel 9.882 um, SLVT 3.7% of 17,539 cells)
   * - IR drop of both levels
     - pass, 2.33% on VDD and 2.95% on VSS against 3%
   * - scan shift, top
     - pass, 17 chains (16 of 1,704 or 1,705 flops through the tiles and the
       fabric's 194)
   * - four-state reset
     - pass, 424 samples

Flat timing, which times the tile's clock tree and ports as laid out
rather than through its model, reads +0.7 ps of hold at FF on a traceback
path of the top. Its report of worst paths does not show the path from
``u_tile3/srv_valid`` that sign-off finds 2.3 ps short, and that path was
not looked up alone.

5. Diagnosis
============

The new rows moved the spine's placement, and the tree builder balanced the
gated branches worse than before: skew grew from 128.7 to 170.5 ps, which
brought 51 port registers outside the 56.5 ps port-skew limit and cost 577
more hold buffers. The slew margin at global route did not hold through
extraction for a dozen nets of the scheduler. The VSS drop moved from the
register files to a clock buffer of the input stage at the west end of the
spine, 18.2 mV against 17.5 mV allowed.

6. Open
=======

The top's tree needs balancing of its gated branches (port skew, hold), and
the remaining slew and VSS misses want a repair after extraction and a
denser grid at the west end of the spine. They stand in ``signoff/pending``.
