.. ===========================================================================
.. design_review.rst: review findings for the architecture and specification
.. ===========================================================================

============================
Carnforth-MLSE Design Review
============================

1. Review
=========

The architecture of Carnforth-MLSE was checked against the requirements
before design work started, and the specification and register interface were
checked against both afterwards. Concrete cases were worked through the
schedule, the resets, the commit handshake, the AHB-Lite ordering, the
segment joints, the floorplan and the timing budgets, and the budgets were
recomputed. A finding is recorded only with a failing case, that is a
sequence or a number that breaks the design as written. A later change to the
architecture is checked the same way and added to these tables.

The failing cases are kept as they were found, so several of them describe
the plan's two engines per tile. The first synthesis set ``ENGINES_PER_TILE``
to 1 (R15), and every fix and every figure below is given for the design as
it is now built with one engine per tile.

Severities are used as defined in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Severity
     - Meaning
   * - serious
     - wrong decisions, lost transfers, or a target that cannot be met
   * - moderate
     - wrong behaviour in a reachable case, or a run that cannot pass as
       specified
   * - minor
     - text that is wrong or open to two readings, with no effect on the
       decisions

A finding is fixed when the specification and the design carry the fix,
applied when a rule of the plan was carried out as written, and not adopted
when the design was left as it was for the reason given. The tests named in
the last column are of the kinds listed in the table below. Where nothing
covers a case yet, the entry says open and names what would cover it.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Kind
     - Named as
   * - testbench run
     - the ``+test=`` name of a run of ``tb/mlse_tb.sv``, for example
       ``gaps``
   * - model test
     - a test function of ``model/test_model.py``
   * - schedule proof
     - a rule of ``model/schedule.py``, which the model tests also run
   * - RTL assertion
     - the module whose assertion block holds it
   * - signoff check
     - the check name of the ``signoff`` command
   * - run record
     - a file in ``runs/``

2. Architecture Findings
========================

The findings on the architecture are listed in the table below, with the
change that was made to the plan or the reason for making none.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 9 26 19

   * - No.
     - Failing case
     - Severity
     - Status
     - Fix or reason for none
     - Covered by
   * - R1
     - Both engines of a tile start together and every pair starts at
       S0 + 16p, so all 16 engines read the corner-turn in the same step of
       every four. That is 16 reads on 8 banks with one read port each, and
       with word i in bank i mod 8 the two engines of a tile (24 words
       apart) read the same bank.
     - serious
     - fixed
     - Window w starts at S0 + 16w + (w mod 4), and word i is placed in
       bank (i + i/8) mod 8 (specification 5.2 and 5.4). With one engine
       per tile exactly two reads fall in each step, in two different
       banks.
     - Schedule proof of the corner-turn reads per bank and per step.
       RTL assertions in ``mlse_corner_turn`` on the banks of every write
       and read.
   * - R2
     - Every traceback unit completes a 16-symbol word in the same step of
       every 16, so 12 word writes meet on the 4 write ports of the reorder
       buffer.
     - serious
     - fixed
     - The traceback of tile i starts window w at step
       S0 + 16w + 128 + TB_BASE + 2i - (w mod 4) (specification 5.7), so
       the 8 units complete words in distinct steps modulo 16.
     - Schedule proof of the reorder writes per step. RTL assertion in
       ``mlse_reorder`` that at most one unit completes a word in a step,
       in its own slot.
   * - R3
     - With packed 64-bit words sent from the traceback units to the
       eastern reorder banks, the spine cut at x = 160 um carries about
       1,200 nets against about 1,090 usable tracks on M4 and M6. The
       stacked-bank layout also relied on M5, which is vertical.
     - serious
     - fixed
     - Each traceback unit sends one symbol pair and a strobe per step, and
       the reorder buffer packs them. With one engine per tile the tile
       feeds and survivor buses are half as wide, and the macros fit in one
       row without stacking (specification 11.3).
     - Global route of the top (``make congestion-top``) with zero
       overflow along the spine. Detailed routing is not built yet.
   * - R4
     - The registers of the plan come to about 6,900 scan flops per tile,
       about 2,500 um2 of the 2,880 um2 that 0.12 um2 per cell allowed, so a
       70 um tile cannot hold 24,000 cells at 62% utilization.
     - serious
     - fixed
     - The tile is sized from its own synthesis. Its 3,876.4 um2 of cells
       after scan insertion give a 79.11 um core at 61.9% and an 81.27 um
       die (specification 11.1). Registers are placed only where timing
       needs them.
     - Run records ``01_tile_sizing.rst`` and ``02_tile_placement.rst``.
       Start utilization in ``scripts/check_floorplan.py``.
   * - R5
     - One feed point per bump at a 50 um pitch gives 2.7% IR drop at
       1.6 W/mm2 in ASAP7. The top is estimated at about 2 W/mm2, which
       gives about 3.4% against a top share of 2.0%.
     - serious
     - fixed
     - Each bump feeds the M9 straps under its 16 um pad at several points
       (specification 10.2). The 3% limit is split as 0.5% in the tile and
       2.5% at the top (specification 11.6).
     - signoff ``ir`` at both levels with the bump sources, which needs
       the routed levels. Sum of the two levels per rail in the README.
   * - R6
     - With ``hresetn`` released through a two-flop synchronizer, a NONSEQ
       write in the first cycle after release meets address-phase flops
       still in reset while ``ahb_readyout`` is 1, so the write completes
       OKAY and is lost.
     - serious
     - fixed
     - ``hresetn`` is released synchronously to ``hclk``, as AHB-Lite
       requires of the system, and its release acts directly
       (specification 7.2). The port has the AHB budget of 1.0 ns.
     - Testbench ``fabric_reset``, with a write and its read from the
       first cycle after ``hresetn`` rises, and ``resets``, the same with
       ``rst_n`` also low.
   * - R7
     - ``hresetn`` falls 0.3 ns after a commit, and the core loads the taps
       2.3 to 3.4 ns later, taking the reset values or a mix of old and new
       bits.
     - serious
     - fixed
     - A commit copies the taps into a hold register that neither
       ``hresetn`` nor an AHB write changes while the commit is pending
       (specification 6). An interrupted commit leaves the old or the new
       configuration.
     - Testbench ``commit``, with ``hresetn`` in each ``hclk`` cycle of a
       commit and a tap or ``SEGMENT`` write in every cycle of a commit.
   * - R8
     - Tiles start pairs 16 steps apart, so switching the taps in a single
       cycle changes the levels in the middle of 14 of the 16 windows in
       flight, and the result cannot be matched by the model.
     - serious
     - fixed
     - Each tile takes new taps with its next window start (specification
       5.5), and ``FIRST_WINDOW`` reports the first window that uses them
       (specification 6).
     - Testbench ``commit`` and ``fabric_reset``, bit-exact against the
       model from ``FIRST_WINDOW`` on.
   * - R9
     - At the earliest start an engine reads its first word one step after
       it is written, so a single idle cycle makes it read the word left
       there 512 words earlier.
     - moderate
     - fixed
     - Every unit after the input stage advances on one qualifier, so a
       gap in ``smp_valid`` stalls the whole block and reappears in
       ``dec_valid`` (specification 5.1).
     - Testbench ``gaps``, with random gaps, a long stop and a restart.
   * - R10
     - With the survivor half chosen by pair parity, a tile runs pairs p,
       p + 8 and p + 16 of one parity, so pair p + 8 writes the half that
       the traceback of pair p is still reading.
     - moderate
     - fixed
     - The two halves alternate between the successive windows of a tile
       (specification 5.6).
     - Schedule proof of the survivor overwrite after the last read. RTL
       assertions in ``mlse_survivor_memory`` that traceback reads no word
       rewritten since its window.
   * - R11
     - While ``rst_n`` is low a tap commit completes OKAY and stays
       pending, and ``STATUS`` shows values from before the reset, so a
       core reset cannot be seen from ``hclk``.
     - moderate
     - fixed
     - ``STATUS.CORE_RESET`` carries a synchronized core-in-reset level. A
       commit made during a core reset stays pending and is applied to
       window 0 after it (specification 6).
     - Testbench ``core_commit`` (commit during a core reset) and
       ``core_reset`` (``STATUS`` read throughout the reset).
   * - R12
     - With the pair schedule kept for one engine per tile, a stream of 128
       valid cycles followed by 128 idle ones rewrites sample 975 at cycle
       379, before its last read at cycle 394.
     - moderate
     - fixed
     - Fixed differently from the plan. Each accepted cycle grants two
       steps, and input is accepted in at most every second cycle
       (specification 5.1). The eight engines take the 12 samples of an
       accepted cycle in its two steps, so the steps keep pace with the
       samples, and a gap delays writes and reads alike. The schedule proof
       passes for one engine with D_OUT = 148 (section 5).
     - Schedule proof for one engine, and the model tests
       ``test_schedule_proofs_pass``, ``test_one_engine_rates`` and
       ``test_d_out_range_is_exact``. Testbench ``gaps``.
   * - R13
     - Every port budget was bound in ``func`` only, so ``shift`` had no
       delay, driver or load at the ports.
     - moderate
     - fixed
     - The ``smp_*``, ``dec_*``, ``ahb_*`` and ``hresetn`` budgets bind in
       ``func`` and ``shift`` (specification 11.5).
     - signoff ``sdc`` in both modes.
   * - R14
     - The locked cell counts (48,000 for the tile, 28,000 for the top) are
       twice the estimates of 24,000 and 14,000, so the size check passes a
       tile far above its estimate.
     - moderate
     - not adopted
     - The locked figure is a ceiling at twice each estimate, because
       synthesis settings alone move the count by a large share. The first
       synthesis showed this, with 61,205 and 48,508 logic cells for the
       same two-engine tile under two settings. The planned sizes stay at
       the estimates, the sizing rule aimed the tile at 24,000 (R15), and
       the outline target added at RTL freeze bounds the area.
     - Run record ``01_tile_sizing.rst``. signoff ``size`` against the
       locked counts.
   * - R15
     - A two-engine tile may exceed 36,000 cells, and the nearest-size rule
       would then pick one engine and halve the block to 6 decisions per
       cycle.
     - moderate
     - applied
     - The rule was applied at the first synthesis. One engine came to
       36,388 logic cells with the first settings and 28,856 with the
       flow's present ones, two engines to 61,205 and 48,508, so
       ``ENGINES_PER_TILE`` is 1. The block decides 6 symbols per cycle at
       full input rate, and a die needs ten blocks per lane pair. The
       throughput of 0.75 per engine holds.
     - Run record ``01_tile_sizing.rst``. Testbench ``workload``
       (``FIGURE engine_throughput`` and ``FIGURE block_throughput``).

3. Further Architecture Findings
================================

A second reading of the plan found the cases in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 9 26 19

   * - No.
     - Failing case
     - Severity
     - Status
     - Fix or reason for none
     - Covered by
   * - R16
     - The equalizer shares one lane pair among five blocks, so each block
       receives runs of a fifth of the symbols, not one continuous stream. A
       window that spans the end of a run takes its head or tail samples
       from an unrelated run.
     - serious
     - fixed
     - ``SEGMENT`` sets the run length in windows. The head of a window at
       position 0 of its segment and the tail of the window before it are
       replaced by zero (specification 5.3). With one engine per tile, ten
       blocks share a lane pair.
     - Model test ``test_window_zero_samples``. Testbench ``segment``
       (``SEGMENT`` = 3 from the first samples).
   * - R17
     - With one engine per tile, windows 16 steps apart and the single
       qualifier of R9, each step writes 12 samples while the engines take
       6. Word 171 (samples 684 to 687) is rewritten at step 227, before its
       last read at step 228.
     - serious
     - fixed
     - Fixed with R12. An accepted cycle writes its 12 samples in the
       first of its two steps, and the next accepted cycle comes two steps
       later at the earliest, so the engines take 12 samples in the time
       that 12 are written. The corner-turn holds at most 708 of its 2,048
       samples (section 5).
     - Schedule proof of the corner-turn overwrite after the last read.
       Testbench ``workload`` and ``gaps``.
   * - R18
     - A second commit written while one is pending either reloads the hold
       register under a raised request or is lost without notice. The two
       outcomes contradict each other.
     - moderate
     - fixed
     - ``STATUS.COMMIT_PENDING`` shows the pending commit, and a
       ``CONTROL`` write while it is 1 gets an ERROR response and changes
       nothing (specification 6).
     - Testbench ``ahb`` and ``commit``.
   * - R19
     - ``rst_n`` and ``hresetn`` can fall at any time. Fed straight to
       synchronously reset flops, a falling edge inside their setup window
       resets part of a register group in one cycle and the rest in the
       next.
     - moderate
     - fixed
     - The core reset synchronizer is followed by two plain flops, and the
       assertion of ``hresetn`` is synchronized while its release acts
       directly (specification 7).
     - Testbench ``core_reset``, ``fabric_reset`` and ``resets``. signoff
       ``crossings`` and ``constrained`` on the reset paths.

4. Specification Findings
=========================

The findings on the specification and the register interface are listed in
the table below. Each fix is now part of the specification or the interface
at the place given.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 9 26 19

   * - No.
     - Failing case
     - Severity
     - Status
     - Fix or reason for none
     - Covered by
   * - R20
     - ``SEGMENT`` = 5 from the core reset puts the joints at windows 0, 5,
       10 and 15, where the equalizer starts its runs. A tap commit that
       keeps ``SEGMENT`` = 5 and is first used by pair 3 gives window 6
       position 0, so the block puts its joints at windows 6, 11 and 16 from
       then on. Window 9 then uses tail samples 960 to 975 from the next
       run and window 10 uses head samples 944 to 959 from the previous one,
       until the next core reset. The equalizer cannot follow, because the
       pair that first uses a commit is known only afterwards.
     - serious
     - fixed
     - A commit restarts the segment positions only when it changes
       ``SEGMENT`` to a value other than 0. A commit of the taps alone
       leaves the positions as they are (specification 5.3, and
       ``mlse_scheduler``).
     - Testbench run ``segment_commit`` (case ``tests/cases/segment_commit``):
       a commit of the taps alone keeps the positions, and commits that
       change ``SEGMENT`` restart or stop them, all checked bit-exactly.
   * - R21
     - ``SEGMENT`` = 5 from the core reset, then a commit of ``SEGMENT`` = 3
       first used by pair 4. Window 7 has position 2 and window 8 has
       position 0, so window 7 is the last window of its segment and the
       list in section 5.3 zeroes its tail (samples 768 to 783). The
       position rule zeroes a tail only at position N - 1 = 4 and does not.
     - minor
     - fixed
     - The tail of the window just before a window at position 0 is
       replaced by zero, whatever its own position (specification 5.3).
     - Testbench run ``segment_commit``, which checks the zero tail of the
       window before each window at position 0.
   * - R22
     - A commit is pending and no samples arrive. ``rst_n`` is low for 16
       ``clk`` cycles and ``hresetn`` for 4 ``hclk`` cycles, falling 2 ns
       before ``rst_n`` (3 cycles of overlap). The commit is abandoned in
       some clock phases and kept in others. With ``hresetn`` falling 1 ns
       after ``rst_n`` rises, a fabric reset alone by section 7.2, it can
       still be abandoned, because the fabric sees the core reset through
       its synchronizer for several cycles longer. Section 7.3 fixes the
       outcome only for 8 ``hclk`` cycles of overlap.
     - moderate
     - fixed
     - Specification 7.3 states that both resets together for at least 8
       ``hclk`` cycles abandon a pending commit, that ``STATUS.CORE_RESET``
       lags the core reset by up to one ``clk`` cycle and 3 ``hclk``
       cycles, that a shorter overlap either abandons or keeps the commit,
       and that software waits for ``STATUS.CORE_RESET`` = 0 to keep a
       commit across a fabric reset. At power-up both resets must overlap
       for the 8 cycles.
     - Testbench ``resets``, with both resets at their minimum lengths in
       each ``hclk`` cycle of a commit and either outcome accepted, never a
       mix.
   * - R23
     - The core applies a commit at pair 2 and ``rst_n`` falls two ``clk``
       cycles later, before the acknowledge reaches ``hclk``. The commit
       completes with ``FIRST_PAIR`` = 2, while the ordering table of the
       interface gives pair 0 after the core reset. With ``rst_n`` falling
       in the ``clk`` cycle that ends at the apply, and the acknowledge
       cleared by the core reset, some clock phases give 2 and others apply
       the commit again at pair 0 and give 0.
     - minor
     - fixed
     - A commit that the core applied before a core reset keeps the new
       configuration and reports its window from before the reset.
       Otherwise it is applied to window 0 after the reset (specification
       6, interface section 4).
     - Testbench ``core_commit``, with ``rst_n`` alone in each ``hclk``
       cycle of a commit.
   * - R24
     - A commit is pending with no samples arriving, and ``hresetn`` is low
       for 4 ``hclk`` cycles. The register map gives ``STATUS`` a reset
       value of 0, but sections 6 and 7.2 keep the commit, and with it
       ``COMMIT_PENDING``, through the fabric reset. Built to the register
       map, the block reads ``COMMIT_PENDING`` = 0 after the reset and
       accepts a new commit that reloads the hold register under the raised
       request, which is the failure of R7. ``CORE_RESET`` also reads 1, not
       0, when ``rst_n`` is low during the fabric reset.
     - moderate
     - fixed
     - ``STATUS`` is not cleared by ``hresetn``. Both bits are live values
       that follow the commit handshake and the core reset (interface
       section 3).
     - Testbench ``commit``, with ``hresetn`` in the first cycles of a
       commit while no samples arrive, followed by a ``STATUS`` read.
       Testbench ``fabric_reset``.
   * - R25
     - ``hresetn`` is low for 6 ``hclk`` cycles and the acknowledge of a
       pending commit reaches the fabric in the third. Section 7.2 says
       ``FIRST_PAIR`` is still updated, but it also clears every register
       while the fabric reset is asserted, so cycles 4 to 6 clear the value
       again unless it is kept.
     - minor
     - fixed
     - ``FIRST_WINDOW`` is cleared by ``hresetn``, except that a commit
       still pending when ``hresetn`` falls, or while the fabric reset is
       asserted, completes and leaves its window index there (interface
       section 3). ``mlse_fabric`` carries the end of a commit in the two
       cycles of the assertion synchronizer into the reset's first cycle.
     - Testbench ``commit``, with ``hresetn`` swept over each ``hclk``
       cycle of a commit in mid-traffic. Testbench ``fabric_reset``, with
       ``hresetn`` falling in each ``hclk`` cycle from the one before
       ``FIRST_WINDOW`` takes the index to the first after COMMIT_PENDING
       ends, and ``FIRST_WINDOW`` checked exactly.
   * - R26
     - A ``CONTROL`` write with COMMIT = 1 is followed in the next transfer
       by a second ``CONTROL`` write or by a ``STATUS`` read. The second
       address phase is the data phase of the first, before
       ``COMMIT_PENDING`` is set, and the ordering table does not say
       whether the write gets ERROR or starts a second commit, or whether
       the read returns 1 or 0. A read of 0 ends a polling loop at once
       with a stale ``FIRST_PAIR``.
     - minor
     - fixed
     - A ``CONTROL`` write or a ``STATUS`` read in the transfer right after
       a commit write sees the commit as pending (specification 6,
       interface section 4). ``mlse_fabric`` counts the commit as pending
       from the data phase of the commit write.
     - Testbench ``ahb``, with both back-to-back cases.
   * - R27
     - ``hresetn`` rises just after ``hclk`` edge E and falls again 0.5 ns
       before edge E + 1. The assertion synchronizer still holds 0, so the
       direct release path asserts the fabric reset at once, inside the
       setup window of edge E + 1, and part of the fabric resets at E + 1
       while the rest resets at E + 2.
     - minor
     - fixed
     - ``hresetn`` must stay high for at least 2 ``hclk`` cycles between
       two fabric resets (specification 7.2).
     - Open. The rule binds the system that drives ``hresetn``, and the
       testbench keeps it by construction. A check on ``hresetn`` in the
       chip's own verification would cover it.
   * - R28
     - ``rst_n`` falls inside the setup window of a ``clk`` edge. The first
       plain flop after the synchronizer may resolve to 1 at that edge, so
       the core reset asserts at the third edge rather than the second, and
       ``dec_valid`` can still be 1 at the third edge (section 7.1).
     - minor
     - fixed
     - Specification 7.1 states that the core reset asserts at the second
       rising ``clk`` edge after ``rst_n`` falls, or at the third if
       ``rst_n`` falls inside the setup window of a flop of the reset
       pipeline, and that ``dec_valid`` is 0 from the third edge.
     - Open. A zero-delay simulation cannot place ``rst_n`` inside a setup
       window. A timing simulation of the reset synchronizer would cover
       it.
   * - R29
     - Section 4.1 names the post-cursor and crosstalk taps of lane A
       ``pA`` and ``xA``. Section 4.2 uses ``pA`` for the subset of the
       previous lane A symbol and ``xA`` for the lane A sample, and section
       4.3 resolves a' = 2 wA[s] + pA. Read with the tap (``pA`` = 32), a'
       falls outside 0 to 3.
     - minor
     - fixed
     - The taps are named ``main_a``, ``post_a``, ``xtalk_a``, ``main_b``,
       ``post_b`` and ``xtalk_b`` (specification 4.1, interface sections 2
       and 3), which leaves ``pA`` and ``pB`` to the subsets and ``xA`` and
       ``xB`` to the samples.
     - Model tests ``test_levels_hand_worked`` and
       ``test_engine_matches_reference``.

5. Figures Checked Without Finding
==================================

The figures in the table below were recomputed with
``python3 model/schedule.py`` for the one-engine schedule of
``rtl/mlse_pkg.sv`` (S0 = 8, TB_BASE = 20, D_OUT = 148) over 24 periods of
128 steps (192 windows), with the script's default latency ranges, and from
the placed floorplan and the track pitches of the kit. A margin is the
number of spare steps between two events, so 0 is the least that works.
None of the figures gives a failing case.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - Recomputed
     - Needed
   * - Corner-turn writes and reads per bank and step
     - at most 1 each
     - at most 1
   * - Corner-turn reads per step, steps 123 to 3079
     - exactly 2
     - at most 8
   * - Corner-turn read after write
     - margin 11 (word 92)
     - margin 0 or more
   * - Corner-turn rewrite after last read
     - margin 222 (word 99)
     - margin 0 or more
   * - Corner-turn samples in flight
     - at most 708
     - at most 2,048
   * - Survivor reads and writes per macro and step
     - at most 1 each
     - at most 1
   * - Survivor read after write
     - margin 4 (window 0, word 63)
     - margin 0 or more
   * - Survivor rewrite after last traceback read
     - margin 12 (window 4, word 8)
     - margin 0 or more
   * - Best state held at traceback start
     - margin 5 (window 0)
     - margin 0 or more
   * - Reorder word writes per step
     - at most 1
     - at most 1 per bank
   * - Reorder read after write
     - margin 14 (group 56, word 42)
     - margin 0 or more
   * - Reorder rewrite after last read
     - margin 559 (word 37)
     - margin 0 or more
   * - D_OUT values that pass every rule
     - 141 to 427
     - 148 among them
   * - Engine throughput
     - 0.75 decisions per step
     - 0.75 per engine
   * - Block throughput
     - 8 x 96 / 128 = 6 per step, 12 per accepted cycle
     - 0.75 per engine
   * - Tile port budget, top side and tile side
     - 734 ps and 395 ps
     - sum 1129.4 ps
   * - Tile signal pins on the 81.27 um north edge
     - 138 against about 1,690 M5 tracks
     - fit
   * - Top sample pins within the 65.07 um spine height
     - 169 against 1,355 M4 tracks
     - fit
   * - Spine macro row, 10 face-to-face pairs of 8.36 um macros with
       12 um pin channels
     - 287.2 um
     - about 331 um between the input and output bands

With the narrower latencies of the RTL (``TOP_LATENCY`` in
``model/test_model.py``) the survivor read after write has a margin of 9,
the best state a margin of 8, and D_OUT from 140 to 427 passes.

6. One-Engine Change Findings
=============================

The change to one engine per tile was checked again after the first
synthesis. It covers two steps per accepted cycle, input in at most every
second cycle, one window per tile, eight traceback units and
``FIRST_WINDOW``. Cases were run on the RTL with Verilator and recomputed
with ``model/schedule.py``. They covered every ``smp_valid`` pattern of
eight cycles after ``rst_n`` rises, ``rst_n`` falling in each phase of a
step pair, random gaps with ``smp_valid`` set in ignored cycles, and the
testbench built with other values of D_OUT. The cases that fail are listed
in the table below. Their status is open until the specification, the model
or the RTL carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 9 26 19

   * - No.
     - Failing case
     - Severity
     - Status
     - Fix or reason for none
     - Covered by
   * - R30
     - Word 42 holds window steps 16 to 31 of window 7. The traceback
       decides window step 16 at step 392 (TB(7) + 113), and
       ``mlse_reorder`` writes the word at step 394. ``model/schedule.py``
       takes the decision at step 390 and the write 1 to 3 steps later (2 in
       ``TOP_LATENCY``). Its lower D_OUT bound,
       ceil((written + 2) / 2) - 1 - g, is also one low when the write step
       is even. Section 5 gives D_OUT from 141 to 427, and from 140 at the
       RTL latencies, but the RTL works from 142 to 429 only. Built with
       D_OUT = 141, testbench ``workload`` stops at 506 ns on the
       ``mlse_reorder`` assertion, because group 56 is read in the step
       that writes word 42. Built without the assertions, it gives group 56
       as zero. The run passes with 142 and 429 and fails with 430 (group
       50).
     - minor
     - fixed
     - ``model/schedule.py`` takes the write 1 to 4 steps after the last
       decision, ``TOP_LATENCY`` uses 4, and the bounds follow the read at
       step 2(g + D_OUT). The proof now gives 142 to 429 at the RTL
       latencies, as the RTL showed. D_OUT = 148 is unchanged.
     - ``test_d_out_range_is_exact`` at the default and the RTL latencies
   * - R31
     - In a full-rate stream, accepted cycle 148 is cycle c. Its steps are
       asserted in cycles c + 2 and c + 3, and ``dec_valid`` for group 0 in
       cycle c + 5. The same held for every gap pattern that was run. The
       table of section 5.9 defines IN_DELAY = 2 and DEC_DELAY = 4 both as
       cycles from the accepted cycle, so the step count gives IN_DELAY
       correctly and DEC_DELAY one short. Section 5.8 and the integration
       notes also state that ``dec_valid`` is the accepted-cycle pattern
       delayed by 4 cycles. A testbench or FEC model written from them
       expects ``dec_valid`` in cycle c + 4.
     - minor
     - fixed
     - The specification gives both delays as clock cycle numbers: steps in
       cycles c + 2 and c + 3, output in cycle c + DEC_DELAY + 1 = c + 5,
       a pattern delay of 5 cycles. The integration notes say the same.
     - testbench runs ``workload`` and ``gaps``, which check ``dec_valid``
       in every cycle
   * - R32
     - Section 1 of the specification lists the corner-turn with 3 words
       written per step and the survivor memory written in masked
       half-words. Step 2q writes 3 words and step 2q + 1 none, which is 1.5
       words per step at full rate. Each survivor entry is written as a
       16-bit quarter-word into bits [15:0] or [47:32] (section 5.6 and
       ``mlse_survivor_memory``). The banner of
       ``rtl/mlse_tile.sv`` still describes two detector engines, while the
       tile holds one.
     - minor
     - fixed
     - Section 1 and the tile's banner now say 3 words per accepted cycle,
       one masked 16-bit entry per step, and detector engines.
     - text only

7. Closure Findings
===================

The findings below come from the sign-off runs of the routed levels (runs 08
and 09) and from the closure work that followed (run 10). Each names the run
or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 9 26 19

   * - No.
     - Failing case
     - Severity
     - Status
     - Fix or reason for none
     - Covered by
   * - R33
     - The tree builder clustered the top's 100 clock gates with the tiles
       as macro sinks, in groups of up to 4 over a diameter of 162.5 um.
       The gates' clock pins were reached between 262 and 482 ps at SS,
       which left 170.5 ps of register skew, 51 of 233 port registers
       outside the 56.5 ps window and 4,005 hold buffers (run 09). Smaller
       clusters (30 um) still left 320 to 470 ps.
     - serious
     - fixed
     - An own trunk from the floorplan with the tree builder's leaf trees
       below the gates, and balancing of every register group by delay
       buffers (specification section 10.3).
     - ``signoff`` check ``clocks``; the flow's stage report
       (``make timing-cts-top``); ``runs/10_top_clock_tree.rst``
   * - R34
     - The top's tree reached each tile's ``clk`` pin early by the
       longest clock tree path of the tile's model (166.6 ps at SS), while
       the tile's registers lie at 136.7 ps on average. Tile registers ran
       29 to 70 ps ahead of the top registers that feed them (run 06).
     - moderate
     - fixed
     - The tile's views record the registers' mean latency at each
       corner, and the top balances each tile by it.
     - the flow's stage report (tile balance); ``runs/10_top_clock_tree.rst``
   * - R35
     - The hold ECO measured +5.1 ps on its own extraction and then
       rerouted every net, after which the flow's extraction and sign-off
       both read -2.3 ps on ``u_tile3/srv_valid`` into a survivor register
       file's ``wen_in`` at FF (run 09). The reroute, not the corner, the
       RC rules or the tile model, moved the path.
     - moderate
     - fixed
     - The repair runs in the session that routed, and the second
       detailed route changes the wires of 81 of 18,096 nets (run 11). The
       stage after it extracts again and fails on negative slack at SS,
       TT and FF in both modes.
     - ``make eco-top``; ``signoff`` check ``slack``
   * - R36
     - One select net of the corner-turn read path (``net3549``, BUFx5,
       34 loads, 76.6 um routed) had its driver at the west end of its
       loads and read 323 to 331 ps of slew against 320 ps at SS and FF
       after extraction, although global-route repair had kept 20 ps of
       margin (run 09).
     - minor
     - fixed
     - Electrical repair on the routed top's own extraction, in the
       routing session. The blanket 20 ps margin at global route was
       removed.
     - ``signoff`` check ``electrical``
   * - R37
     - VSS dropped 2.60% against 2.5% at the west end of the spine (18.2 mV
       at the input stage's clock buffer), VDD 2.06% (run 09). The VSS
       bumps stand 25 um off the VDD bumps in both directions, so the
       spine's west end (x 5 to 30 um) has a VDD bump at (25, 125) but the
       nearest VSS bumps at (50, 100) and (50, 150). Its VSS current runs
       about 35 um further through M8 and M9 straps of 1.6 um at a 10 um
       pitch.
     - moderate
     - fixed
     - M8 and M9 straps of 1.8 um at a 6 um pitch, the densest that the
       deck's 2 um width and 1 um spacing for wide straps allow, with two
       or three straps of each net under every pad.
     - ``signoff`` check ``ir``; own check ``ir_sum.py``
   * - R38
     - Synthesis replaced the constant low bits of each window base
       (``base_q[2:0]``) by constants, so twelve lane address and bank
       registers differed from the RTL's unknown value before a tile's
       first window, and the ``rtl`` check failed (run 09).
     - minor
     - fixed
     - The RTL registers only bits [8:3] and states the low bits as the
       constant ``BASE_LOW``, with an elaboration error if the stride stops
       being a multiple of the eight banks.
     - ``signoff`` checks ``rtl``, ``equiv``, ``bench``
   * - R39
     - ``make signoff`` passed ``--record`` to both sign-off runs, so the
       ``record`` check compared each run with itself and could not fail.
     - moderate
     - fixed
     - ``make signoff`` no longer records; ``make record`` renews
       ``runs/signoff.csv`` by hand after a change that moves the figures.
     - ``signoff`` check ``record``
   * - R40
     - Sign-off adds the limits' ``macro_mw`` (1.1 and 1.8 mW) to the power
       that the register files' Liberty gives (4.9 mW each at the
       workload's activity, 98.0 mW for the twenty), so the top's power
       and IR drop count 125.6 mW of macro power where the requirements
       assume 27.6 mW (run 09, ``power/instances.tsv``).
     - minor
     - open
     - The locked limits are kept as they are, so the power and IR
       figures err high by the Liberty's 98.0 mW.
     - ``signoff`` checks ``power`` and ``ir``
   * - R41
     - Survivor 8 of the top's mutant check
       (``rtl/mlse_survivor_memory.sv:69``, ``g_trace[0].u_survivor.read_last_q``
       stuck at 1) was called equivalent by reasoning and simulation only
       (run 08). At the survivor memory's own ports it is not: a read cut
       off by a core reset is loaded by the mutant and not by the original.
     - minor
     - fixed
     - Proved equivalent at the ports of the survivor memory with its
       traceback unit, by k-induction. No RTL change.
     - ``make mutant-proofs``, case ``top_mutant_08``; bad case
       ``mutant_read_capture_lost`` (counterexample)
   * - R42
     - Survivor 13 (``rtl/mlse_commit_core.sv:38``, ``~commit_ack`` stuck
       at 1 in ``u_commit_core.capture``) was called equivalent by reasoning
       and simulation only (run 08). With ``hclk`` slower than three ``clk``
       periods the mutant applies a commit to a second window.
     - minor
     - fixed
     - Proved equivalent in the context of the fabric, scheduler, input
       stage and reset synchronizer, under the specified periods (one or
       two rising ``clk`` edges in each ``hclk`` period, an assumption of
       the proof). The term is needed only for a slower ``hclk``. No RTL
       change.
     - ``make mutant-proofs``, case ``top_mutant_13``; bad case
       ``mutant_commit_slow_fabric``, ``hclk`` at 10 ns (counterexample)
   * - R43
     - Survivor 23 (``rtl/mlse_engine_compare.sv:22``,
       ``!below(metric[3], metric[1])`` stuck at 1 in
       ``u_tile3.u_engine0.u_best_compare``) was called equivalent by
       reasoning and simulation only (run 08).
     - minor
     - fixed
     - Proved equivalent at the engine's ports by k-induction, with the
       path metrics held within 127 of each other. No RTL change.
     - ``make mutant-proofs``, case ``top_mutant_23``; bad case
       ``mutant_best_state_visible`` (counterexample)
   * - R44
     - Flat timing of both levels missed hold at FF by up to 1.6 ps on six
       tile registers fed directly by top registers (``data_q`` of
       ``u_tile0`` and ``u_tile3``, ``out_count_q[0]`` of ``u_tile4`` and
       ``u_tile5``), which sign-off, timing the tiles by their models,
       passed (run 11). Per tile input pin at FF, the model's hold slack
       read up to 26.5 ps better than flat timing's. The tile views had
       extracted the tile but never read the extraction into the timer, so
       the models and the mean latency files carried no wire delay (mean
       latency 80.3 ps at FF for 106.2 ps); ``write_timing_model`` also
       sets the derates aside while it measures the input checks (about
       8 ps of hold), and the views took a zero edge at ``clk``. Once
       those were corrected, the tiles were clocked earlier, and flat
       timing missed by 4.5 ps at FF from ``u_tile2/srv_data[1]`` into a
       survivor register file, where the flow read +5.0 ps: the model's
       clock-to-output arcs hold only the latest arrival, 18 ps later than
       the earliest at FF.
     - serious
     - fixed
     - The views read their extraction back, take the edge that the top's
       tree delivers at ``clk``, carry derated input checks, and at TT and
       FF give each output's earliest arrival
       (``flow/common/model_checks.tcl``). The top balances the tiles by
       the corrected latency, and its routed repair works to 10 ps while
       hold is under 5 ps. Against flat timing at FF, the corrected model
       reads 2 to 16 ps worse at every tile input but ``scan_in[1]`` (R46,
       run 11's layout), and 2.4 to 5.1 ps better at the tile outputs into
       the top's flops and register files (the lumped output load; the
       preview layout of run 12), up to 9.8 ps on the scan outputs that
       leave through ``scan_out`` ports with 106.3 ps of flat slack. Flat
       timing of run 12 passes: hold +15.4 ps at SS and +5.2 ps at FF in
       both modes.
     - own check ``scripts/flat_timing.tcl``; ``runs/12_clean_signoff.rst``
   * - R45
     - The top's hand-off Liberty model lacked the derates in its input
       checks in the same way: 13.2 to 19.6 ps of hold on the ``clk``
       inputs and 5.9 to 10.8 ps on the ``hclk`` inputs at FF (run 11's
       top, model written again). Its outputs held only the latest
       arrival.
     - moderate
     - fixed
     - ``flow/common/handoff_top.tcl`` adds the derates' share, and the FF
       model gives each output's earliest arrival
       (``flow/common/model_checks.tcl``).
     - ``make handoff``
   * - R46
     - At each tile's ``scan_in[1]`` the model's hold slack at FF read up
       to 15.1 ps better than flat timing's (run 11's layouts, model with
       the first three corrections of R44). The worst path through that
       pin starts inside the same tile, at ``u_engine0.word_q[7]``, and
       leaves through ``scan_out[0]``, whose clock-to-output arc then held
       only the latest arrival: the fourth cause of R44.
     - minor
     - fixed
     - Fixed with R44's earliest outputs. On run 14's layout at FF in
       ``shift`` the model reads 81.2 to 82.6 ps at ``scan_in[1]`` of the
       eight tiles, and flat timing 82.3 to 84.2 ps, so the model is now
       1.1 to 1.7 ps pessimistic there (an OpenSTA session of each side,
       ``find_timing_paths`` through each pin, not committed). In
       ``func`` flat timing has no check on the scan inputs, which
       ``scan_en`` holds inactive, while the model keeps one.
     - own check ``scripts/flat_timing.tcl``
   * - R47
     - With the corrected tile latency the north tiles needed no delay
       buffer, and each north tile's ``clk`` pin was driven over the 60 um
       from the trunk: 67 ps of slew at TT at global route. A BUFx2 delay
       buffer that drove a tile's pin took about 34 ps at SS against the
       18 ps step, which left four tiles 16 ps late.
     - moderate
     - fixed
     - A BUFx12f beside each north tile's pin drives it, and a tile's
       delay buffers go ahead of the buffer that drives its pin
       (specification section 10.3). Global route: tile pin slew 16.5,
       12.5 and 11.0 ps, tiles within 10.8, 7.5 and 5.5 ps of the top
       registers that feed them at SS, TT and FF.
     - the flow's stage report (tile balance, clock slew)
   * - R48
     - The tiles' mean register arrival lay 21.7 ps after that of the top
       registers that feed them at SS on the final database, against the
       20 ps aim (15.3 ps at TT, 11.8 ps at FF; run 12). The tree balanced
       each tile, like any group, to the latest group's arrival: the south
       tiles took two delay buffers of about 19.9 ps and stood 14.6 and
       17.4 ps after their port registers already at the tree. From the
       tree to the final database the offsets moved by -12.5 to +6.0 ps,
       tile by tile.
     - minor
     - fixed
     - Each tile is balanced after the other groups, one delay buffer a
       round, to the mean arrival of its own port registers
       (``flow/mlse_top/cts.tcl``, ``tile_ports.tcl``; specification
       section 10.3). Run 14: largest offset -12.1, -9.2 and -7.3 ps at
       SS, TT and FF in ``func``, and -10.2, 6.7 and 9.9 ps in ``shift``.
     - the flow's stage report (tile balance), ``make timing-final-top``
   * - R49
     - The top's scan chains were ordered by placement before the clock
       tree, so that neighbours on a chain hung on different clock
       branches: 1,711 links between clock nets, 1,219 of them under the
       repair's 15 ps, and 795 hold buffers on shift paths at the clock
       tree's repair (969 on the final database of run 14).
     - moderate
     - fixed
     - ``flow/mlse_top/scan_order.tcl`` orders each chain again after the
       tree by the clock branch that drives each flop, and puts a lock-up
       latch at each crossing under 15 ps (specification section 9).
       Run 15's tree: 536 crossings, 274 latches, 6 hold buffers on
       shift paths at global route.
     - own check ``scripts/scan_shift.py``; runs 16 and 18
   * - R50
     - Specification section 10.3 held that a register file clocked early
       would need more hold buffers on every input. The reverse holds: a
       macro input's hold check moves with the macro's clock, and each
       input carries 50 ps of library hold. Clocked at the target like the
       flops that feed them, the register files took 732 hold buffers at
       the clock tree's repair in run 15, with at least 468.6 ps of setup
       into the macros and 147.5 ps of hold out of them.
     - moderate
     - fixed
     - The register files are clocked five delay buffers (90 ps at SS)
       ahead of the target (``flow/mlse_top/schedule.tcl``, derivation in
       specification section 10.3): no hold buffer on a register-file
       input in run 16.
     - the flow's stage report; runs 16 and 18
   * - R51
     - The class of top flops fed by top logic (951 buffers in run 14)
       held the sample ports' buffers wherever the port buffer split the
       chain; 972 buffers of run 15's repaired tree belong to the sample
       ports. Their minimum input delay of 0 counts from the register
       nearest the mean, clocked early in the derated timing, against the
       capture register's late clock: -52.3 ps of hold at SS. The
       register nearest the mean changed with run 14's tree, and its early
       arrival fell by 12 ps, which added the 142 buffers of run 14. The
       rest of the class is skew between groups that exchange data.
     - minor
     - fixed
     - ``scripts/hold_buffers.py`` follows a chain through plain buffers.
       The input stage is clocked two delay buffers (36 ps at SS) ahead
       of the target, inside the port registers' window (specification
       section 10.3). Counts by cause are in ``runs/16_hold_recovery.rst``.
     - runs 16 and 18
   * - R52
     - The tile's TT and FF models read the top's hold from a tile output
       up to 5.1 ps better than flat timing at FF (7.7 ps at TT), which
       R44 put down to the output load taken as lumped. The cause was
       mainly elsewhere: ``write_timing_model`` times each output once, at
       the SDC's 10 fF, and adds the driver's delay into each load of the
       table on top, so its tables count the load twice, and the single
       shift to the earliest arrival kept that error. With every load
       timed, 3.8 ps at FF remained from the shielding of the top's wire
       and the faster ``clk`` edge that the top delivers.
     - moderate
     - fixed
     - ``flow/common/model_checks.tcl`` times every TT and FF output table
       at each load of its index, and moves the tables 6 and 5 ps earlier
       (specification section 10.3). ``scripts/model_hold.tcl`` holds the
       models against flat timing through every tile pin and fails on any
       optimistic pin. The routed repair's floor fell from 5 to 0 ps
       (section 11.5).
     - own check ``scripts/model_hold.tcl``; run 18
   * - R53
     - Release 1.0 was tagged at ``27546b8``, and ``6eca10e`` then changed
       the top's clock tree (``flow/mlse_top/cts.tcl``) under the same
       version, so that two different layouts were both called 1.0.
     - minor
     - fixed
     - A released version is never changed. The README names the commit
       of each release, and every later change belongs to the next
       version.
     - README; run 18
   * - R54
     - The top's clock tree stage put the delay buffers that the groups
       on one tap share ahead of the taps in the order of the drivers'
       handles, which name memory addresses. Two builds of one commit at 8
       threads, the clean build of ``63b9093`` and preview 4 of run 16,
       had the same cells in the same places after the tree under other
       names. From there they diverged: the detailed placer mirrored 5,799
       against 5,798 cells, and the route read hold 0.6 against 0.7 ps. A
       release would not have repeated from its commit.
     - moderate
     - fixed
     - ``flow/mlse_top/cts.tcl`` takes the drivers in the order of their
       pin names (``169aa05``). Two sessions of the tree, lock-up and
       repair stages from one placed database then wrote byte-identical
       databases.
     - runs 17 and 18
   * - R55
     - The flow's tile balance report in ``shift`` measured each tile
       against the ungated top flops near its pins only: OpenSTA passes no
       clock edge through a clock gate whose SE pin is held at 1, so in
       ``shift`` it clocked 29 top flops in release 1.0, and 289 pins with
       the lock-up latches in version 1.1. Up to run 14 the figure met the
       20 ps target of specification section 10.3 (-10.2, 6.7 and
       9.9 ps). In version 1.1 it reads 28.8, 25.3 and 23.6 ps, because
       the sets of ``u_tile4`` and ``u_tile5`` hold an input-stage
       register, clocked 36 ps early by plan. Run 16 gave the ``func``
       figures only; preview 4 read 29.5, 25.8 and 24.0 ps. In ``shift``
       the registers that feed a tile are the last top flops of its two
       chains. Timed with the tree's arrivals, as sign-off times them
       through the gates, they put ``u_tile5`` 26.5, 26.6 and 26.7 ps
       after them at SS, TT and FF, and ``u_tile4`` 21.5 ps at SS: one of
       the two last flops of each is an input-stage register. The target
       is missed in ``shift``. Sign-off's hold in ``shift`` passes.
     - moderate
     - fixed
     - ``flow/mlse_top/scan_order.tcl`` ends the top part of each core
       chain on a balanced flop: a trailing run of early flops moves
       ahead of the balanced run before it, and chain 8, whose 190 top
       flops all belong to the input stage, exchanges one flop with
       chain 10 (specification section 9). The flow's report in
       ``shift`` measures each tile against the last top flops of its
       chains, clocked by the tree (section 10.3). Run 18: -19.1, -11.7
       and 10.5 ps in ``shift`` at SS, TT and FF, with 279 lock-up
       latches.
     - run 18
   * - R56
     - The top's electrical repair before routing works on estimated
       parasitics to the library's 320 ps slew limit, with no margin. In
       run 17 the routed top's worst slew was 312.3 ps. In run 18, whose
       scan order added three lock-up latches and moved the placement
       slightly, the first detailed route left 12 pins over the limit by
       up to 6.8 ps (``place3411/A``, 326.8 ps at SS). That started a
       repair round: 3 buffers for slew, 79 hold buffers to the 10 ps
       margin, and a second detailed route of 30.4 minutes. Sign-off
       passes, and hold at FF rose from +0.4 to +8.9 ps.
     - minor
     - fixed
     - The repair before routing works to 75% of the limit
       (``flow/mlse_top/global_route.tcl``), because extraction read up to
       29% above the global-route estimate at pins that it put over 280 ps
       on run 19's layout (``place3527/A``, 230.2 ps estimated, 295.9 ps
       extracted).
     - runs 18 and 21

8. Speed Grade Findings
=======================

The findings below come from the 937.5 MHz grade, whose core period of
1066.7 ps is 62.7 ps shorter than that of release 1.1 (runs 20 and 21).

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 9 26 19

   * - No.
     - Failing case
     - Severity
     - Status
     - Fix or reason for none
     - Covered by
   * - R57
     - Release 1.1's routed tile timed at 1066.7 ps
       (``scripts/path_classes.tcl``) fails the branch-metric class by
       40.8 ps at 270 endpoints: a ripple of six FAx1 cells (334 ps) feeds
       a two-level compare tree (473 ps) into ``bm_min_q``. The
       add-compare-select loop keeps +10.3 ps, with a ripple candidate
       sum of 384 ps.
     - serious
     - fixed
     - The minimum compares the four sums pairwise side by side and
       selects the winning sum before one saturation, so one compare
       follows the adders. The loop's candidate sum uses a Kogge-Stone
       carry tree with kept generate nets
       (``rtl/mlse_carry_lookahead.sv``), since synthesis maps a plain one
       back to a ripple. Both modules are proved equal to release 1.1's by
       SAT miters. ``TILE_STEPS`` and the schedule are unchanged.
     - ``scripts/path_classes.tcl``; runs 20 and 21; bench, every run
   * - R58
     - The error and branch-metric registers hang below different clock
       gates whose clock paths part at the tile's root. With 5% OCV on
       about 205 ps of latency, the launch read 223.8 ps and the capture
       185.3 ps at global route, although both groups' mean arrivals lay
       within 2.4 ps. The branch class fell from +54.0 ps placed to
       +2.9 ps.
     - moderate
     - fixed
     - ``flow/mlse_tile/cts.tcl`` puts two BUFx2 ahead of each
       branch-metric clock gate, found from the ``bm_min_q`` registers.
       Their outputs reach the loop ahead of the survivor pick and kept
       99 ps of setup into it at global route (run 20, trial H).
     - runs 20 and 21
   * - R59
     - The tile's repairs after the clock tree and at global route ran to
       zero setup slack only, while the global route read the longest
       paths up to 53 ps slower than placement. Setup at global route was
       +11.3 ps with the delay buffers of R58.
     - moderate
     - fixed
     - Both repairs work to a 20 ps setup margin: +27.0 ps at global route
       (run 20, trial H2).
     - runs 20 and 21
   * - R60
     - The tile's hold at FF was +0.8 ps in runs 18 and 19 after a 6 ps
       repair margin, so the top's extraction and flat timing could read
       it negative.
     - moderate
     - fixed
     - The tile's repairs keep 10 ps of hold (specification section 11.5).
     - run 21, ``signoff`` check ``slack``, flat timing
   * - R61
     - ``flow/mlse_tile/floorplan.tcl`` sized the core from the cell area at
       62%, so that RTL which adds cells also grows the outline. The first
       937.5 MHz RTL (3,940.5 um2 at synthesis) gave an 84.24 um die,
       7,096 um2 against the 6,610 um2 goal, and on the frozen core a start
       utilization of 66.5%.
     - moderate
     - fixed
     - The floorplan holds the frozen 293-row core and reports its
       utilization. The RTL was cut back to 3,705.8 um2, 62.7% of the core
       after scan insertion (specification section 11.1).
     - own check ``scripts/check_floorplan.py`` (start utilization 61% to
       63%); ``signoff`` goal ``die_area_um2``; run 21
   * - R62
     - ``scripts/handoff.py`` required ``constraints/mlse_grade.sdc``
       among the inputs of each level's sign-off run. The mode files
       source it, so sign-off does not list it, and the release build's
       ``make handoff`` stopped with ``the sign-off run did not read
       constraints/mlse_grade.sdc``.
     - minor
     - fixed
     - The script holds the grade file's period to each run's
       ``period_clk_ns`` figure within 0.05 ps.
     - case ``tests/cases/handoff_wrong_grade``; run 22
   * - R63
     - The tile's mutant 4 (``mlse_engine_minimum.sv:48``,
       ``'!keeps[1][2]' stuck at 1``) survived the locked testbench. It
       acts only where the four branch sums hold sum1 <= sum2 < sum0 and
       sum2 <= sum3, which no sample gives without crosstalk.
     - minor
     - fixed
     - Case ``minimum_crosstalk`` drives crosstalk taps with unsaturated
       levels and steers the decided path through that step in every window
       of tile 0 (specification section 12).
     - ``tb/mlse_tb.sv``, test ``minimum_crosstalk``; sign-off ``mutants``
       at both levels; run 24
   * - R64
     - The top's mutant 26 (``mlse_engine_minimum.sv:57``, bit 0 of
       ``winner[0]`` stuck at 1 in the select of the least sum) survived
       every testbench. Below saturation the four sums of one minimum unit
       differ by sums of the main and crosstalk taps, so with even taps
       the ORed bit changes nothing.
     - minor
     - fixed
     - Case ``minimum_survivor_tie`` uses an odd ``main_a`` and ties two
       survivors into state 2, so that the low bit of the least sum after
       the pair (0, 3) decides (specification section 12).
     - ``tb/mlse_tb.sv``, test ``minimum_survivor_tie``; sign-off
       ``mutants`` at both levels; run 24
   * - R65
     - Two builds of the same inputs gave different layouts. In the top's
       ``cts_repair`` stage of runs 21 and 22, with equal stage keys and an
       equal input database, the detailed placer's mirroring pass reported
       ``DPL-0020 Mirrored 6053 instances`` in one and ``6054`` in the
       other, and global and detailed routing differed from there on. The
       pass visits the nets in the order of a table hashed by their
       addresses, which change from run to run.
     - serious
     - fixed
     - Every OpenROAD session runs without address randomization, and
       ``optimize_mirroring`` is left out of the flow, because two builds
       with fixed addresses still mirrored 12002 and 12003 tile instances
       (run 26) after the multi-threaded repair (specification 12.5).
     - two tile ``cts_repair`` sessions from one database; two builds of
       one commit compared by GDS and DEF, run 27
   * - R66
     - The GDS of equal layouts differed in 822 bytes between runs 21 and
       22, because KLayout dates the library and each cell.
     - minor
     - fixed
     - ``flow/common/gds.py`` sets the dates of every BGNLIB and BGNSTR
       record to zero and stops on a stream without an end of library.
       Run 21's and run 22's tile streams are then byte-equal.
     - run 27; a one-byte stream fails (``gds: ... has no end of library``)
   * - R67
     - Neither level had spare cells, so a late logic fix would need new
       base layers.
     - serious
     - fixed
     - Twelve spare groups in the tile and 25 at the top are placed and
       fixed before global placement, tied low, held against sizing and
       removal, and their flops clocked from the tree (specification
       11.7). The floorplan check holds their count, cells, sites, ties,
       open outputs and reach.
     - ``scripts/check_floorplan.py``, which fails on a tile database with
       one spare moved and one output tied back (run 26) and on release
       1.2's tile, which has none; run 27
   * - R68
     - A release counted only the locked testbench, so the top read 26 of
       30 mutants at its bar and the tile 29 of 30 at a release, although
       the second testbench caught tile mutant 4 and top mutant 26.
     - minor
     - fixed
     - The cases of the second testbench are runs of ``tb/mlse_tb.sv``,
       chained after ``window_start`` in its twelfth run, since sign-off
       allows twelve runs, and the second testbench is removed.
     - sign-off ``mutants`` at both levels, run 24; ``--release`` in run 27
   * - R69
     - At 1129.4 ps the top's sign-off counted each tile at the 12.97 mW of
       the tile's run at 1066.7 ps, so the base grade's block power erred
       high by about 5.8 mW (240.58 mW in run 22).
     - minor
     - fixed
     - ``make base-grade`` names the tile's own run at 1129.4 ps in
       ``-D tile_report``, and that run contains ``lvs``, since sign-off
       takes a tile run only where it read the tile's GDS (specification
       12.4). On run 22's build the block reads 234.73 mW.
     - ``make base-grade`` on run 22's build; run 27
   * - R70
     - On run 22's final top the input stage was clocked 24.2 ps ahead of
       the balanced groups at SS, against 36.3 ps at release 1.1, and the
       balanced groups spread over 48.9 ps against 39.2 ps.
     - minor
     - no fix
     - The tile's mean latency rose 10.3 ps with the later clock of its
       ``bm_min_q`` registers, which raised the tree's target, and each
       input-stage gate took one whole delay buffer more. Every target of
       the tree still holds, and no whole-buffer count does better inside
       the port-register window (``runs/25_clock_groups.rst``).
     - run 25
   * - R71
     - The top of run 28 took 1,069 hold buffers, over its target of
       1,000 (746 behind the input ports, 308 behind top logic, 15 on
       shift paths). Run 27, whose tree hung the spare flops on the
       functional taps, took 835. The middle channel's tap of ungated
       flops lost the two south spare flops and arrives 8.9 ps earlier,
       and 23 more commit-core endpoints come within 10 ps of a hold miss.
     - serious
     - fixed
     - The top's hold repair uses the kit's LVT delay cells HB1xp67 to
       HB4xp67, which give about 30 ps at FF against 12 ps for a BUFx2
       (specification 10.3). The tree is unchanged, so the tap's earlier
       arrival stands, and the rise behind the input ports from run 27 to
       run 28 was not traced further. Run 29 took 470 HB4xp67: 263 behind
       input ports, 201 behind top logic and 6 on shift paths.
     - ``scripts/hold_buffers.py`` on the final top; runs 28 and 29
