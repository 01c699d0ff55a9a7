.. ===========================================================================
.. 04_mutants.rst: mutant score and the stress case
.. ===========================================================================

===================================
Run 04: Mutants and the Stress Case
===================================

1. Run
======

``signoff run signoff/mlse_top.toml --only lock,design,bench,coverage,mutants``
judged the nine-run testbench on the RTL. Design, bench and coverage passed
(100% of lines and branches), but the mutants check failed::

    FAIL  mutants      1 of 2 items passed, 689 s
            fail all: 80 % (at least 85), 24 of 30 caught

2. Cause
========

The survivors changed a branch metric by one (a BMmin bit stuck at 1), the
level saturation logic, the window-start survivor select, and the best-state
compare. The channel cases keep every level inside the 7-bit range and give
few exact ties between candidates, so none of these changes reached a
decision. The testbench, not the design, was at fault.

3. Fix
======

A fourth case, ``tests/cases/stress``, has uniform samples over the full
range, runs of zeros, of extreme samples and of noise-free symbols, and two
tap sets with mixed signs: 69 and 48 of the 128 levels saturate. The run
``+test=stress`` commits the first tap set before traffic and the second in
mid-stream, and checks every group bit-exactly.

4. Results
==========

The scores before and after are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mutants caught
     - Before
     - After
   * - top, all modules (bar 26 of 30)
     - 24
     - 26
   * - top, control logic (bar 14 of 20)
     - 16
     - 16
   * - tile, all modules
     - 24
     - 28
   * - tile, control logic
     - 13
     - 15

The tile scores before the fix were measured by running, without the stress
run, the mutants that only the stress run catches. The top still has four
survivors among the 30: the window-start select in ``mlse_acs``, the read
flag of the survivor memory, the commit capture condition, and one pairing of
the best-state compare. A model of their likely effect changes decisions, but
the RTL mutants passed six further random cases, so they may be equivalent at
the ports. No proof was run. The score meets the bar with no margin.
