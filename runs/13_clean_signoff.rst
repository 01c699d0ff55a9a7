.. ===========================================================================
.. 13_clean_signoff.rst: make signoff from a clean checkout, renewed record
.. ===========================================================================

==========================================================
Run 13: make signoff from a Clean Checkout, Renewed Record
==========================================================

Run 12's own verdict at the top was SIGNOFF FAIL on ``record`` alone, since
the record still held run 10's figures; ``make record`` renewed
``runs/signoff.csv`` from run 12's build. This run repeated ``make signoff``
with the renewed record.

* Commit ``27546b8``; a fresh clone with an empty ``build/`` folder and an
  empty HOME; ``make signoff THREADS=8``, which printed ``signoff: 8
  threads, 8 sign-off jobs, commit 27546b8``.
* From 23:13 to 02:30 UTC. Steps: tile hand-off 1,741 s, top hand-off
  5,044 s (both beside run 14's preview on the same machine), tile sign-off
  414 s, top sign-off 1,448 s, flat timing 293 and 309 s, scan shift
  67 s (tile) and 1,434 s (top), mutant proofs 943 s.

The verdicts::

    SIGNOFF PASS mlse_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff at 8 threads: 15 passed, 0 failed

Every figure of both sign-off reports (``report.json``, 103 figures at the
top) equals run 12's but the RTL simulation's run time, so the stage keys
and results at 8 threads repeat exactly from a clean checkout. Run 12's
figures stand for this run: setup +21.9 ps (tile) and +112.3 ps (top) at
SS, hold +5.3 ps at FF at the top, flat timing +21.9 ps of setup and
+15.4 / +5.2 ps of hold at SS / FF in both modes, 17,654 placed cells at the
top. The tile offset of 21.7 ps at SS (review R48) is therefore also this
run's; run 14 changed the tree's balancing for it.
