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

Tests named below are the testbench runs (numbered as in the testbench),
the checks of the reference model and the signoff checks.

2. Architecture Findings
========================

The findings on the architecture are listed in the table below, with the
change that was made to the plan or the reason for making none.

.. list-table::
   :header-rows: 1
   :widths: 5 39 9 28 19

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Both engines of a tile start together and every pair starts at
       S0 + 16p, so all 16 engines read the corner-turn in the same step of
       every four. That is 16 reads on 8 banks with one read port each, and
       with word i in bank i mod 8 the two engines of a tile (24 words
       apart) read the same bank.
     - serious
     - Pair p starts at S0 + 16p + (p mod 4), and word i is placed in bank
       (i + i/8) mod 8 (specification 5.2 and 5.4). Four reads fall in each
       step, in four different banks.
     - Model bank check over a whole schedule period. RTL assertion on
       every corner-turn bank port.
   * - R2
     - Every traceback unit completes a 16-symbol word in the same step of
       every 16, so 12 word writes meet on the 4 write ports of the reorder
       buffer.
     - serious
     - Traceback of engine e on tile i starts at step
       S0 + 16p + 128 + TB_BASE + 2i + e (specification 5.7), so the 16
       units complete words in distinct steps modulo 16.
     - Model reorder-port check. RTL assertion of at most one reorder
       write per step.
   * - R3
     - With packed 64-bit words sent from the traceback units to the
       eastern reorder banks, the spine cut at x = 160 um carries about
       1,200 nets against about 1,090 usable tracks on M4 and M6. The
       stacked-bank layout also relied on M5, which is vertical.
     - serious
     - Each traceback unit sends one symbol pair and a strobe per step, and
       the reorder buffer packs them. About 720 nets cross the cut. Stacked
       banks are crossed on M6.
     - Global route of the top with zero overflow along the spine.
   * - R4
     - The registers of the plan come to about 6,900 scan flops per tile,
       about 2,500 um2 of the 2,880 um2 that 0.12 um2 per cell allowed, so a
       70 um tile cannot hold 24,000 cells at 62% utilization.
     - serious
     - Sizes use 0.16 um2 per cell, giving a 79 um tile and a 356 x 235 um
       top. Registers are placed only where timing needs them. All sizes are
       derived again from the first synthesis.
     - Cell and area counts of the first synthesis. Placed utilization from
       the floorplan check script.
   * - R5
     - One feed point per bump at a 50 um pitch gives 2.7% IR drop at
       1.6 W/mm2 in ASAP7. The top is estimated at about 2 W/mm2, which
       gives about 3.4% against a top share of 2.0%.
     - serious
     - Each bump feeds the M9 straps under its 16 um pad at several points.
       The 3% limit is split as 0.5% in the tile and 2.5% at the top.
     - signoff IR check at both levels with the bump sources. Sum of the two
       levels per rail in the README.
   * - R6
     - With ``hresetn`` released through a two-flop synchronizer, a NONSEQ
       write in the first cycle after release meets address-phase flops
       still in reset while ``ahb_readyout`` is 1, so the write completes
       OKAY and is lost.
     - serious
     - ``hresetn`` is released synchronously to ``hclk``, as AHB-Lite
       requires of the system, and its release acts directly
       (specification 7.2). The port has the AHB budget of 1.0 ns.
     - Run 4 (fabric reset) with a write and a read in the first cycle
       after ``hresetn`` rises. Run 5 with ``rst_n`` also low.
   * - R7
     - ``hresetn`` falls 0.3 ns after a commit, and the core loads the taps
       2.3 to 3.4 ns later, taking the reset values or a mix of old and new
       bits.
     - serious
     - A commit copies the taps into a hold register that neither
       ``hresetn`` nor an AHB write changes while the commit is pending
       (specification 6). An interrupted commit leaves the old or the new
       configuration.
     - Runs 5 and 6, with ``hresetn`` and with a tap write in each
       ``hclk`` cycle of a commit.
   * - R8
     - Tiles start pairs 16 steps apart, so switching the taps in a single
       cycle changes the levels in the middle of 14 of the 16 windows in
       flight, and the result cannot be matched by the model.
     - serious
     - Each tile takes new taps with its next pair start (specification
       5.5), and ``FIRST_PAIR`` reports the first pair that uses them.
     - Run 6 (commit), bit-exact per window pair from ``FIRST_PAIR`` on.
   * - R9
     - At the earliest start an engine reads its first word one step after
       it is written, so a single idle cycle makes it read the word left
       there 512 words earlier.
     - moderate
     - Every unit after the input stage advances on one qualifier, so a
       gap in ``smp_valid`` stalls the whole block and reappears in
       ``dec_valid`` (specification 5.1).
     - Run 2 (gaps), with random gaps and a long stop and restart.
   * - R10
     - With the survivor half chosen by pair parity, a tile runs pairs p,
       p + 8 and p + 16 of one parity, so pair p + 8 writes the half that
       the traceback of pair p is still reading.
     - moderate
     - The two halves alternate between the successive pairs of a tile
       (specification 5.6).
     - Model overwrite check. RTL assertion that traceback reads no word
       rewritten since its window.
   * - R11
     - While ``rst_n`` is low a tap commit completes OKAY and stays
       pending, and ``STATUS`` shows values from before the reset, so a
       core reset cannot be seen from ``hclk``.
     - moderate
     - ``STATUS.CORE_RESET`` carries a synchronized core-in-reset level. A
       commit made during a core reset stays pending and is applied at
       pair 0 after it.
     - Run 7 (commit during a core reset).
   * - R12
     - With the pair schedule kept for one engine per tile, a stream of 128
       valid cycles followed by 128 idle ones rewrites sample 975 at cycle
       379, before its last read at cycle 394.
     - moderate
     - With one engine, window w goes to tile w mod 8 with tiles 16 steps
       apart, and the rate of ``smp_valid`` is bounded. This does not hold
       under the single qualifier of R9 (see R17).
     - See R17.
   * - R13
     - Every port budget was bound in ``func`` only, so ``shift`` had no
       delay, driver or load at the ports.
     - moderate
     - The ``smp_*``, ``dec_*``, ``ahb_*`` and ``hresetn`` budgets bind in
       ``func`` and ``shift``.
     - signoff SDC check in both modes.
   * - R14
     - The locked cell counts (48,000 for the tile, 28,000 for the top) are
       twice the estimates of 24,000 and 14,000, so the size check passes a
       tile far above its estimate.
     - moderate
     - Not adopted. The locked figure is a ceiling at twice each estimate,
       because synthesis settings alone move the count by half. The planned
       sizes stay at the estimates, the sizing rule aims the tile at
       24,000, and the outline target added at RTL freeze bounds the area.
     - Counts of the first synthesis, recorded against the estimates in
       ``runs/``.
   * - R15
     - A two-engine tile may exceed 36,000 cells, and the nearest-size rule
       would then pick one engine and halve the block to 6 decisions per
       cycle.
     - moderate
     - Not adopted. The requirements accept 1 to 3 engines per tile with
       the block count of the die following, and the throughput limit of
       0.75 is per engine, which holds either way. The counted size sets
       the parameter.
     - Counts of the first synthesis for one and two engines, both recorded
       in ``runs/``.

3. Further Architecture Findings
================================

A second reading of the plan found the cases in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 39 9 28 19

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R16
     - The equalizer shares one lane pair among five blocks, so each block
       receives runs of a fifth of the symbols, not one continuous stream. A
       window that spans the end of a run takes its head or tail samples
       from an unrelated run.
     - serious
     - ``SEGMENT`` sets the run length in windows, and the head of the
       first window and the tail of the last window of each segment are
       replaced by zero (specification 5.3). See R20 and R21.
     - Segment case of the model. Run 9 (segment).
   * - R17
     - With one engine per tile, windows 16 steps apart and the single
       qualifier of R9, each step writes 12 samples while the engines take
       6. Word 171 (samples 684 to 687) is rewritten at step 227, before its
       last read at step 228.
     - serious
     - Not built, because two engines per tile are used. A one-engine
       schedule would need a count of owed steps that lets the reads run
       ahead of the writes. This stays open if one engine is ever chosen.
     - None while two engines are used.
   * - R18
     - A second commit written while one is pending either reloads the hold
       register under a raised request or is lost without notice. The two
       outcomes contradict each other.
     - moderate
     - ``STATUS.COMMIT_PENDING`` shows the pending commit, and a
       ``CONTROL`` write while it is 1 gets an ERROR response and changes
       nothing (specification 6).
     - Runs 6 (commit) and 8 (AHB-Lite).
   * - R19
     - ``rst_n`` and ``hresetn`` can fall at any time. Fed straight to
       synchronously reset flops, a falling edge inside their setup window
       resets part of a register group in one cycle and the rest in the
       next.
     - moderate
     - The core reset synchronizer is followed by two plain flops, and the
       assertion of ``hresetn`` is synchronized while its release acts
       directly (specification 7).
     - Runs 3 to 5 (resets). signoff timing of the reset paths.

4. Specification Findings
=========================

The findings on the specification and the register interface are listed in
the table below. They are open until the fix is recorded.

.. list-table::
   :header-rows: 1
   :widths: 5 39 9 28 19

   * - No.
     - Failing case
     - Severity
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
     - Open. Proposed: a commit keeps the position count running when its
       ``SEGMENT`` equals the value in force, and restarts it only when
       ``SEGMENT`` changes.
     - Segment case of the model and run 9, both with a tap commit in
       mid-traffic.
   * - R21
     - ``SEGMENT`` = 5 from the core reset, then a commit of ``SEGMENT`` = 3
       first used by pair 4. Window 7 has position 2 and window 8 has
       position 0, so window 7 is the last window of its segment and the
       list in section 5.3 zeroes its tail (samples 768 to 783). The
       position rule zeroes a tail only at position N - 1 = 4 and does not.
     - minor
     - Open. Proposed: a window has a zero tail when N is not 0 and the
       next window has position 0. The corner-turn knows this in time,
       because the tail of window 2p - 1 is read at least 95 steps after
       START(p).
     - Segment case of the model with a change of ``SEGMENT`` in
       mid-traffic.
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
     - Open. Proposed: a pending commit is abandoned when the fabric reset
       is asserted while ``STATUS.CORE_RESET`` is 1. For shorter overlaps
       the outcome is free, and ``STATUS.COMMIT_PENDING`` after the resets
       shows which one occurred.
     - Run 5 (both resets), accepting either outcome where it is free and
       checking it against ``STATUS``.
   * - R23
     - The core applies a commit at pair 2 and ``rst_n`` falls two ``clk``
       cycles later, before the acknowledge reaches ``hclk``. The commit
       completes with ``FIRST_PAIR`` = 2, while the ordering table of the
       interface gives pair 0 after the core reset. With ``rst_n`` falling
       in the ``clk`` cycle that ends at the apply, and the acknowledge
       cleared by the core reset, some clock phases give 2 and others apply
       the commit again at pair 0 and give 0.
     - minor
     - Open. Proposed: a commit that the core applied before the core reset
       reports that pair, otherwise pair 0 after the reset. The ordering
       table states that the two outcomes meet in the cycles around the
       apply.
     - Run 5, sweeping ``rst_n`` over the ``clk`` cycles around the apply.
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
     - Open. Proposed: the register map shows both ``STATUS`` bits as live
       values that ``hresetn`` does not clear.
     - Run 4 with a commit pending across the fabric reset, followed by a
       ``STATUS`` read and a ``CONTROL`` write.
   * - R25
     - ``hresetn`` is low for 6 ``hclk`` cycles and the acknowledge of a
       pending commit reaches the fabric in the third. Section 7.2 says
       ``FIRST_PAIR`` is still updated, but it also clears every register
       while the fabric reset is asserted, so cycles 4 to 6 clear the value
       again unless it is kept.
     - minor
     - Open. Proposed: a value loaded into ``FIRST_PAIR`` during the fabric
       reset is kept until the reset ends.
     - Run 4 with the acknowledge arriving inside the fabric reset.
   * - R26
     - A ``CONTROL`` write with COMMIT = 1 is followed in the next transfer
       by a second ``CONTROL`` write or by a ``STATUS`` read. The second
       address phase is the data phase of the first, before
       ``COMMIT_PENDING`` is set, and the ordering table does not say
       whether the write gets ERROR or starts a second commit, or whether
       the read returns 1 or 0. A read of 0 ends a polling loop at once
       with a stale ``FIRST_PAIR``.
     - minor
     - Open. Proposed: ``COMMIT_PENDING`` counts as 1 from the data phase
       of the commit write, so the second write gets ERROR and the read
       returns 1. Both cases are added to the ordering table.
     - Run 8 (AHB-Lite) with both back-to-back cases.
   * - R27
     - ``hresetn`` rises just after ``hclk`` edge E and falls again 0.5 ns
       before edge E + 1. The assertion synchronizer still holds 0, so the
       direct release path asserts the fabric reset at once, inside the
       setup window of edge E + 1, and part of the fabric resets at E + 1
       while the rest resets at E + 2.
     - minor
     - Open. Proposed: ``hresetn`` stays high for at least 2 ``hclk``
       cycles after a release (sections 7.2 and 7.4).
     - None in simulation. The rule binds the system that drives
       ``hresetn``.
   * - R28
     - ``rst_n`` falls inside the setup window of a ``clk`` edge. The first
       plain flop after the synchronizer may resolve to 1 at that edge, so
       the core reset asserts at the third edge rather than the second, and
       ``dec_valid`` can still be 1 at the third edge (section 7.1).
     - minor
     - Open. Proposed: the assertion is counted from the first edge after
       ``rst_n`` falls with setup time, as the release already is.
     - None in simulation. Text only.
   * - R29
     - Section 4.1 names the post-cursor and crosstalk taps of lane A
       ``pA`` and ``xA``. Section 4.2 uses ``pA`` for the subset of the
       previous lane A symbol and ``xA`` for the lane A sample, and section
       4.3 resolves a' = 2 wA[s] + pA. Read with the tap (``pA`` = 32), a'
       falls outside 0 to 3.
     - minor
     - Open. Proposed: the subset bits and the samples get names of their
       own (for example sA and yA).
     - Model code checked against the renamed text.

5. Figures Checked Without Finding
==================================

The figures in the table below were recomputed from the formulas of the
specification with S0 = 8, TB_BASE = 20 and D_OUT = 296 over 400 window
pairs, and from the sizes of the plan and the macro and track data of the
kit. None of them gives a failing case.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - Recomputed
     - Needed
   * - Corner-turn bank clashes per step
     - 0 for writes, 0 for reads
     - 0
   * - Corner-turn reads per step, steady state
     - 4
     - at most 8
   * - Corner-turn read after write
     - at least 2 steps (word 20)
     - at least 1 step
   * - Corner-turn rewrite after last read
     - at least 44 steps (word 171)
     - at least 1 step
   * - Corner-turn samples in flight
     - at most 1,524
     - at most 2,048
   * - Survivor reads per macro and step
     - at most 1
     - at most 1
   * - Survivor read after write
     - at least 16 steps
     - at least 1 step
   * - Survivor rewrite after last traceback read
     - at least 7 steps (tile 7, step 16)
     - at least 1 step
   * - Reorder word writes per step
     - at most 1
     - at most 1 per bank
   * - Reorder read after word completion
     - at least 15 steps (least D_OUT 282)
     - at least 1 step
   * - Reorder rewrite after last read
     - at least 218 steps
     - at least 1 step
   * - Block throughput
     - 16 x 96 / 128 = 12 per cycle
     - 0.75 per engine
   * - Tile port budget, top side and tile side
     - 734 ps and 395 ps
     - sum 1129.4 ps
   * - Tile signal pins on the 79 um spine-facing edge
     - 212 against 1,645 M5 tracks
     - fit
   * - Top sample pins within the 65 um spine height
     - 169 against 1,354 M4 tracks
     - fit
   * - Spine macro row, 10 face-to-face pairs of 8.36 um macros with 12 um
       pin channels
     - 287 um
     - about 290 um
