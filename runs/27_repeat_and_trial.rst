.. ===========================================================================
.. 27_repeat_and_trial.rst: repeated build of 8588a6b and its sign-off
.. ===========================================================================

=========================================================
Run 27: Repeated Build of ``8588a6b`` and Its Sign-off
=========================================================

1. Builds
=========

Commit ``8588a6b`` leaves ``optimize_mirroring`` out of the flow (run 26,
review R65). It was built twice from clean clones, each into an empty build
folder with an empty HOME and at ``THREADS=8``, side by side from 21:39
and 21:42 UTC:

* the twin build, by ``make handoff-tile`` and ``make handoff-top``;
* the trial release, by ``make signoff THREADS=8``.

2. Result
=========

Both levels' GDS and final DEF are byte-equal. The SHA-256 sums, from
``sha256sum`` on ``build/LEVEL/final.gds`` and ``build/LEVEL/final.def`` of
each build folder, are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256 in both builds
   * - ``mlse_tile/final.gds``
     - ``22ecad08cc0fd626167516ebf2af72e7ac1264d0f508fe83f5798bcda852d0aa``
   * - ``mlse_tile/final.def``
     - ``5742d67b90b79d787cb42a2304dba344d153323d051afdf18bc2a7b6bfcc21f9``
   * - ``mlse_top/final.gds``
     - ``fcc288ac3073dd1691e4fee92cd2b88d7b6d75f5b4aad98a66b58422af4fc3ee``
   * - ``mlse_top/final.def``
     - ``73bdb3cd4cdc341e9ce73581479d7af51794352aba13f6769805a0d7e7f76ce2``

``cmp`` on every other file of ``build/mlse_tile`` and ``build/mlse_top``
outside the logs found these equal as well: the netlists, the tile's
LEF and Liberty views and latencies, the spare tables and every timing
report. Each SPEF differs in its ``*DATE`` line only.

Six stage databases of 29 differ in their bytes:
``mlse_tile/global_route.odb`` and, at the top, ``global_route.odb``,
``detail_route.odb``, ``eco.odb``, ``fill.odb`` and ``final.odb`` (394
bytes of 59.9 MB). An odb comparison of both ``final.odb`` files and both
tile ``global_route.odb`` files found equal instances with their
locations, orientations and masters, equal connections, equal routing
guides, equal preferred access points and equal wired nets. The tile's
``detail_route.odb``, made from the differing ``global_route.odb``, is
byte-equal in both builds. The differing bytes were not decoded. The
route's repair ran no round in either build (``route: round 1, hold
6.5 ps, 0 slew and 0 capacitance violations``).

No step needed one thread, and no pending row was added.

3. Sign-off of the trial release
================================

The tile passed (``SIGNOFF PASS mlse_tile: 28 passed``), and so did
``signoff run --release`` on the tile, with all 30 mutants caught and 15
of 20 in control logic. The top failed two checks:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 132 s
           fail slew/func/TT: 234.02 ps (at most 60), spare_s1_flop/CLK; 2 of 3536 pins over
   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 0.088311, recorded as 0.12107 (within 0.0213)
   SIGNOFF FAIL mlse_top (not signed off): 28 passed; failed: clocks, record

The two spare flops of the south channels, ``spare_s0_flop`` and
``spare_s1_flop``, hung on the middle channel's tap, about 91 um away, and
arrived 0.36 ns after the root against 0.26 to 0.30 ns for the other
spares. Commit ``9aae34c`` gives each spare flop a ``BUFx4`` of its own
beside it (``flow/mlse_top/cts.tcl``). On the placed tree of this build
rebuilt with that change, the spare clock pins read at most 26.8 ps at SS
in the placement estimate, against 135.3 ps before.

The record held run 22's top setup of +121.1 ps. This build's worst path
is the ``u_tile7`` scan output to ``scan_out[14]`` at +88.3 ps, of the
same output-port class as run 22's. ``make record`` on the twin build
wrote both levels' figures.

The figures of both levels are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Run 22
     - Run 27
   * - tile setup SS / TT / FF (ps)
     - +53.8 / +198.7 / +233.7
     - +55.9 / +219.9 / +249.9
   * - tile hold SS / TT / FF (ps)
     - +21.9 / +12.0 / +7.2
     - +22.9 / +13.3 / +4.6
   * - top setup SS / TT / FF (ps, *est.*)
     - +119.9 / +234.2 / +276.2
     - +88.3 / +204.7 / +252.0
   * - top hold SS / TT / FF (ps)
     - +24.5 / +13.4 / +3.7
     - +12.1 / +11.6 / +6.5
   * - cell area: tile, top (um2)
     - 4,128.9, 2,462.0
     - 4,137.5, 2,491.9
   * - tile power (mW)
     - 12.97
     - 12.96

4. Not checked
==============

The trial release was stopped once the clock-tree change was made, during
its flat timing. Its base-grade step had failed on the same clock slew,
and its own checks after that did not run.
