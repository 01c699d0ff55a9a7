.. ===========================================================================
.. 19_clean_release.rst: clean make signoff of release 1.1 on a new machine
.. ===========================================================================

==================================================================
Run 19: Clean make signoff of Release 1.1 on a New Machine
==================================================================

1. Run
======

Run 18's ``make signoff`` was stopped in its scan shift step of the top,
when the machine was shut down, so it gave no summary line. The build
machine was then replaced, and no build folder survived. Run 19 repeats
``make signoff THREADS=8`` on a fresh clone of ``e3fb269``, which is
release 1.1 (``c42b5d4``) with documents, run records and pictures only,
with an empty ``build/`` folder and an empty HOME.

* Commit ``e3fb269``; the command printed ``signoff: 8 threads, 8 sign-off
  jobs, commit e3fb269``.
* From 05:43 to 10:07 UTC, 4 h 25 min. Steps: tile hand-off 2,765 s, top
  hand-off 4,891 s, tile sign-off 562 s, top sign-off 1,737 s, own checks
  5,919 s. The release runs of section 4 shared the machine during the top's
  hand-off and sign-off.

The verdicts and ``make signoff``'s summary line::

    SIGNOFF PASS mlse_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff at 8 threads: 16 passed, 0 failed

2. Figures
==========

The top's ``record`` check passed on all 20 figures, and every timing,
clock, power and IR figure of the top's sign-off report equals run 18's:
setup +111.1, +234.4 and +283.0 ps and hold +12.8, +15.6 and +9.2 ps at
SS, TT and FF in ``func`` (*est.*), port-register skew 45.8 ps, clock-pin
slew 35.1 ps at TT, cell area 2,446.2 um2, power 229.73 mW (*est.*), wire
length 236,209 um, IR drop 1.58% on VSS. The tile's figures equal run
18's too: setup +21.9 ps, hold +0.8 ps at FF, power 11.64 mW.

The route made the same decisions as run 18's, in less time on this
machine::

    [INFO FLW-0370] route: 0 violations after 40 minutes
    [INFO FLW-0372] route: round 1, hold 0.8 ps, 12 slew and 0 capacitance violations
    [INFO FLW-0373] route: round 1 added 82 cells; 478 of 16591 nets changed their wires; reroute 25.9 minutes, 0 violations
    [INFO FLW-0372] route: round 2, hold 8.9 ps, 0 slew and 0 capacitance violations

3. Own Checks
=============

Every step ran inside ``make signoff``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - flat timing, ``func``
     - FLAT TIMING PASS: setup +21.9 ps at SS, hold +12.3 ps at SS and
       +5.2 ps at FF, 395 s
   * - flat timing, ``shift``
     - FLAT TIMING PASS, 392 s
   * - tile models against flat timing
     - MODEL HOLD PASS, 0 optimistic pins of 1,088 in both modes; at FF
       the model reads 3.1 ps (``srv_data``), 1.5 ps (``srv_*`` control),
       0.9 ps (``scan_out``) and 2.1 to 13.2 ps (inputs) worse than flat
       timing, 1,288 s
   * - floorplan checks, both levels
     - FLOORPLAN CHECK PASS at both levels: SLVT share 6.1% (tile) and
       4.0% (top), widest channel 9.882 um, 281 allowed non-scan flops at
       the top
   * - IR sum
     - IR SUM PASS: 1.654% on VDD and 1.934% on VSS of 3%
   * - bit-slice
     - BITSLICE PASS: 644 registers, worst 0.810 um
   * - scan shift, tile
     - PASS: 4 of 4 chains, 151 s
   * - scan shift, top
     - PASS: 17 of 17 chains, 279 lock-up latches, 2,236 shift cycles,
       1,969 s
   * - reset check (``scripts/xcheck``)
     - PASS, 424 samples, 142 s
   * - mutant proofs
     - PASS: 6 of 6 cases as expected, 1,570 s
   * - hold buffers
     - 865: 526 and 321 on top flops from input ports and top logic, 18 on
       shift paths (14 behind ``scan_in`` ports), none on register-file
       inputs, as in run 18

4. Release Runs
===============

``signoff run --release`` on the same build, each level into
``build/signoff-release/`` with 4 jobs, the tile's during the top's
hand-off and the top's during its sign-off: tile SIGNOFF PASS, 27 checks;
top SIGNOFF PASS, 29 checks. ``make handoff THREADS=8
SIGNOFF_OUT=build/signoff-release`` then wrote the hand-off folder in
145 s (``HANDOFF PASS: 30 views in build/handoff``), with its manifest in
``runs/19_handoff_manifest.txt``; a first ``make handoff`` at 6 threads
had written files of the same sizes. Against run 18's manifest, every file
has the same size. The commit differs, and so do the stage keys, which
name the tools' files as well as the inputs' content.
