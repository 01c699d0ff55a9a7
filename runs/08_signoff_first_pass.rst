.. ===========================================================================
.. 08_signoff_first_pass.rst: first whole sign-off run of both levels
.. ===========================================================================

===========================================
Run 08: First Whole Sign-off of Both Levels
===========================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in the working build folder on
commit ``28c0ec5``, so the stages already built were reused where their
inputs had not changed. It ran ``signoff run`` on the whole tile
configuration and then on the whole top configuration, both modes in each,
with the routed tile of run 05 and the routed top of run 07 after its hold
ECO, and then the project's own checks.

2. Tile
=======

The tile signed off::

    SIGNOFF PASS mlse_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

Its figures are setup +21.9 ps at SS, hold +9.9 ps at SS and +0.8 ps at
FF, 48.1 ps of skew, 39.2 ps of clock slew at TT, static IR drop 0.358% on
VSS and 0.269% on VDD, 11.64 mW in the workload, and 64.96% utilization of
the 79.11 um core. Mutants caught are 29 of 30 and 15 of 20 in control
logic, and coverage is 100% of lines and branches.

3. Top
======

The top failed four checks::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 10 pins over; worst place3233/A 0.3272 ns (at most 0.32)
    FAIL  equiv        5 of 6 items passed
            fail macros: 32 of 3824 macro inputs differ from the synthesised netlist:
            u_tile7/scan_in[0], ...
    FAIL  rtl          4 of 6 items passed
            fail registers: 12 of 3282 registers' next states differ from the RTL:
            u_scheduler.lane_address[0], ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.6643 % (at most 2.5), 32.6 mV at place3747 (148.392, 87.48)
            fail drop/VSS: 3.169 % (at most 2.5), 22.2 mV at
            g_trace[0].u_survivor.u_regfile.u_macro (21.364, 118.704)
    SIGNOFF FAIL mlse_top (not signed off): 25 passed; failed: equiv, rtl, ir, electrical

DRC, LVS, routing, slack at every corner in both modes, clocks, crossings,
gate-level simulation, power and mutants passed. Setup is +174.4 ps and
hold +3.4 ps (FF), the block draws 230 mW in the workload with the tiles'
own figures, and all levels together hold 241,061 cells.

4. Causes and Fixes
===================

**IR drop, VDD.** The 104 worst VDD pins all sit on the rail at y =
87.48 um, the first row of the spine above the south tiles. The core grid's
M5 straps stop 1 um short of each tile (the tile grid's halo) and end at
87.997 um, so that rail is fed along M1 and M2 only. The rows now keep
1.3 um from a macro's top and bottom edges, so that the first rail of each
row has a strap.

**IR drop, VSS.** The register files are 8.36 um wide, and the core M5 grid
(5.4 um pitch) crosses each of them once per net. Each register file now
gets M5 straps of its own at a 1.8 um pitch, joined to the M4 supply bars
below and the core M6 straps above.

**Slew.** Ten pins read up to 7 ps over the 320 ps limit after extraction.
Global-route repair now keeps a slew margin of 20 ps.

**Tile scan inputs.** The RTL ties each tile's ``scan_in`` low, and scan
stitching joins them to the top's chains. Sign-off now holds those pins at
0 in its functional comparison (``[[inserted]]`` of ``mlse_top.toml``),
which made ``equiv`` pass in a run of that check alone.

**Window-base registers.** The scheduler's ``base_q[2:0]`` of each tile
take a constant, so synthesis removed them. The read address and bank
registers computed from them then differ from the RTL in the states before
each register's first load, which the ``rtl`` check cannot exclude. Listing
the registers under ``[[retimed]]`` made the check match other registers
wrongly (37 without a partner) and was withdrawn. This stays open.

5. Own Checks
=============

The own checks that followed gave the results below. ``make signoff``
ended with 11 steps passed and 2 failed (the top's sign-off and the IR-drop
sum).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - flat timing, ``func``
     - setup +21.9 ps at SS, hold +2.4 ps at FF; no unclocked register, no
       unannotated driver
   * - flat timing, ``shift``
     - setup +4,579 ps at SS, hold +2.4 ps at FF
   * - outline, pins, channels, SLVT
     - pass at both levels (tile square 81.27 um, top 1.53, widest channel
       9.882 um, SLVT 6.1% and 3.8%)
   * - IR drop of both levels
     - fail: 4.93% on VDD and 3.53% on VSS against 3%
   * - bit-slice report
     - pass, worst 0.81 um of 644 registers
   * - scan shift, tile
     - pass, 4 chains of 758, 757, 758 and 757 flops
   * - scan shift, top
     - pass, 17 chains: 16 of 1,704 or 1,705 flops through the tiles and the
       fabric's 194, in 21 minutes of Icarus
   * - four-state reset
     - pass, 424 samples of the control outputs and register reset values
       on the top's final netlist

6. Mutants
==========

The top's mutants were 27 of 30 caught and 16 of 20 in control logic. The
run ``window_start`` kills the window-start select of ``mlse_acs``. Three
survivors remain, and each was shown equivalent at the ports by reasoning
and by 200,000-cycle simulations of the mutated RTL against the original,
with random samples, commits, segments and resets, not by a proof. The
read flag of the survivor memory held at 1 only reloads a read register
with the value that it already holds. The commit capture condition held
true would apply a commit twice only if a window were issued before the
request synchronizer falls, which takes 7.5 to 10.5 ns against at least
14.7 ns between window issues at the specified clocks (with ``hclk`` at
10 ns it changes ``FIRST_WINDOW``). The best-state compare mutant adds a
winner only when a higher one is already set, which the encoding of the
best state absorbs.

7. Unchecked
============

The fixes of section 4 were committed after this run and are judged only by
the run that follows them.
