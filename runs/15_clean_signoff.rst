.. ===========================================================================
.. 15_clean_signoff.rst: clean make signoff of 5b24d24 on a new machine
.. ===========================================================================

===========================================================
Run 15: Clean make signoff of 5b24d24 on a New Machine
===========================================================

The build machine was replaced, and no build folder survived. Run 15
repeated ``make signoff THREADS=8`` on a fresh clone of ``5b24d24`` with
an empty ``build/`` folder and an empty HOME, so that the hold-buffer work
of run 16 starts from databases equal to run 14's.

* Commit ``5b24d24``; the command printed ``signoff: 8 threads, 8 sign-off
  jobs, commit 5b24d24``.
* From 12:53 UTC. Steps: tile hand-off 2,404 s, top hand-off 7,426 s, tile
  sign-off 654 s, top sign-off 2,595 s. Run 16's previews shared the
  machine from the top's clock tree on, so these times are longer than run
  14's.

The verdicts::

    SIGNOFF PASS mlse_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff at 8 threads: 15 passed, 0 failed

Every own check passed: flat timing of both levels in both modes, the
floorplan checks, IR sum, bit-slice, scan shift of the tile (172 s) and
of the top (2,089 s), the reset check and the mutant proofs (1,834 s).

The top's figures equal run 14's: setup +111.9 ps and hold +10.0 ps
(*est.*), cell area 2,569.2 um2, power 230.15 mW (*est.*), wire length
243,490 um. The routed repair repeated run 14's log line for line::

    [INFO FLW-0370] route: 0 violations after 43 minutes
    [INFO FLW-0372] route: round 1, hold -13.2 ps, 6 slew and 0 capacitance violations
    [INFO FLW-0373] route: round 1 added 153 cells; 679 of 18747 nets changed their wires; reroute 35.8 minutes, 0 violations
    [INFO FLW-0372] route: round 2, hold 0.1 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0373] route: round 2 added 13 cells; 738 of 18747 nets changed their wires; reroute 31.6 minutes, 0 violations
    [INFO FLW-0372] route: round 3, hold 10.0 ps, 0 slew and 0 capacitance violations

Round 1 repaired every path to 10 ps, and round 2 then read 0.1 ps: the
reroute of the repaired nets moved a path by 9.9 ps. This is the figure
that sets the repair's target in specification section 11.5.

The second detailed route of each round assigns tracks to every wire of
the design again (``Done with 77140 vertical wires`` in the log of round
1), so it walks every region whatever the repair changed. The drift above
follows from that.
