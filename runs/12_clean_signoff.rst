.. ===========================================================================
.. 12_clean_signoff.rst: tile views corrected, make signoff from a clean checkout
.. ===========================================================================

=================================================================
Run 12: Tile Views Corrected, make signoff from a Clean Checkout
=================================================================

1. Runs
=======

Run 11's one miss was flat timing's hold at FF into tile inputs (-1.6 ps),
which sign-off, timing the tiles by their models, passed. This run found
the cause in the tile's timing views, corrected them, and rebuilt the top
against them. Each attempt below is a fresh clone with an empty ``build/``
folder and an empty HOME, ``make signoff THREADS=8``, except the previews,
which ran in the working build folder at the thread count named.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Attempt
     - Commit
     - Outcome
   * - 1
     - ``099b9ce``
     - stopped at the top's clock tree: the north tiles' ``clk`` pins had
       67 ps of slew at TT at global route (section 3)
   * - 2
     - ``8108003``
     - stopped in the top's route stage, once the preview at the same
       commit (8 threads, identical stage keys) had shown flat timing's
       miss from a tile output (section 4)
   * - 3
     - ``d9f12d7``
     - completed; ``runs/signoff.csv`` renewed from it at ``11e7de5``

2. The Tile Views
=================

Per tile input pin at FF, on run 11's layouts, the hold slack of the top's
timing with the tile's model read up to 26.5 ps better than flat timing's
(an OpenSTA script of each side through every tile input, not committed).
Three causes were found in ``flow/mlse_tile/views.tcl``:

* It extracted the tile and never read the extraction into the timer
  (``extract_parasitics`` alone does not annotate it), so the models and the
  mean latency files carried no wire delay. On one register the clock
  latency at FF read 99.8 ps without wires and 111.7 ps with them. The mean
  latency at FF went from 80.3 ps to 106.2 ps.
* ``write_timing_model`` sets the SDC's derates aside while it measures the
  input checks. Measured again with them, each hold check grew by about
  8 ps (``smp_data[16]``, fall: 81.89 to 89.77 ps).
* The views took a zero edge at ``clk``. The top's tree delivers 16.5,
  12.5 and 11.0 ps at SS, TT and FF at global route, about 1 ps of latency
  for each 5 ps of edge.

With the first two corrected and a 26 ps edge, the model read 2 to 16 ps
worse than flat timing at every tile input but ``scan_in[1]``, which read up
to 15.1 ps better (review R46; flat slack +79.9 ps there).

3. The North Tiles' Clock Pins
==============================

With the tiles' true latency (175.6 ps at SS), the four north tiles needed
no delay buffer, and the trunk buffer below each drove the 60 um run to its
pin directly::

    clock slew, worst pin
    slow     sink      68.9  u_tile4/clk
    typical  sink      67.3  u_tile4/clk

A BUFx2 delay buffer that drove a tile's pin took about 34 ps at SS against
the 18 ps step, which left the four south tiles 16.2 ps late. A BUFx12f now
drives each north pin from beside it, and a tile's delay buffers go ahead
of the buffer that drives its pin (specification section 10.3). At global
route (8 threads, commit ``8108003``)::

    [INFO FLW-0354] cts: balancing round 1, 567 delay buffers, 136 groups
                    up to 23.4 ps early and 9.7 ps late
    slow     tile      16.5  u_tile7/clk
    slow     largest offset of a tile's mean flop from its top port flops' mean 10.8 ps
    fast     largest offset of a tile's mean flop from its top port flops' mean 5.5 ps

The views now take 16, 13 and 11 ps at ``clk``, and the top's stage timing
reports the delivered edge in every run.

4. The Tile Outputs
===================

The preview of attempt 2 routed the top in 46 minutes with 0 violations,
and its repair added 31 cells, changed the wires of 116 of 18,588 nets and
rerouted in 19.0 minutes. The flow then read +5.0 ps of hold at FF, and
flat timing (sign-off's extraction of that layout, ``--only parasitics``)
read::

    corner    setup_wns  setup_tns   hold_wns   hold_tns
    slow           21.9        0.0       11.7        0.0
    fast          281.0        0.0       -4.5      -39.6

The worst path runs from ``u_tile2/srv_data[1]`` into a survivor register
file's ``wdata_in[1]``. ``write_timing_model`` gives each clock-to-output
arc only the latest arrival, with the derates: 182.96 ps on that output at
FF, where the earliest is 160.08 ps (168.51 ps without derates). The TT and
FF models now move each output table to the earliest arrival without
derates at the SDC's load; the top derates it early as flat timing does.
On the same layout the model then read 2.4 to 5.1 ps better than flat
timing at the tile outputs into the top's flops and register files (was up
to 18 ps), from the output load, which the model takes as lumped, and up to
9.8 ps better on the scan outputs that leave the top through ``scan_out``
ports, whose flat slack is 106.3 ps and more. The route stage's repair now runs
while hold is under 5 ps and repairs to 10 ps.

5. Results
==========

The top's route stage of attempt 3 took 68 minutes: 27 for the detailed
route with 0 violations, then three rounds of extraction and repair::

    [INFO FLW-0372] route: round 1, hold -8.1 ps, 6 slew and 0 capacitance violations
    [INFO FLW-0373] route: round 1 added 179 cells; 844 of 18615 nets changed
                    their wires; reroute 22.0 minutes, 0 violations
    [INFO FLW-0372] route: round 2, hold 4.5 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0373] route: round 2 added 7 cells; 866 of 18615 nets changed
                    their wires; reroute 17.4 minutes, 0 violations
    [INFO FLW-0372] route: round 3, hold 5.3 ps, 0 slew and 0 capacitance violations

The tile gave SIGNOFF PASS with 27 checks, its figures equal to run 11's.
The top passed 28 checks and failed ``record``::

    FAIL  record       18 of 20 items passed, 0 s
            fail cell_area_um2: 2561.4, recorded as 2509.8 (within 50.2)
            fail setup_slack_ns: 0.1123, recorded as 0.1753 (within 0.0226)

The record held run 10's figures, which the corrected views moved. ``make
record``'s top run on this build (SIGNOFF PASS, 28 checks) renewed
``runs/signoff.csv``, committed as ``11e7de5``, which the clone was brought
to during the own checks; it changes only that file. The figures before
and after are given in the table below (top at SS unless a corner is
named; flow's report on the final database for skew and offset).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 11
     - Run 12
   * - setup WNS, top
     - +175.3 ps
     - +112.3 ps (tile ``scan_out`` into a ``scan_out`` port)
   * - hold WNS, top, SS and FF
     - +11.0, +1.8 ps
     - +15.5, +5.3 ps
   * - flat timing, hold at SS and FF
     - +16.7, -1.6 ps
     - +15.4, +5.2 ps
   * - port-register skew, SS, TT, FF
     - 13.4, 12.6, 16.6 ps
     - 10.9, 11.0, 11.3 ps
   * - top register skew, SS, TT, FF
     - 32.7, 30.4, 32.4 ps
     - 38.2, 30.7, 33.2 ps
   * - tile offset, SS, TT, FF
     - 16.5, 11.3, 8.0 ps (latency without wires)
     - 21.7, 15.3, 11.8 ps
   * - clock-pin slew at TT
     - 44.7 ps
     - 34.7 ps
   * - worst slew
     - 312.5 ps
     - 298.3 ps
   * - IR drop VDD, VSS (both levels)
     - 1.65, 1.98%
     - 1.68, 1.92%
   * - delay buffers in the tree
     - 370
     - 607
   * - placed cells, cell area
     - 16,968, 2,509.8 um2
     - 17,654, 2,561.4 um2
   * - power in the workload
     - 229.8 mW
     - 230.1 mW
   * - hold buffers of the top
     - 2,621
     - 3,102

The tile offset is 10.8 ps at global route and 21.7 ps on the final
database at SS, for ``u_tile3`` and ``u_tile0``, whose registers follow the
top registers that feed them. The tree is balanced on placement
parasitics, and the routed top's tree runs faster than that estimate while
the tile's latency does not. This misses the 20 ps aim of specification
section 10.3 by 1.7 ps; flat timing passes.

The top holds 3,102 hold buffers (``scripts/hold_buffers.py``), 481 more
than in run 11, in the classes of the table below. The tiles are now
clocked with the top registers that feed them instead of late, the models
no longer hide hold at the tiles' ports, and the routed repair works to
10 ps.

.. list-table::
   :header-rows: 1
   :widths: 44 28 14 14

   * - Endpoint class
     - Chain starts at
     - Run 11
     - Run 12
   * - register-file input
     - top logic
     - 731
     - 791
   * - register-file input
     - tile output
     -
     - 25
   * - top flop
     - top logic
     - 658
     - 809
   * - top flop
     - input port
     - 507
     - 511
   * - shift path (SI)
     - top logic and input ports
     - 725
     - 966

The own checks gave the results in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - flat timing, ``func``
     - pass: setup +21.9 ps at SS, hold +15.4 ps at SS and +5.2 ps at FF
   * - flat timing, ``shift``
     - pass: setup +4,577.5 ps at SS, hold +15.4 ps at SS and +5.2 ps at FF
   * - outline, pins, channels, SLVT
     - pass at both levels (widest channel 9.882 um, SLVT 6.1% tile, 3.5%
       top)
   * - IR drop of both levels
     - pass, 1.68% on VDD and 1.92% on VSS against 3% (*est.*)
   * - bit-slice registers
     - pass, worst 0.81 um
   * - scan shift
     - pass, 4 tile chains (758 and 757 flops) and 17 top chains (1,705 or
       1,704 flops through the tiles, and the fabric's 194)
   * - four-state reset
     - pass, 424 samples
   * - mutant proofs
     - pass, 6 of 6 cases as expected in 890 s

``signoff run --release`` gave SIGNOFF PASS at both levels on this build:
the tile with 27 checks at ``d9f12d7``, run beside the top's flow, and the
top with 29 checks, ``record`` included, at ``11e7de5``. ``make handoff
SIGNOFF_OUT=build/signoff-release`` on the same build at ``bad7625`` then
gave ``HANDOFF PASS: 30 views in build/handoff`` in 99 s at 8 threads; its
manifest is ``runs/12_handoff_manifest.txt``. ``make signoff``'s summary
line was::

    failed: signoff-top
    signoff at 8 threads: 14 passed, 1 failed

6. Open
=======

* The tile offset above, 1.7 ps over its aim at SS.
* The model's optimism on the tile's outputs (2.4 to 5.1 ps) and through
  ``scan_in[1]`` (review R46), which the routed repair's floor and flat
  timing cover.
* The second detailed route revisits every region, 39.4 minutes for two
  rounds here.
