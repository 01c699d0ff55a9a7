.. ===========================================================================
.. runs.rst: table of implementation runs
.. ===========================================================================

====================
Carnforth-MLSE Runs
====================

Every run that decided something has a record in this folder. The table
below gives each run's last stage and its figures. Timing is at SS with 5%
OCV, setup and hold in ``func`` mode, unless a corner is named.

.. list-table::
   :header-rows: 1
   :widths: 9 12 19 10 8 9 10 8 15

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01
     - tile
     - synthesis, 1 and 2 engines
     - 
     - 
     - 
     - 
     - 
     - 3,655 (1 engine)
   * - 02
     - tile
     - detailed placement
     - +34.0
     - 0
     - +10.9
     - 
     - not run
     - 3,655 at synthesis
   * - 03
     - top
     - detailed placement, global route
     - +101.5
     - 0
     - +16.7
     - 0
     - not run
     - 1,650 at synthesis
   * - 05
     - tile
     - routed, GDS, views
     - +21.9
     - 0
     - +0.8 (FF)
     - 0
     - 0
     - 30,546 cells, 64.96%
   * - 06
     - top
     - clock tree, global route
     - +132.9
     - 0
     - +9.4
     - 0
     - not run
     - 16,584 cells
   * - 07
     - top
     - routed, hold ECO, GDS
     - +173.7
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 16,642 cells
   * - 08
     - both
     - whole sign-off, own checks
     - +21.9 tile, +174.4 top
     - 0
     - +0.8 tile, +3.4 top (FF)
     - 0
     - 0
     - tile PASS; top 25 passed, 4 failed
   * - 09
     - top
     - rebuilt with grid fixes, sign-off
     - +167.1
     - 0
     - -2.3 (FF)
     - 0
     - 0
     - 18,630 cells; 23 passed, 5 failed
   * - 10
     - top
     - own clock trunk, repair in the routing session, sign-off
     - +175.3
     - 0
     - +1.8 (FF)
     - 0
     - 12,447 (patches dropped)
     - 16,968 cells; pending rows met
   * - 11
     - both
     - make signoff, clean checkout, 8 threads
     - +21.9 tile, +175.3 top
     - 0
     - +0.8 tile, +1.8 top (FF); flat -1.6
     - 0
     - 0
     - tile and top SIGNOFF PASS; flat timing fails
   * - 12
     - both
     - tile views corrected, make signoff, clean checkout, 8 threads
     - +21.9 tile, +112.3 top
     - 0
     - +0.8 tile, +5.3 top (FF); flat +5.2
     - 0
     - 0
     - 17,654 cells; tile PASS; top every check but record; flat timing passes; --release PASS at both levels
   * - 13
     - both
     - make signoff, clean checkout, 8 threads, renewed record
     - +21.9 tile, +112.3 top
     - 0
     - +0.8 tile, +5.3 top (FF); flat +5.2
     - 0
     - 0
     - 17,654 cells; tile and top SIGNOFF PASS; every own check passed
   * - 14
     - both
     - tiles balanced against their port registers; make signoff, clean checkout, 8 threads
     - +21.9 tile, +111.9 top
     - 0
     - +0.8 tile, +10.0 top (FF); flat +5.2
     - 0
     - 0
     - 17,766 cells; tile and top SIGNOFF PASS; every own check passed; tile offset -12.1 ps
   * - 15
     - both
     - make signoff of ``5b24d24`` on a new machine, clean checkout, 8 threads
     - +21.9 tile, +111.9 top
     - 0
     - +0.8 tile, +10.0 top (FF)
     - 0
     - 0
     - 17,766 cells; tile and top SIGNOFF PASS; figures equal run 14's
   * - 16
     - top
     - schedule, scan order, tile views, repair floor; preview at 8 threads to final, sign-off of the top
     - +112.5 top (flow)
     - 0
     - +0.7 top (FF, flow); flat +0.7
     - 0
     - 0
     - 787 hold buffers (run 15: 3,228); standard cells without taps and fill 2,392.1 um2 (run 15: 2,521.5); top sign-off 27 passed, levels failed without the tile's own run in that folder
   * - 17
     - both
     - version 1.1 candidate: make signoff of ``169aa05``, clean checkout, 8 threads
     - +21.9 tile, +112.2 top
     - 0
     - +0.8 tile, +0.4 top (FF)
     - 0
     - 0
     - 789 hold buffers; sign-off cell area 2,440.0 um2; tile and top SIGNOFF PASS; tile offset in ``shift`` 26.7 ps against 20 ps (R55)
   * - 18
     - both
     - release 1.1: make signoff of ``2a3538f``, clean checkout, 8 threads
     - +21.9 tile, +111.1 top
     - 0
     - +0.8 tile, +9.2 top (FF)
     - 0
     - 0
     - 865 hold buffers, 18 on shift paths; sign-off cell area 2,446.2 um2; tile and top SIGNOFF PASS; tile offset in ``shift`` -19.1 ps
   * - 19
     - both
     - release 1.1 again on a new machine: make signoff of ``e3fb269``, clean checkout, 8 threads
     - +21.9 tile, +111.1 top
     - 0
     - +0.8 tile, +9.2 top (FF)
     - 0
     - 0
     - every sign-off figure equal to run 18's; tile and top SIGNOFF PASS; signoff at 8 threads: 16 passed, 0 failed
   * - 20
     - tile
     - release 1.1's routed tile at 1066.7 ps; trials A to S4 to placement, clock tree and global route, trial G routed
     - -40.8 (release 1.1 at 1066.7 ps); trial G routed +28.6
     - -3,183.5 (release 1.1, 270 endpoints)
     - 
     - 0
     - 0 (trial G)
     - synthesis 3,655.4 to 3,940.5 um2 over the trials, 3,705.8 um2 adopted
   * - 21
     - both
     - version 1.2 at 937.5 MHz: both levels to GDS at 8 threads in a working build, sign-off with ``--record``, own checks, ``make base-grade``
     - +53.8 tile, +121.1 top; at 1129.4 ps +116.5 tile, +152.4 top
     - 0
     - +7.2 tile, +3.4 top (FF)
     - 0
     - 0
     - tile 4,128.9 um2, top 2,462.0 um2; 955 hold buffers, 15 on shift paths; tile and top SIGNOFF PASS; first detailed route without a repair round
   * - 22
     - both
     - release 1.2: make signoff of ``c4e9fe5``, clean checkout beside the locked limits, 8 threads; ``--release`` at both levels and make handoff of ``b4912eb``
     - +53.8 tile, +119.9 top; at 1129.4 ps +116.5 tile, +151.2 top
     - 0
     - +7.2 tile, +3.7 top (FF)
     - 0
     - 0
     - tile 4,128.9 um2, top 2,462.0 um2; 955 hold buffers; tile and top SIGNOFF PASS, also with ``--release``; top route differs from run 21's after one mirrored instance
   * - 23
     - both
     - mutants and coverage with the second testbench's cases ``minimum_crosstalk`` and ``minimum_survivor_tie`` (``signoff run --only``)
     - 
     - 
     - 
     - 
     - 
     - tile mutants 30 of 30, top 27 of 30; 15 and 16 of 20 in control logic
   * - 24
     - both
     - bench, coverage and mutants with both minimum cases in ``tb/mlse_tb.sv`` and no extra bench (``signoff run --only``)
     - 
     - 
     - 
     - 
     - 
     - tile mutants 30 of 30, top 27 of 30; 15 and 16 of 20 in control logic; 1.37 s and 1.19 s of simulation
   * - 25
     - top
     - clock groups of the final databases of runs 19 and 22 (releases 1.1 and 1.2), read without rebuilding a stage
     - 
     - 
     - 
     - 
     - 
     - input stage 24.2 ps ahead of the balanced mean at SS (36.3 in run 19) and balanced spread 48.9 ps (39.2): the tile's mean latency raised the tree's target by 10.5 ps, each input-stage gate took one delay buffer more, 512 delay buffers against 438; no fix
   * - 26
     - tile
     - two builds of ``5079227`` (spare cells, fixed addresses) to the tile's GDS, 8 threads; sign-off of the first tile
     - +46.1
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 4,139.7 um2; SIGNOFF PASS; the builds part at ``cts_repair`` (12002 against 12003 instances mirrored), so the pass is left out
   * - 27
     - both
     - two clean builds of ``8588a6b``, 8 threads: ``make signoff`` and a twin layout build
     - +55.9 tile, +88.3 top
     - 0
     - +4.6 tile, +6.5 top (FF)
     - 0
     - 0
     - tile 4,137.5 um2, top 2,491.9 um2; GDS and final DEF byte-equal at both levels; tile SIGNOFF PASS; top failed clocks (234 ps on ``spare_s1_flop/CLK``) and record
   * - 28
     - both
     - clean ``make signoff`` of ``9aae34c``, 8 threads, and a twin layout build; rerun on the same build folders at ``3b4cf4a`` after the first eco timing report stopped
     - +55.9 tile, +110.4 top; at 1129.4 ps +118.6 tile, +141.8 top
     - 0
     - +4.6 tile, +2.8 top (FF)
     - 0
     - 0
     - tile 4,137.5 um2, top 2,506.9 um2; GDS and final DEF byte-equal; tile SIGNOFF PASS, also ``--release``; top failed record only; 1,069 hold buffers, over the 1,000 target
   * - 29
     - both
     - clean ``make signoff`` of ``60d2c5a`` (release 1.3 at ``3d7684d``), 8 threads; ``--release`` and ``make handoff``; a twin build
     - +55.9 tile, +95.1 top; at 1129.4 ps +118.6 tile, +126.4 top
     - 0
     - +4.6 tile, +2.5 top (FF)
     - 0
     - 0
     - tile 4,137.5 um2, top 2,477.7 um2; SIGNOFF PASS at both levels, also ``--release``; 470 hold buffers (HB4xp67); GDS and final DEF byte-equal to the twin's
   * - 30
     - both
     - clean ``make signoff`` of ``141cba8`` (release 1.4 at ``4e905fc``), 8 threads; ``--release`` and ``make handoff``; a twin build
     - +55.9 tile, +99.2 top; at 1129.4 ps +118.6 tile, +130.5 top
     - 0
     - +4.6 tile, +2.6 top (FF)
     - 0
     - 0
     - tile 4,137.5 um2, top 2,472.2 um2; SIGNOFF PASS at both levels, also ``--release``; 340 hold buffers (HB4xp67); the tile's GDS and final DEF equal run 29's, the top's the twin's
