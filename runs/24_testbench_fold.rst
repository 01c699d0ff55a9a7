.. ===========================================================================
.. 24_testbench_fold.rst: minimum cases in the main testbench
.. ===========================================================================

===========================================
Run 24: Minimum Cases in the Main Testbench
===========================================

1. Cause
========

The cases ``minimum_crosstalk`` and ``minimum_survivor_tie`` of run 23 ran
in a second testbench, ``tests/mlse_minimum_tb.sv``, which both sign-off
configurations named as an extra bench. A release counts only the bench of
the design files, so at a release the tile's mutant 4 and the top's mutant
26 survived again (tile 29 of 30, top 26 of 30, which is the top's bar).

2. Fix
======

``tb/mlse_tb.sv`` runs both cases as tests of its own (``test_minimum``).
Each test commits the case's one configuration before the first samples,
sends the samples at full rate with no gap and checks every decided group
against ``expected_0.hex``, as the second testbench did. The testbench
reads two configurations from every case, so both generators now write the
configuration twice and ``expected_1.hex`` equal to ``expected_0.hex``. The
samples and ``expected_0.hex`` of both cases are unchanged.

Sign-off allows twelve runs, and the main testbench had twelve. A trial
with the two tests as runs 13 and 14 failed the ``design`` check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 4 s
           fail bench/runs: 14 runs (at most 12)

``+test`` therefore takes several tests joined by commas, which run in
order in one simulation. Each later test starts from the stream settings of
time 0 and its own power-up. The twelfth run of both levels is now
``+test=window_start,minimum_crosstalk,minimum_survivor_tie +seed=12``, and
the test ``window_start`` runs first in it with the seed it had, so its
part of the run is unchanged. With the list parsing alone (``01840d4``)
every run's log at both levels equals that of ``9ab53ce``. The extra bench
entries and ``tests/mlse_minimum_tb.sv`` are removed in ``b22045d``.

3. Results
==========

Run 24 is ``signoff run signoff/NAME.toml --only bench,coverage,mutants -j
3`` of each level on ``b22045d`` (``build/so-tile`` and ``build/so-top``),
beside ``--only lock,design`` of both levels. The before column gives run
22 for the main testbench alone and run 23 with the second testbench, and a
bench run of ``9ab53ce`` for the simulation time.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before
     - After (run 24)
   * - tile mutants
     - 29 of 30, 15 of 20 (run 22); 30 of 30 with the second testbench
       (run 23)
     - 30 of 30, 15 of 20
   * - top mutants
     - 26 of 30, 16 of 20 (run 22); 27 of 30 with the second testbench
       (run 23)
     - 27 of 30, 16 of 20 (survivors 9, 14 and 25)
   * - tile coverage
     - lines and branches 100% (run 23)
     - lines 79 of 79, branches 16 of 16
   * - top coverage
     - lines and branches 100% (run 23)
     - lines 439 of 439, branches 140 of 140
   * - simulation of all runs
     - tile 1.37 s, top 1.14 s
     - tile 1.37 s, top 1.19 s
   * - cycles of the twelfth run
     - 6,812
     - 8,074
   * - ``bench/runs``
     - 12 of at most 12
     - 12 of at most 12

The reports read ``30 of 30 caught (0 others proved equivalent)`` at the
tile, and ``27 of 30 caught (0 others proved equivalent, 1 set aside)`` and
``16 of 20 caught`` at the top. Mutant 4 of the tile and mutant 26 of the
top were caught by the twelfth run in its minimum tests:

.. code-block:: text

   tile 4, minimum_crosstalk:     group 0 (window 0): dec_data 29dd862fbd95, expected 299d862fbd95
   top 26, minimum_survivor_tie:  group 0 (window 0): dec_data 29d5facf2967, expected 28d5facf2867

The survivors are those of run 23: 9, 14 and 25 and control 98, 99, 102
and 106 at the top, and control 91, 92, 93, 105 and 107 at the tile. Each
minimum test also failed once on a copy of its
case with one expected group changed (``BENCH FAIL: 1 errors in test
minimum_crosstalk``). ``signoff lock`` printed ``LOCK PASS``, and the model
tests gave ``40 passed``.

4. Open
=======

* ``signoff run --release --only mutants`` stops at both levels with
  ``SIGNOFF ERROR: a release runs every check: drop --only``, so the
  release figures of this testbench were not measured. A release needs a
  built layout of both levels.
* Gate-level simulation and the flow steps of CI were not run.
