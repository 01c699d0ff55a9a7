.. ===========================================================================
.. 23_minimum_tests.rst: second testbench cases for the parallel minimum
.. ===========================================================================

=======================================================
Run 23: Second Testbench Cases for the Parallel Minimum
=======================================================

1. Cause
========

Two data-path mutants of ``rtl/mlse_engine_minimum.sv`` survive the locked
testbench at version 1.2 (run 22). Both sit in one minimum unit of tile 0's
engine, and neither case of the locked testbench puts that unit on the
decided path in a way that changes a decision.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Edit
     - Why the locked cases miss it
   * - tile 4
     - line 48, ``'!keeps[1][2]' stuck at 1``, unit (1, 2) into state 3
     - it acts only where sum1 <= sum2 < sum0 and sum2 <= sum3, which no
       sample gives without crosstalk
   * - top 26
     - line 57, bit 0 of ``winner[0]`` stuck at 1 in the select of the
       least sum, unit (0, 3) into state 2
     - below saturation the four sums of one unit differ by sums of the
       main and crosstalk taps, so with even taps they share one parity
       and the ORed bit changes nothing

2. Fix
======

``tests/mlse_minimum_tb.sv`` drives the block through its ports with the
case that ``+case=NAME`` names, and both levels' sign-off configurations
run it as an extra testbench with two generated cases (specification
section 12):

* ``minimum_crosstalk`` (``model/gen_minimum_case.py``): taps 40, 12, 16,
  36, 10 and 14, the pair (1, 2) and then (1, 3) every eighth sample. The
  sums into state 3 read 52, 0, 46 and 54, so only the compare of symbols
  1 and 2 picks the decided pair.
* ``minimum_survivor_tie`` (``model/gen_minimum_tie_case.py``): the same
  taps with ``main_a`` = 41, the pair (0, 3) and then (3, 0) every eighth
  sample, with lane A of the first sample raised by 17. The sent path and
  the path through (1, 3) tie into state 2, so a least sum one too high
  after (0, 3) hands the tie to state 3.

A copy of each mutant in the model changed 35 (tile 4) and 36 (top 26) kept
decisions in tile 0's windows 0, 8 and 16.

3. Results
==========

The runs were made with ``signoff run --only`` on the commits that add the
cases, each into its own output folder. CI (``.ci/run`` on a clean clone of
``13c23aa`` with an empty HOME, ``ci: 7 passed, 0 failed`` in 8 min 29 s)
gave the same mutant figures at both levels, and 100% line and branch
coverage at both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Before
     - After
   * - tile, ``--only mutants``
     - 29 of 30, 15 of 20 (survivor 4)
     - 30 of 30, 15 of 20
   * - top, ``--only mutants``
     - 26 of 30, 16 of 20 (survivors 9, 14, 25, 26)
     - 27 of 30, 16 of 20 (survivors 9, 14, 25)
   * - tile, ``--only coverage``
     - lines and branches 100%
     - lines and branches 100%

Only the rows of mutants 4 and 26 in ``mutants/mutants.csv`` changed. The
failing runs printed, for example, ``group 0 (window 0): dec_data
29d5facf2967, expected 28d5facf2867`` (top 26, lane A's 0 decided as 1).
Each case also failed once on a copy with one expected group changed
(``BENCH FAIL: 1 errors``). The four runs of the extra testbench add under
0.1 s of CPU to a level's bench time, and its Verilator build about 26 s.

4. Open
=======

* At a release sign-off counts only the locked testbench, so there the
  tile reads 29 of 30 and the top 26 of 30, the top at its bar.
* The control survivors are unchanged: 91, 92, 93, 105 and 107 at the
  tile, and four at the top (98, 99, 102 and 106).
