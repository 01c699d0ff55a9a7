.. ===========================================================================
.. specification.rst: Carnforth-MLSE block specification
.. ===========================================================================

==========================================
Carnforth-MLSE Sequence Detector Datasheet
==========================================

Version 1.0 (section 12.2).

1. Design
=========

Carnforth-MLSE is the joint two-lane PAM4 maximum-likelihood sequence
detector of one adjacent-wavelength lane pair in an 800G eight-wavelength
receive DSP. It accepts 12 joint samples from the equalizer in at most every
second cycle and delivers 12 Gray-coded symbol pairs to the FEC for each
accepted cycle. The core clock is 885.4 MHz (1129.4 ps), the 53.125 GBd symbol
rate over 60, and the block is built in ASAP7.

Eight detector engines each decode one overlapping window of 128 trellis
steps at a time, one step per clock, and keep 96 decisions of each window,
so that 8 x 0.75 = 6 symbols are decided per cycle. The block is hardened as
two levels. The tile ``mlse_tile`` holds one engine
(``ENGINES_PER_TILE`` = 1) and is placed eight times (``u_tile0`` to
``u_tile7``). The first synthesis counted 36,388 logic cells for a tile of one
engine and 61,205 for two, and the flow's present settings give 28,856 and
48,508 (``runs/01_tile_sizing.rst``), so one engine per tile is the size
nearest the planned 24,000 cells. The block therefore decides 6 symbols per
cycle, and a die needs ten blocks for each lane pair instead of five. The top
``mlse_top`` holds the corner-turn memory, the survivor memories, the
traceback units, the reorder buffer, the AHB-Lite registers and the core
reset synchronizer, with all 20 SRAM macros in a spine between two rows of
four tiles.

The data flow is shown in the table below, in the order in which a sample
passes through the block.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Level
     - Function
   * - Input stage
     - top
     - captures ``smp_data`` in each accepted cycle (west edge)
   * - Corner-turn
     - top
     - 8 banks of ``fakeregfile_64x64``, 3 words written per accepted
       cycle, one word read per engine every 4 steps
   * - Tile feed
     - top
     - one 56-bit bus per tile with step, load and start strobes and the
       configuration in force
   * - Detector engine
     - tile
     - level table, branch metrics, parallel minimum, add-compare-select
   * - Survivor memory
     - top
     - one ``fakeregfile_128x64`` per tile, one masked 16-bit entry written
       per step
   * - Traceback
     - top
     - 8 units, one per engine, one trellis step per cycle
   * - Reorder buffer
     - top
     - 4 banks of ``fakeregfile_64x64``, packs 16 symbols per word and reads
       in stream order
   * - Output stage
     - top
     - drives ``dec_valid`` and ``dec_data`` (east edge)
   * - Registers
     - top
     - AHB-Lite slave in the ``hclk`` domain: identification, control,
       status, segment length and six taps

2. Clocks and Modes
===================

The block has two clocks, which are asynchronous to each other. Their
figures are given in the following table. The core clock is the lane rate
over 60, and the block comes in two speed grades of one layout: 937.5 MHz
for 56.25 GBd lanes, whose period of 1066.7 ps the layout is closed at,
and 885.4 MHz for 53.125 GBd lanes at 1129.4 ps. The constraints take the
period from ``constraints/mlse_grade.sdc``, and the environment variable
``MLSE_CLK_PERIOD`` (ps) sets another one, as for timing the base grade.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 16 24

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``clk``
     - 1066.7 ps (1129.4 ps in the base grade)
     - 10 ns
     - 34 ps
     - 8 ps
     - core: input stage to output stage, tiles
   * - ``hclk``
     - 2000 ps
     - 10 ns
     - 60 ps
     - 8 ps
     - fabric: AHB-Lite slave and registers (top only)

Timing is signed off at SS, 0.63 V, 100 C with 5% on-chip variation on cells
and nets, early and late, and 10% on the SRAM macros, which have a typical
view only. The mode ``func`` is the main mode. In ``shift`` both clocks run
at 100 MHz, ``scan_en`` and ``test_mode`` are 1, and the scan chains shift.
Every group of registers that shares an enable, such as all registers of a
tile that advance on its step strobe, is clocked through an ICGx1 clock gate
whose SE pin is driven by ``scan_en``.

3. Data Formats
===============

3.1 Symbols and levels
----------------------

A PAM4 symbol has an index u from 0 to 3 and the level 2u - 3, so the levels
are -3, -1, +1 and +3. The subset of a symbol is u[0] and its within-subset
bit is u[1]. The subsets are {-3, +1} and {-1, +3}, which keeps the larger
distance inside a subset. The Gray code of a symbol is u ^ (u >> 1): -3 is
00, -1 is 01, +1 is 11 and +3 is 10.

3.2 Ports
---------

Sample k of an input cycle (k = 0 to 11) occupies ``smp_data[14k+13:14k]``,
with the lane A sample in bits [14k+6:14k] and the lane B sample in bits
[14k+13:14k+7]. Samples are 7-bit two's complement. Samples are numbered by
acceptance: accepted cycle q carries samples 12q to 12q+11, with sample 12q in
bits [13:0].

Decision k of an output group (k = 0 to 11) occupies ``dec_data[4k+3:4k]``,
with the Gray code of the lane A symbol in bits [4k+1:4k] and that of lane B
in bits [4k+3:4k+2]. Output group g carries the decisions for samples 12g to
12g+11.

3.3 Arithmetic
--------------

The number formats are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Quantity
     - Format
     - Rule
   * - Tap
     - 8-bit signed
     - main, post-cursor and crosstalk tap of each lane
   * - Level
     - 7-bit signed
     - sat7((S + 2) >>> 2), S the tap sum below
   * - Error
     - 7-bit unsigned
     - \|x - level\|, from 0 to 127
   * - Branch metric
     - 7-bit unsigned
     - min(eA + eB, 127)
   * - Path metric
     - 9-bit modulo
     - sum taken modulo 512, compared by wrapped difference

Here sat7 clamps to the range -64 to 63, >>> is an arithmetic shift (a floor
division by 4), and the wrapped difference of two path metrics is their
difference modulo 512 read as a 9-bit two's-complement number.

4. Detector Algorithm
=====================

4.1 Levels
----------

Let a and b be the current symbols of lanes A and B, and a' and b' the
previous ones. The expected lane A sample is built from lane A's main tap
``main_a``, post-cursor tap ``post_a`` and crosstalk tap ``xtalk_a``, and
likewise for lane B::

    LA[a][a'][b] = sat7((main_a*(2a-3) + post_a*(2a'-3) + xtalk_a*(2b-3) + 2) >>> 2)
    LB[b][b'][a] = sat7((main_b*(2b-3) + post_b*(2b'-3) + xtalk_b*(2a-3) + 2) >>> 2)

Each table has 64 entries. The tile computes both tables from the taps in
force for the window.

4.2 Branch metrics and parallel minimum
---------------------------------------

For a joint sample (xA, xB) the errors are ``eA[a][a'][b] = |xA -
LA[a][a'][b]|`` and ``eB[b][b'][a] = |xB - LB[b][b'][a]|``. The branch metric
of current pair (a, b) after previous pair (a', b') is::

    BM[a][b][a'][b'] = min(eA[a][a'][b] + eB[b][b'][a], 127)

The trellis state is the pair of subsets of the previous symbols, numbered
s = 2 pA + pB. A transition into next state n = 2 qA + qB can be made by
four parallel symbol pairs, a = 2 hA + qA and b = 2 hB + qB. For each
previous pair (a', b') and each next state n the engine keeps the least of
the four branch metrics and its index h = 2 hA + hB::

    BMmin[a'][b'][n] = min over h of BM[2hA+qA][2hB+qB][a'][b']

A tie goes to the lowest h.

4.3 Add-compare-select
----------------------

Each state s holds a path metric PM[s] and the within-subset bits (wA[s],
wB[s]) of the symbols on its survivor, which resolve the previous pair of
that survivor as a' = 2 wA[s] + pA and b' = 2 wB[s] + pB. In each step and
for each next state n, the four candidates are::

    C[s][n] = (PM[s] + BMmin[a'(s)][b'(s)][n]) mod 512

The winner s* is the lowest-numbered s whose candidate has a wrapped
difference of 0 or less against every other candidate. The new PM[n] is
C[s*][n], the new (wA[n], wB[n]) is (hA, hB) of the BMmin entry that s* used,
and the predecessor of n is s*.

Before step 0 of every window, PM[s] is 0 and (wA[s], wB[s]) is (0, 0) for
every s. Every branch metric is at most 127 and every state can reach every
next state, so the spread of the path metrics after any step is at most 127
and the spread of the candidates at most 254. Both are below the 256 that
the wrapped difference resolves. The model asserts the first bound in every
step.

4.4 Survivor entry and best state
---------------------------------

Each step of each engine produces a 16-bit survivor entry. The entry of next
state n occupies bits [4n+3:4n] as shown in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [4n+1:4n]
     - predecessor s* of state n
   * - [4n+2]
     - new wA[n]
   * - [4n+3]
     - new wB[n]

After step 127 the engine reports its best state, the lowest-numbered n whose
path metric has a wrapped difference of 0 or less against every other.

4.5 Traceback
-------------

Traceback starts at step 127 from the best state. At step t in state n = 2
qA + qB, the entry of step t gives the decided pair a = 2 wA + qA and b = 2
wB + qB from bits [4n+3:4n+2], and the state for step t-1 from bits
[4n+1:4n]. The decisions of steps 111 down to 16 are kept. Steps 127 to 112
only let the traceback converge.

5. Stream, Windows and Schedule
===============================

5.1 Accepted cycles and steps
-----------------------------

A cycle in which ``smp_valid`` is 1, the core is out of reset and the cycle
before was not accepted is an accepted cycle. ``smp_valid`` in the cycle right
after an accepted cycle is ignored and its samples are dropped, so the source
must leave at least one cycle between two valid cycles. The input stage
captures ``smp_data`` at the end of every accepted cycle.

Accepted cycles are counted from 0 after each core reset. Accepted cycle q
grants two steps, 2q and 2q + 1. If accepted cycle q is clock cycle c, the
steps are cycles c + IN_DELAY and c + IN_DELAY + 1. Every unit after the input stage changes state only in
a step. Repeater registers between units run freely and carry the step strobe
with the data. A gap in ``smp_valid`` therefore stalls the block as a whole
and reappears as the same gap in ``dec_valid``. Step 2q writes the samples of
accepted cycle q into the corner-turn.

5.2 Windows
-----------

Window w covers samples 96w - 16 to 96w + 111 as its steps 0 to 127. Steps 0
to 15 (head) let the path metrics converge, steps 16 to 111 give the 96 kept
decisions for samples 96w to 96w + 95, and steps 112 to 127 (tail) let
traceback converge.

Window w goes to the engine of tile w mod 8. The top issues its first
corner-turn read at step ``START(w) = S0 + 16w + (w mod 4)``, and the engine
then receives one 4-sample word every 4 steps. A tile therefore starts a
window every 128 steps, and the offset (w mod 4) spreads the corner-turn
reads to exactly two per step.

5.3 Segments and zero samples
-----------------------------

A sample that a window uses is replaced by zero in both lanes in the head of
a window at position 0 of its segment, and in the tail of the window just
before such a window.

Window 0 after a core reset has position 0. A window whose configuration is
new and changes ``SEGMENT`` to a value N other than 0 (section 6) also has
position 0. Every other window has the position of the window before it plus
1, taken modulo N, where N is the ``SEGMENT`` value of the window's own
configuration. A commit that changes only the taps leaves the positions as
they are. With N = 0 the positions stop mattering, and only window 0 after a
core reset has a zero head.

The equalizer of a die that shares one lane pair among several blocks sends
each block runs of 96 N consecutive symbols, aligned to these segments.
Decisions near a segment joint are then made without samples from the other
side of the joint, instead of with unrelated ones.

5.4 Corner-turn
---------------

A corner-turn word holds 4 samples (56 bits), sample 4i + m of word i in bits
[14m+13:14m], in the low 56 bits of a 64-bit macro word. Word i, taken modulo
512, is stored in bank ``(i + i/8) mod 8`` at address ``(i/8) mod 64``, with
integer division. Step 2q writes words 3q, 3q+1 and 3q+2, which always lie in
three different banks. At step START(w) + 4j (j = 0 to 31) the corner-turn
reads word 24w - 4 + j for window w, or sends a zero word where section 5.3
requires. The reads of one step are at most two, in two different banks.

5.5 Tile feed and tile latency
------------------------------

Each tile receives its words, a step strobe, a load strobe, a start strobe
and the configuration in force over its feed. The feed pipeline of a tile is
a fixed number of free-running register stages. The tile takes the taps on
``cfg_taps`` with ``smp_start``, and the first step of a new window uses the
new levels while the last step of the old window uses the old ones. The tile
presents the survivor entry of window step s with ``srv_valid`` one cycle
after its step number k0 + s + TILE_STEPS, where k0 is the tile step that
carried ``smp_start``. The best state of the engine's last window is held on
``srv_best`` from one step after window step 127 until the next window ends.

5.6 Survivor memory
-------------------

The survivor memory of tile i is one ``fakeregfile_128x64``. Its two halves
of 64 words alternate between the tile's successive windows, half 0 for the
first window after a core reset. Word j of a half holds window steps 2j and
2j+1, as shown in the table below. Each step is written as one masked
quarter-word as its entry arrives.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [15:0]
     - step 2j
   * - [47:32]
     - step 2j+1
   * - [31:16], [63:48]
     - not used

5.7 Traceback schedule
----------------------

The traceback unit of tile i handles window step 127 - m of window w at step
``TB(w) + m``, m = 0 to 111, where::

    TB(w) = S0 + 16w + 128 + TB_BASE + 2i - (w mod 4)

It reads a survivor word every second step and sends one symbol pair and a
strobe per step for steps 111 down to 16. The eight units complete 16-symbol
words in distinct steps modulo 16.

5.8 Reorder buffer and output
-----------------------------

Stream word W holds the decisions of samples 16W to 16W + 15 in the
``dec_data`` format, sample 16W + m in bits [4m+3:4m]. Word W, taken modulo
256, is stored in bank ``W mod 4`` at address ``(W/4) mod 64``. At most one
word is written per step. Output group g is read at step 2(g + D_OUT), the
first step of accepted cycle g + D_OUT. If that accepted cycle is clock cycle
c, group g is on ``dec_data`` with ``dec_valid`` in cycle c + DEC_DELAY + 1,
that is DEC_DELAY cycles after cycle c ends. Hence ``dec_valid`` is the
accepted-cycle pattern delayed by DEC_DELAY + 1 = 5 cycles, from accepted
cycle D_OUT on. The last D_OUT groups of a stream stay inside the block until further
samples are accepted.

5.9 Schedule constants
----------------------

The schedule constants are listed in the table below. They are set in
``rtl/mlse_pkg.sv``, and ``model/schedule.py`` proves the bank and overwrite
rules for them over a whole schedule period.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Name
     - Value
     - Meaning
   * - S0
     - 8
     - step of the first corner-turn read of window 0
   * - TB_BASE
     - 20
     - traceback offset after the window's last step
   * - D_OUT
     - 148
     - accepted cycles from a group's samples to its decisions
   * - IN_DELAY
     - 2
     - cycles from an accepted cycle to its first step (c to c + 2)
   * - DEC_DELAY
     - 4
     - cycles from the end of accepted cycle g + D_OUT to output group g
       (c to c + 5)
   * - TILE_STEPS
     - 5
     - tile steps from a window's start to its first survivor entry

6. Configuration
================

The taps and ``SEGMENT`` are written over AHB-Lite into registers in the
``hclk`` domain. They reach the core only through a commit. A write of 1 to
``CONTROL.COMMIT`` copies them into a hold register and raises a request to
the core. The core takes the held values as its new configuration, applies
them to the next window that it issues, records the index of that window, and
acknowledges. The fabric then copies the window index into ``FIRST_WINDOW``.
``STATUS.COMMIT_PENDING`` is 1 from the commit write until the handshake has
ended. The request reaches the core within 4 ``clk`` cycles after the data
phase of the ``CONTROL`` write ends, and the core applies it at step
START(w) - 3 of the next window w that it issues. COMMIT_PENDING reads 0
within 4 ``clk`` and 8 ``hclk`` cycles after that step.

Neither an AHB write nor ``hresetn`` changes the hold register while a commit
is pending. A write to ``CONTROL`` while a commit is pending gets an ERROR
response and changes nothing. A commit made while the core is in reset stays
pending and is applied to window 0 after the core reset ends. A core reset
during a commit that the core has already applied keeps the new
configuration and ends the commit with the window index from before the reset,
within 1 ``clk`` and 4 ``hclk`` cycles after the core reset asserts. A core
reset that asserts at the edge at which the core applies the commit may
instead leave the commit to window 0 after the reset.
A write to ``CONTROL`` or a read of ``STATUS`` in the transfer right after a
commit write already sees the commit as pending. A commit also
stays pending while no samples arrive, because the core applies it only at a
window start.

The core keeps its configuration through a core reset. After power-up it is
undefined until the first commit, so the configuration must be committed
before the first samples.

7. Resets
=========

7.1 Core reset
--------------

``rst_n`` is asserted asynchronously and may be released at any time. It
clears a two-flop synchronizer at once, and the synchronizer's output passes
through two further flops before any synchronous use, so the core reset
asserts at the second rising ``clk`` edge after ``rst_n`` falls (the third if
``rst_n`` falls inside the setup window of a flop of the reset pipeline) and releases
at the fourth rising edge after ``rst_n`` rises. If ``rst_n`` rises ahead of
a rising edge with setup time, that edge is the first, and ``smp_valid`` is
accepted from the cycle that ends at the fifth rising edge. ``test_mode``
bypasses the synchronizer.

A core reset alone clears every stepped unit, the step count, the window and
window count, the segment count, the survivor half selection and every output
valid flag. ``dec_valid`` is 0 from the third rising edge after ``rst_n``
falls until decisions of the new stream arrive. Samples presented during the
core reset are dropped. The core's configuration is kept. ``STATUS.CORE_RESET``
reads 1 within one ``clk`` cycle and three ``hclk`` cycles of the core reset
asserting, counted to the end of the read's address phase.

7.2 Fabric reset
----------------

``hresetn`` is released synchronously to ``hclk``, as AHB-Lite requires of
the system, and may be asserted at any time. Its assertion passes through a
two-flop synchronizer, so the fabric reset asserts at the second rising
``hclk`` edge after ``hresetn`` falls. Its release acts directly, so a
transfer whose address phase is in the first cycle with ``hresetn`` high is
served.

Between two fabric resets ``hresetn`` must stay high for at least 2
``hclk`` cycles, so that the assertion synchronizer has seen the release
before the next assertion.

A fabric reset alone clears the AHB-Lite slave and the registers to their
reset values. It leaves a commit in flight to complete, leaves the hold
register and the core's configuration unchanged, and does not disturb the
core. A commit that completes while ``hresetn`` is low still updates
``FIRST_WINDOW``. While the fabric reset is asserted, ``ahb_readyout`` is 1 and
``ahb_resp`` is OKAY, and from the next rising ``hclk`` edge ``ahb_rdata`` is
0.

7.3 Both resets
---------------

When both resets are asserted together for at least 8 ``hclk`` cycles, a
pending commit is abandoned. At power-up both resets must be asserted
together for at least that long, because the commit handshake starts in an
unknown state. ``STATUS.CORE_RESET`` follows the core reset with the delay
of section 7.1, so a fabric reset that overlaps the core reset, or begins
within 3 ``hclk`` cycles after it ends, may also abandon a pending commit.
Software that must keep a commit across a fabric reset must therefore wait
until ``STATUS.CORE_RESET`` reads 0. With less than 8 cycles of overlap the
commit is either abandoned or kept.

7.4 Minimum lengths
-------------------

The minimum assertion of each reset is given in the table below. The figure
covers the synchronizers, the reset pipeline and the crossing of
``STATUS.CORE_RESET`` into ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Derivation
   * - ``rst_n``
     - 16 ``clk`` cycles
     - 2 edges to assert, 1 to clear, and 3 ``hclk`` cycles (5.3 ``clk``
       cycles) for the status crossing, with margin
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - 2 edges to assert, 1 to clear, 1 margin
   * - both
     - 8 ``hclk`` cycles overlap
     - core reset to ``hclk`` (about 4 ``hclk`` cycles) before a pending
       commit is abandoned

8. AHB-Lite Slave
=================

The slave serves 32-bit transfers (``ahb_size`` = 2) at word-aligned
addresses in the map of ``doc/interface.rst``. A transfer of another size,
to an unaligned or unmapped address, a write to a read-only register, and a
write to ``CONTROL`` while a commit is pending get the two-cycle ERROR
response and change nothing. Every OKAY transfer completes with no wait
state. ``ahb_burst`` and ``ahb_prot`` are ignored, and each beat of a burst
is decoded alone. A read that follows a write to the same register returns
the register's new value, as Ports and Registers, section 3, reads it.

9. Test
=======

Every flop except the two flops with an asynchronous clear at the head of
the core reset synchronizer is a scan flop (SDFHx1 or larger).
Scan flops are swapped in after floorplan and stitched by placement after
global placement. Chains never mix clock domains and never end on a
synchronizer's first stage. The tile has 4 chains. The top has 16 core
chains, each through two tile chains and a share of the top's own core
flops, and one fabric chain. ``test_mode`` = 1 bypasses the core reset
synchronizer, so that ``rst_n`` drives the core reset directly.

After the clock tree, the top's chains are ordered again
(``flow/mlse_top/scan_order.tcl``). Each chain keeps its length and its
tile segments in their stitched order, and only the top's own flops change
places; a flop changes chains only for a balanced chain end, below. They are taken in the
order of the clock tree: the flops below one tree cell stay together at
every level, from the leaf buffers and clock gates up to the trunk, and the
groups at each level follow a path by placement from the chain's input to
its first tile segment. Two neighbours on one leaf net share their whole
clock path, and the on-chip variation that a crossing sees grows with the
tree below the cell that both ends share. A synchronizer's first stage
never ends a branch or a chain.

In ``shift`` the last top flop of a core chain feeds its first tile
segment, and the tree clocks each tile with the balanced groups, so the
top part of a core chain ends on a flop of a balanced group, not of an
early group of section 10.3. Where the tree order ends on early flops, the
run of balanced flops before them moves behind them. A core chain with no
balanced flop at all takes the balanced flop nearest its first tile
segment from another core chain that keeps one of its own, and gives back
its own flop nearest to that one, so both keep their lengths and no chain
mixes clock domains. The stage logs every such exchange. On run 17's
clock tree one flop changed chains: chain 8, whose 190 top flops all
belong to the input stage, took ``g_feed[4].u_feed.smp_data[34]`` from
chain 10 for ``u_input_stage.capture_data_q[162]``.

A crossing is a link from a top flop to a flop on another clock net or to
a tile. Its hold slack is timed without buffers at SS and FF on placement
parasitics, with the constraints of the repair that follows. A crossing
with less than 15 ps gets a lock-up latch (DLLx1, transparent while its
clock is low), placed beside the launching flop and clocked from its net.
The capture pin is then held by the falling edge, half a period after the
launch. The 15 ps are the repair's hold margin of 10 ps and 5 ps for the
drift of shift-path hold slack from placement to global-route parasitics.
In the tree order's build below, 2,502 flop SI and latch D pins had less
than 25 ps after the repair and the same driver after global route, and
all but 3 of them lost less than 5 ps there (the worst 8.7 ps). A latch
adds no position to its chain.
The stage writes the chains in their new order to
``build/mlse_top/reports/scan_chains_cts.txt``, which the scan shift check
reads, and every crossing to ``scan_crossings.txt`` beside it. The chain
report of global placement keeps the stitched order.

The table below compares the chains on run 15's clock tree as stitched and
as ordered by the tree. The stitched figures come from that clean build of
``5b24d24`` at 8 threads, whose crossings were timed by the stage with its
ordering and latches left out. The tree order's come from ``make
global-route-top THREADS=4`` on that build's clock tree. Hold buffers are
counted by ``scripts/hold_buffers.py`` in its class shift path (SI).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Stitched order
     - Tree order
   * - links within one clock net, worst hold
     - 1,501, 14.1 ps
     - 2,676, 14.3 ps
   * - crossings between clock nets
     - 1,711
     - 536
   * - crossings into a tile, worst hold
     - 16, 25.9 ps
     - 16, 21.4 ps
   * - links from a ``scan_in`` port, worst hold
     - 17, -14.3 ps
     - 17, -65.5 ps
   * - crossings under 15 ps of hold
     - 1,219
     - 276
   * - lock-up latches
     - none
     - 276
   * - scan wire, pin to pin
     - 8,975 um
     - 9,295 um
   * - hold buffers on shift paths, ``cts_repair`` (behind a port)
     - 795 (3)
     - 13 (9)
   * - hold buffers on shift paths, global route (behind a port)
     - 877 (4)
     - 13 (9)

A chain's first flop is the one nearest its ``scan_in`` buffer in tree
order, whatever its clock arrival, so the port links take most of the
remaining hold buffers on shift paths.

10. Floorplan
=============

10.1 Tile
---------

The tile is a square of 81.27 um, whose 79.11 um core is inset by four rows
(1.08 um) on every side (section 11.1). All 138 signal pins lie on M5 at the
north edge of the tile's own frame, which faces the spine in both rows of
the top. The shared pins (``clk``, ``rst_n``, the strobes, ``cfg_taps`` and
the scan pins) take the middle fifth of the edge, with ``clk`` between the
two halves of the taps. The engine's ``smp_data``, ``srv_data`` and
``srv_best`` pins take the rest of the edge, 6% clear of each corner. Every
pin sits on an M5 track clear of the M5 straps (``flow/mlse_tile/pins.tcl``).

Before global placement, ``flow/mlse_tile/bitslice.tcl`` places the
engine's add-compare-select registers (576 BMmin, 36 path-metric, 16
survivor-entry and 16 survivor-pick flops) in bit-ordered columns, one bank
per next state, and holds them there while the logic is placed around them.
After detailed placement the report of ``flow/mlse_tile/bitslice_report.tcl``
must show each of the 644 registers within 2 um of its planned site.

The tile uses M1 to M6. Signals are routed on M2 to M6 and clocks on M4 to
M6, so that the top can run M7 over the tile. Tap cells are placed every
25 um. The layers of the tile's power grid are listed in the table below
(``flow/mlse_tile/pdn.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - row
     - rails along the cell rows
   * - M5
     - 0.12 um
     - 5.4 um
     - vertical straps
   * - M6
     - 0.288 um
     - 5.4 um
     - horizontal straps, which are also the tile's supply pins

10.2 Top
--------

The top is 365.09 um wide and 237.87 um high (1.53:1, section 11.2). The
tiles stand in two rows of four. ``u_tile0`` to ``u_tile3`` form the south
row at R0 and ``u_tile4`` to ``u_tile7`` the north row at MX, so that every
tile's pin edge faces the spine between the rows. Tile k lies in column
k mod 4, counted from the west. The channels between the tiles are at most
10 um wide, and the margins to the die edge are 5 um.

The spine is 65.07 um high. Its twenty SRAM macros stand upright in one row,
centred on the spine's mid-line, in ten face-to-face pairs around 12 um pin
channels. The west macro of each pair is mirrored (MY), so that both pin
edges face the channel. The row leaves logic bands north and south of it for
the top's own cells. The pairs are listed from west to east in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Pairs
     - Macros
     - Master
   * - 1, 2
     - survivor memories of ``u_tile0`` and ``u_tile4``, then of ``u_tile1``
       and ``u_tile5``
     - ``fakeregfile_128x64``
   * - 3 to 6
     - corner-turn banks 0 to 7, two to a pair
     - ``fakeregfile_64x64``
   * - 7, 8
     - survivor memories of ``u_tile2`` and ``u_tile6``, then of
       ``u_tile3`` and ``u_tile7``
     - ``fakeregfile_128x64``
   * - 9, 10
     - reorder banks 0 to 3, two to a pair
     - ``fakeregfile_64x64``

The order follows the data. The samples enter at the west end, the
corner-turn banks lie at the centre within reach of every tile, and the
reorder banks lie at the east end next to the decision pins. A tile's
survivor memory is found from the netlist as the ``fakeregfile_128x64`` that
its ``srv_*`` outputs reach first (``flow/mlse_top/floorplan.tcl``).

The top's pins are placed on three edges, as given in the table below
(``flow/mlse_top/pins.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 30

   * - Edge
     - Pins
     - Count
     - Place
   * - west
     - ``smp_valid``, ``smp_data``
     - 169
     - within the spine's height, on M4
   * - east
     - ``dec_valid``, ``dec_data``
     - 49
     - within the spine's height, on M4
   * - south
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``ahb_*``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 133
     - in the middle channel, between ``u_tile1`` and ``u_tile2``, on M5
       and M7

Signals use M1 to M7, with M7 running over the tiles for the nets from the
south edge. M8 and M9 carry power only. The layers of the top's power grid
are listed in the table below (``flow/mlse_top/pdn.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - row
     - rails in the spine and the channels
   * - M5, M6
     - 0.12 um, 0.288 um
     - 5.4 um
     - straps as in the tile. Each register file has M5 straps of its own
       at a 1.8 um pitch on its M4 supply bars, joined to M6.
   * - M7
     - 0.544 um
     - 10.8 um
     - straps across the whole core, joined to the M6 supply pins of every
       tile
   * - M8, M9
     - 1.8 um
     - 6 um
     - mesh under the bumps, as dense as the deck's 2 um width limit and
       1 um spacing of wide straps allow. M9 holds the top's supply pins.

The die's bumps are taken as one VDD and one VSS bump every 50 um in each
direction, staggered, each on a 16 um pad. The 6 um pitch of M9 puts two
or three straps of each net under every pad, and the static IR-drop check
feeds each bump at several points on the M9 straps under its pad.

10.3 Clocking
-------------

``clk`` and ``hclk`` enter on the south edge through the middle channel.
``clk`` clocks the eight tiles (3,030 flops each) and 3,037 flops of the
top, and ``hclk`` clocks the 194 flops of the AHB-Lite slave and its
registers (scan chain reports of the placed levels). The two clocks meet
only in the commit handshake and the status crossing, each through two-flop
synchronizers. Synthesis inserts an
ICGx1 clock gate for each register group with an enable (9 in the tile and
110 in the top, ``make synth-tile`` and ``make synth-top``), and the SE pin
of every gate is driven by ``scan_en`` so that shift reaches every flop.

Each tile carries its own tree from its ``clk`` pin, built with BUFx4 to
BUFx12f buffers and M5 wire estimates. Two BUFx2 delay buffers ahead of the
branch-metric clock gate clock the ``bm_min_q`` registers about 36 ps after
the error registers that feed them. Both groups' clock paths part at the
root, so that OCV takes about 38 ps between them at SS, and the branch
metrics still reach the add-compare-select loop ahead of the survivor pick
(review R58). The tile's views record, for each
corner, the mean latency of its registers from ``clk`` (175.6 ps at SS,
131.3 ps at TT and 106.2 ps at FF in run 12, ``make views-tile``) beside the timing
model, whose clock tree paths give the shortest and longest latencies. The
views are written with these rules:

* one corner to a session, because a model written with several corners
  loaded carries the slow corner's clock-to-output at every corner;
* from the tile's own extraction, read back into the timer, since
  ``extract_parasitics`` alone does not annotate it (up to run 11 the views
  had no wire delay, and the mean latency read 80.3 ps at FF);
* from constraints without a driving cell on the ports, which
  ``write_timing_model`` would fold into every arc, and with the edge at
  ``clk`` that the top's tree delivers (16, 13 and 11 ps at SS, TT and FF;
  the top's stage timing reports the delivered edge in every run);
* with the derates in every input check: ``write_timing_model`` sets the
  SDC's derates aside while it measures the checks, and
  ``flow/common/model_checks.tcl`` adds their share, about 8 ps of hold on
  a tile input at FF;
* at TT and FF, where hold binds, with each output's earliest arrival and
  fastest edge timed again at every load of its table, without the derates,
  which the top applies, and then 6 ps (TT) and 5 ps (FF) earlier.
  ``write_timing_model`` times each output once, at the SDC's 10 fF, and
  adds the output driver's own delay from the port's net to each load of
  the table, so its tables count the load twice. Those tables moved by one
  shift to the earliest arrival, as up to run 14, read the top's hold from
  a tile output up to 5.1 ps better than flat timing at FF and 7.7 ps at
  TT. With every load timed, the model still read up to 3.8 ps better at
  FF and 4.6 ps at TT, because the top's wire behind an output shields part
  of its load, which a lumped load at the port cannot show, and because the
  top's tree delivers a faster edge at ``clk`` than the views take (9.1 to
  10.2 ps at FF). The margins cover these figures with about 1 ps to spare
  after the top's early derate of 0.95, for the changes that the hold
  repair makes to the top. The figures were measured by
  ``scripts/model_hold.tcl`` on the detailed route of a build of commit
  ``5b24d24`` before its hold repair. On run 15's final layout, with
  sign-off's extraction, the views read hold 1.1 to 3.1 ps worse than flat
  timing at the tile outputs at FF and 1.1 to 3.5 ps at TT, at none of the
  1,088 tile pins better. ``make signoff`` runs the same script on the
  final layout, and it fails where the model reads better than flat timing
  at any tile pin;
* with ``write_timing_model``'s latest arrival in the SS model, for setup.
  At TT and FF the top's setup from a tile then reads early by the
  outputs' spread, against more than 200 ps of setup slack there.

The top's ``clk`` tree is planned from the floorplan and built by
``flow/mlse_top/cts.tcl``, which finds every object by query. Its loads are
the 100 clock gates of the top, 29 ungated flops, the eight tiles and the
20 register-file macros. Each part of the tree is described in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Construction
   * - Leaf trees
     - The tree builder makes the tree below each clock gate that drives
       more than one register, and the whole of ``hclk``. A gate that
       drives a leaf tree is sized from ICGx1 to ICGx3.
   * - Root
     - A BUFx16f at the ``clk`` pin on the south edge, one halfway up the
       middle channel and one at the spine's centre, on a trunk line 6 um
       inside the spine's south edge, clear of the macros.
   * - Trunk
     - BUFx16f buffers split the spine's width into equal halves five
       times below the centre, so that each of the 32 taps lies at the
       same depth and wire length from the centre. A tap (BUFx12f) sits at
       the mean height of its loads and drives the clock gates of its
       11 um column, each register-file macro through a BUFx12f beside its
       two clock pins, and its ungated flops through one BUFx12f.
   * - Channel
     - The gates in the middle channel (commit core and scheduler control)
       hang from the centre through one buffer.
   * - Tiles
     - Each tile's ``clk`` pin is driven by a BUFx16f on the trunk below
       it, fed from the first level under the centre, which is the
       earliest point that reaches both rows without a stub on the trunk.
       A north tile's pin lies 60 um from the trunk, and that run alone
       gave 67 ps of slew at the pin at TT, so a BUFx12f beside the pin
       drives it.
   * - Balancing
     - Each group of registers is timed at SS on placement parasitics: a
       clock gate with its leaf tree, a register-file macro, a tap's
       ungated flops, and a tile, whose arrival is its ``clk`` pin plus
       the tile's mean latency. The latest group before balancing sets the
       target, and a group's goal is the target less its advance (below).
       Every group but the tiles gets as many BUFx2 delay buffers ahead of
       its clock pin as make up the difference to its goal, at about
       18 ps each, in at most six rounds. In the first round, the buffers
       that every group on one tap needs go ahead of the tap instead, so
       that paths between those groups share them. The target stays
       fixed, so that a buffer's overshoot never raises it. Each tile is then
       brought to the mean arrival of the top registers that launch into
       it or capture from it (``flow/mlse_top/tile_ports.tcl``, the same
       registers as the flow's tile balance report), one delay buffer a
       round while it is early by more than half a buffer (19.9 ps at
       SS). A tile's delay buffers go ahead of the buffer that drives its
       pin, since a BUFx2 driving the pin itself takes about 34 ps at SS
       and leaves the pin a slow edge.

Two kinds of group are clocked ahead of the target by whole delay buffers
(``flow/mlse_top/schedule.tcl``, found by query), as listed in the table
below. Each advance is taken from the slack on both sides of the group in
run 15, the build of release 1.0 on its clock-repaired database, where
every group still stood at the target. At 1066.7 ps it was derived again
from run 21's tree before hold repair, with the advances in place, and
both stay (second table below). A delay buffer moves a clock pin by
about 18 ps at SS and 11 ps at FF, since the tree's delays at FF are 0.62
of those at SS (mean register latency 241.9 and 390.4 ps).

.. list-table::
   :header-rows: 1
   :widths: 18 24 12 46

   * - Group
     - Members
     - Advance
     - Derivation (run 15, placement parasitics)
   * - Register files
     - every hard macro but the tile, by the group of its clock pins
     - 5 buffers, 90 ps at SS
     - Each input carries 50 ps of library hold and 8 ps of
       uncertainty. The worst input read -30.7 ps of hold at FF before
       repair, so 40.7 ps at FF (66 ps at SS) reach the 10 ps margin;
       291 inputs took 732 hold buffers. Setup into the macros was at
       least 468.6 ps at SS and hold out of them at least 147.5 ps at
       FF, so both keep more than 90 ps after the advance.
   * - Input stage
     - the registers whose D pin the sample ports reach, and the
       registers that those feed
     - 2 buffers, 36 ps at SS
     - The sample ports' minimum input delay of 0 counts from the mean
       arrival, against a capture register whose whole clock path is
       derated late: -52.3 ps of hold at SS and -41.6 ps at FF before
       repair, about 970 hold buffers. The capture registers are port
       registers, so the advance stays inside the ``clocks`` check's
       56.5 ps window with their own spread. The registers that they
       feed move with them, so that the transfer between the two keeps
       its hold. Setup into either set was at least 507 ps at SS.

The schedule at 1066.7 ps is checked against run 21's tree before hold
repair (``scan_order.odb``, placement parasitics) in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Group
     - Run 21, 1066.7 ps
   * - Register files
     - Setup into the macros is at least +317.1 ps at SS, and hold out of
       them at least +107.4 ps at FF, so both keep more than the 90 ps
       of the advance. Their inputs' hold is +21.3 ps at FF, above the
       10 ps margin, so a smaller advance would bring hold buffers back.
   * - Input stage
     - Hold from the sample ports is -27.7 ps at FF and -25.0 ps at SS,
       and setup from them at least +199.4 ps. A third buffer would move
       the capture registers 18 ps further from the mean, past the 53.3 ps
       window (5% of 1066.7 ps) that the port registers' own spread of
       about 28 ps at SS leaves room for, so the advance stays at two and
       hold repair covers the rest: 673 buffers behind the sample ports in
       run 21, against 526 in run 18.

The tree must meet the following targets at SS, TT and FF in both modes:
every port register within the ``clocks`` check's window of 5% of the
period from the mean (53.3 ps at 1066.7 ps, 56.5 ps at 1129.4 ps), the skew of the balanced groups' flops under 70 ps at SS on the
flow's own report, each early group within one delay buffer of its goal,
each tile's mean register arrival within 20 ps of the top registers that
feed it, and a clock-pin slew under 60 ps at TT. In ``func`` those are the
tile's port registers; in ``shift`` they are the last top flops of the
chains that enter the tile, which section 9 takes from the balanced groups.
The flow's stage report (``flow/mlse_top/stage_timing.tcl``) times both
with the tree's arrivals: OpenSTA passes no clock through a clock gate
whose SE pin is held at 1, so in ``shift`` it takes those arrivals with
``scan_en`` at 0.

The flow repairs hold at the slow and the fast corner together. The
margins are 10 ps at the top's clock tree and global route, 10 ps in the
routed top's own repair when its hold is negative, and 10 ps in the tile
(section 11.5).

The top's hold repair uses the kit's LVT delay cells HB1xp67 to HB4xp67
(``flow/mlse_top/hold.tcl``), which the platform bars with every other
``*xp*`` cell to ease congestion. Without them the hold buffer is a BUFx2 of
about 12 ps at FF. HB4xp67 gives about 30 ps at FF and 52 ps at SS for 1.4
times the area, so a hold miss takes fewer cells: on the tree of run 28 the
repair at the clock tree and global route put in 447 and 23 HB4xp67, where
run 28 had put 995 and 74 BUFx2. The top's logic fills under a tenth of its
core, so the cells' small pins cost no routing room. They are freed for the
hold repair alone, so setup and electrical repair keep the platform's cells,
and the tile, whose core stands at the top of its utilization window,
does not use them.

11. Sizes and Margins
=====================

11.1 Tile
---------

The tile of one engine came out of synthesis with the counts in the table
below (flow settings of ``flow/mlse_tile/config.mk``,
``runs/01_tile_sizing.rst``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Synthesis
   * - cells
     - 29,329
   * - logic cells (without buffers and ties)
     - 28,856
   * - flops
     - 3,030
   * - cell area
     - 3,655.4 um2

The scan swap after floorplan replaces the 3,030 flops with SDFH scan flops
and raises the cell area to 3,876.4 um2 (``flow/mlse_tile/floorplan.tcl``).
The core side is the square root of that area over the starting utilization
of 62%, rounded up to whole rows of 0.27 um. The die adds four rows on each
side, which keeps the pins clear of the strap ends at the core edge::

    core = sqrt(3,876.4 / 0.62) = sqrt(6,252.3) = 79.07 um, 293 rows = 79.11 um
    die  = 79.11 + 2 x 4 x 0.27                                        = 81.27 um

The placed utilization after scan insertion is 3,876.4 / 79.11^2 = 61.9%
(``runs/02_tile_placement.rst``).

The outline is frozen since, and ``flow/mlse_tile/floorplan.tcl`` holds the
293-row core whatever the cell area. The RTL of the 937.5 MHz grade
(section 12.4) came out of synthesis with 29,542 cells, 28,760 logic cells,
3,030 flops and 3,705.8 um2, and 3,926.7 um2 after scan insertion, so its
start utilization is 3,926.7 / 79.11^2 = 62.7% (run 21). The start
utilization must stay within 61% to 63%, which the floorplan check holds
(``scripts/check_floorplan.py``). From version 1.3 it counts the spare
cells as well (section 11.7).

11.2 Top outline
----------------

The outline holds four tiles and three channels across, with a margin on
each side, and two tiles and the spine from south to north::

    width  = 2 x 5 + 4 x 81.27 + 3 x 10 = 365.08 um
    height = 2 x 5 + 2 x 81.27 + 65     = 237.54 um

``flow/mlse_top/floorplan.tcl`` holds the north and south margins and the
spine to whole rows (5.13 um and 65.07 um) and the tile origins to the
placement grid, with the channels rounded down. The outline comes to
365.09 x 237.87 um, an aspect ratio of 1.53. The core lies inside margins
of 5.184 um (12 placement-grid steps) east and west and 5.13 um (19 rows)
north and south, and is 354.73 x 227.61 um.

11.3 Spine
----------

The 65.07 um spine holds the 33.6 um high ``fakeregfile_128x64`` with a
logic band of 15.7 um on either side, and the 28.0 um high
``fakeregfile_64x64`` with 18.5 um. The macro row is
10 x (2 x 8.36 + 12) = 287.2 um long. It starts and ends 12 um inside the
core, which leaves room for the input and output stages and about 331 um for
the row, and the remaining 44 um are spread evenly between the pairs (about
4.9 um each). The spine without its macros has about 18,000 um2 for the
top's own logic, which took 1,650.5 um2 at synthesis (``make synth-top``),
so the top's cells can be placed near the macros that they serve.

11.4 Pins
---------

The tile's 138 signal pins share its 81.27 um north edge with about 1,690 M5
tracks at a pitch of 0.048 um. The top's 169 sample pins lie within the
65.07 um height of the spine, which has 1,355 M4 tracks at 0.048 um and
1,016 M6 tracks at 0.064 um. The 133 south pins lie in the 10 um middle
channel on M5 and M7 (about 360 tracks).

11.5 Port budgets
-----------------

The top's port budgets are listed in the table below. They bind in
``func`` and ``shift`` (``signoff/mlse_top.limits.toml``,
``signoff/mlse_top.toml`` and ``constraints/mlse_top.sdc``). The samples and decisions are registered at
the edge, and the AHB slave registers its response.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - Ports
     - Clock
     - Delay outside
     - Reason
   * - ``smp_valid``, ``smp_data``
     - ``clk``
     - 450 ps in
     - the equalizer abuts
   * - ``dec_valid``, ``dec_data``
     - ``clk``
     - 510 ps out
     - the FEC lies farther off
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1.0 ns in and out
     - system bus
   * - ``scan_in``, ``scan_out``
     - ``clk`` (0 to 15), ``hclk`` (16)
     - 50% of the period
     - test controller

Every tile port except ``clk`` is registered just inside the tile. The
tile's input and output delays give the top 65% of the ``clk`` period
(``constraints/mlse_tile.sdc``), which at 1066.7 ps gives::

    top side  = 0.65 x 1066.7 ps     = 693 ps     (1129.4 ps: 734 ps)
    tile side = 1066.7 ps - 693 ps   = 373 ps     (1129.4 ps: 395 ps)

The tile's 373 ps hold one port flop and a buffer: in run 21 the tile's
worst input path kept +134.7 ps and its worst output path +173.3 ps at SS
within them. The top's 693 ps cover the launching or capturing flop and up
to about 200 um of buffered spine wire. A longer top route gets a repeater
stage, which the feed latency absorbs (section 5.5).

The placed tile has the timing margins given in the table below, at SS with
placement parasitics and ideal clocks (``runs/02_tile_placement.rst``). They
are not yet routed figures.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Margin
   * - setup WNS, ``func``
     - +34.0 ps (branch-metric adder into ``bm_min_q``)
   * - add-compare-select loop, ``func``
     - +99 ps
   * - hold WNS, ``func``
     - +10.9 ps
   * - setup WNS, ``shift``
     - +3,293 ps
   * - SLVT share
     - 6.1% of 29,573 cells, against at most 32%

Routed and extracted, the tile keeps +21.9 ps of setup at SS, +9.9 ps of
hold at SS and +0.8 ps at FF (``runs/08_signoff_first_pass.rst``).

At 1066.7 ps, with the RTL and flow of release 1.2, the placed tile has
these margins at SS with placement parasitics and ideal clocks (run 21,
detailed placement): the branch-metric minimum +104.3 ps, the
add-compare-select loop +68.4 ps, the level table +116.2 ps and the level
sums +46.5 ps. Routed and extracted it keeps +53.8 ps of setup at SS,
+21.9 ps of hold at SS and +7.2 ps at FF (run 21).

Each level's hold margin follows from the measured difference between the
flow's timing and sign-off's. On the same routed database the flow's
extraction and sign-off's agree: the tile reads +0.8 ps of hold at FF in
both (run 08), and the top -2.3 ps in both (run 09). The differences come
before that, and each margin is set to cover them:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Margin
     - Difference that it covers
     - Measured
   * - tile, 10 ps at clock tree and global route (6 ps up to release
       1.1)
     - global-route estimate against extraction, and the tile alone
       against flat timing of both levels
     - +6.0 to +0.8 ps (runs 05 and 08); +0.8 to +0.7 ps (run 09); a 6 ps
       margin left +0.8 ps at FF in runs 18 and 19
   * - tile, setup to 20 ps at clock tree and global route
     - the repair stops at zero slack, and the global route reads the
       longest paths up to 53 ps slower than placement
     - +11.3 ps at global route without the margin, +27.0 ps with it
       (run 20)
   * - top, 10 ps at clock tree and global route
     - global-route estimate against extraction
     - +9.3 to -8.9 ps on register-file inputs (run 07)
   * - top, repair to 10 ps after the detailed route while hold is
       negative or a pin breaks the slew or capacitance limit
     - the reroute of the nets that the repair changed; the tile's models
       need none, since they read hold no better than flat timing
     - a path repaired to 10 ps read 0.1 ps after the reroute (run 15),
       and a full reroute moved a path by 7.4 ps (run 09); the models
       read 1.1 to 3.1 ps worse than flat timing at the tile outputs at
       FF, and 2.0 to 12.4 ps worse at the inputs (section 10.3, run 15's
       final layout)

The top's repair after the detailed route runs up to three rounds, while
its own extraction reads negative hold or a slew or capacitance violation,
and the stage after it fails on any negative slack at SS, TT and FF. A
round repairs the electrical violations and then hold to the 10 ps
margin: run 18's route left 12 pins up to 6.8 ps over the 320 ps slew
limit and no negative hold, and its one round added 3 buffers for slew and
79 for hold (review R56). Up to run 15 the floor was 5 ps,
because the tile's models read hold up to 5.1 ps better than flat timing
at the tile outputs (section 10.3 gives the cause). Up to run 11 the
tile's views carried no wire delay, their input checks no derates and
their outputs only the latest arrival, so the top read hold at the tiles'
ports up to 26.5 ps better than flat timing, which missed by 1.6 ps at FF
(run 11).

11.6 Power and IR drop
----------------------

The static IR-drop limit of 3% per rail is shared out as 0.5% in the tile
and 2.5% at the top, because the drops of the two levels add
(``signoff/mlse_tile.limits.toml``, ``signoff/mlse_top.limits.toml``).
The macros are taken as 1.1 mW for each ``fakeregfile_64x64`` and 1.8 mW for
each ``fakeregfile_128x64`` (``signoff/mlse_top.limits.toml``), which gives
12 x 1.1 + 8 x 1.8 = 27.6 mW for the twenty macros. In the workload a tile
draws 11.64 mW and the block 230 mW. The tile drops 0.36%. The first
routed top dropped 4.66% (``runs/08_signoff_first_pass.rst``), and 2.06% on
VDD and 2.60% on VSS once every row reached an M5 strap and each register
file had straps of its own (``runs/09_top_grid_fix.rst``). The VSS bumps
stand 25 um off the VDD bumps, so the spine's west end is fed 35 um further
through the mesh on VSS. With M8 and M9 straps of 1.8 um at a 6 um pitch the
top drops 1.38% on VDD and 1.62% on VSS, and both levels together 1.65% and
1.98% (run 11). These are estimates: sign-off adds the limits' macro power
to the 4.9 mW that each register file's Liberty gives at the workload's
activity, so it counts 125.6 mW for the twenty macros.

11.7 Spare Cells
----------------

Both levels carry groups of spare cells for a late fix of the logic in
metal only. The groups are placed and fixed by the ``spares`` stage,
after the tile's bit-slice registers and the top's power grid and before
global placement, so that the placer works around them
(``flow/common/spares.tcl``). Each group is one run of abutted cells in a
row, 5.13 um long, with the mix in the table below. The cells are the
flow's own sizes, because the flow keeps the ``*xp*`` cells out, and the
kit has no two-to-one mux, so an AO22 with a spare inverter on its select
serves as one.

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 24

   * - Kind
     - Cell
     - Per group
     - Pins
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - D, SI, SE tied low, CLK on the tree
   * - inverter
     - ``INVx1_ASAP7_75t_L``
     - 2
     - A tied low
   * - NAND
     - ``NAND2x1_ASAP7_75t_L``
     - 2
     - inputs tied low
   * - NOR
     - ``NOR2x1_ASAP7_75t_L``
     - 2
     - inputs tied low
   * - XOR
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - inputs tied low
   * - AOI
     - ``AOI21x1_ASAP7_75t_L``
     - 1
     - inputs tied low
   * - OAI
     - ``OAI21x1_ASAP7_75t_L``
     - 1
     - inputs tied low
   * - select
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - inputs tied low
   * - tie
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     - drives the group's inputs

Every input of a group is on the net ``spare_NAME_low`` of the group's tie
cell, and every output is open. The instances are named
``spare_NAME_KIND`` or ``spare_NAME_KIND_INDEX``, fixed in place and marked
not to be touched, so that no later step sizes, moves or removes them. The
flops get that mark after the clock tree, because the tree builder stops on
a sink that is not to be touched.

The spare flops are clocked from the tree like the design's registers, at
the top from ``clk`` except the two groups of the middle channel, which
take ``hclk`` beside the AHB-Lite registers. A metal-only fix cannot add a
branch to the clock tree without changing the tree, so a flop that is not
on it would be of no use. In the tile and on ``hclk`` the tree builder
balances them as sinks. On the top's ``clk`` tree each hangs on a
``BUFx4`` of its own beside it, outside the balanced groups, because the
channel spares stand up to 91 um from the nearest tap of other flops
(run 27). A fix that uses such a flop must therefore check its clock
arrival against the registers it talks to. SI and
SE are tied low, so a spare flop holds 0, and the spare flops are on no
scan chain. A fix that uses one leaves it out of test unless the fix also
threads it into a chain. The scan flop has no reset pin, and the design's
registers have synchronous resets in logic, so a fix gives a spare flop
its reset through a spare gate on D.

The table below gives the groups of each level. In the tile they sit on
the north strip beside the scheduler interface and the output control,
beside the window control and the add-compare-select columns, and down both
datapath sides. At the top they sit along the spine's lower band by the
input stage, the trace control and the scheduler, above each gap between
register files by the feeds, at the spine's ends by the input stage and
the reorder control and output stage, in the middle channel by the AHB-Lite
registers and the commit core, and at the far ends of every channel.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 50

   * - Level
     - Groups
     - Cells
     - Sites (``flow/mlse_tile/spares.tcl``, ``flow/mlse_top/spares.tcl``)
   * - tile
     - 12
     - 132 and 12 ties
     - ``n0`` to ``n2`` north strip, ``c0``, ``c1`` centre, ``w0`` to
       ``w2`` and ``e0`` to ``e2`` datapath sides, ``s0`` south
   * - top
     - 25
     - 275 and 25 ties
     - ``l0`` to ``l7`` lower spine and ends, ``u0`` to ``u9`` upper
       spine, ``a0``, ``a1`` middle channel (``hclk``), ``s0``, ``s1``,
       ``n0`` to ``n2`` channel ends

The count follows from room in the tile. The start utilization must stay
inside 61% to 63% (section 11.1), and 3,926.6 um2 of cells after scan
insertion leave 16.2 um2 below 63% of the 6,258.4 um2 core. A group's
logic cells take 1.341 um2, so 12 groups fit and the start utilization is
3,942.7 / 6,258.4 = 62.999%. That is 132 cells, 0.45% of the tile's
29,541. The top has room to spare, and its 275 cells are 2.5% of its
10,917, set by the reach below rather than by room.

The reach of the spares is bounded by the detour that a fix can afford. A
fix of control logic joins a spare gate to logic that stands up to a
distance d away, which adds about 2d of wire on the path. At SS an x1 gate
pays 2.23 ps for each micron of d: a chain of ``INVx1``, ``NAND2x1`` and
``INVx1`` with 0.173 fF/um of wire on both inner nets takes 36.0 ps with
none, 103.2 ps at 30 um and 145.2 ps at 50 um (OpenSTA on the LVT SS
library). The detour may take a tenth of the period at SS, 106.7 ps at
1066.7 ps, so d must stay within 106.7 / 2.23 = 47.8 um, and the bound is
47 um from every row site to the nearest spare of each kind, at both
levels. The control logic outside the add-compare-select loop has at least
147.7 ps of setup slack at SS in the tile (``step_q``) and 155.5 ps at the
top (the input stage's clock-gate enable) in run 22, so a fix at the bound
still leaves 41 ps. The add-compare-select select (53.8 ps in run 22) has
the two centre groups of the tile within about 10 um of its registers.

12. Verification
================

A bit-exact Python model (``model/``) of the detector and the schedule comes
before the RTL and generates the testbench vectors in ``tests/cases/``. The
top testbench is self-checking against them, has at most twelve runs, and
takes under 40 seconds in all. Its sustained workload prints ``FIGURE
engine_throughput`` and ``FIGURE block_throughput``. A run selects its test
with ``+test=NAME``, or several tests joined by commas, which then run in
order in one simulation and each begin with a power-up of both resets. The
tests are listed in the table below. The last run of both levels is
``+test=window_start,minimum_crosstalk,minimum_survivor_tie +seed=12``,
because sign-off allows no thirteenth run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - What it drives and checks
   * - ``workload``
     - sustained traffic at full rate, case ``nominal``, and the throughput
   * - ``gaps``
     - random gaps in ``smp_valid`` with junk in the ignored cycles, then a
       long stop and a restart
   * - ``core_reset``
     - ``rst_n`` alone at its minimum length in mid-traffic
   * - ``fabric_reset``
     - ``hresetn`` alone at its minimum length in mid-traffic, and in each
       ``hclk`` cycle around the end of a commit at full rate
   * - ``resets``
     - both resets from a random start, then both at their minimum length
       in each ``hclk`` cycle of a commit
   * - ``commit``
     - commits in mid-traffic, ``hresetn`` in each ``hclk`` cycle of a
       commit and tap writes in every cycle of one, case ``commit``
   * - ``core_commit``
     - a commit during a core reset alone, then ``rst_n`` in each ``hclk``
       cycle of a commit
   * - ``ahb``
     - register access, reset values and every ``ERROR`` case
   * - ``segment``
     - segment runs with zero heads and tails, case ``segment``
   * - ``stress``
     - saturating levels and two tap sets, case ``stress``
   * - ``segment_commit``
     - ``SEGMENT`` changed by commit in mid-traffic, case
       ``segment_commit``
   * - ``window_start``
     - the start state of each window after every predecessor and index
       at the last step of the one before, case ``window_start``
   * - ``minimum_crosstalk``
     - a step into state 3 decided only by the compare of parallel symbols
       1 and 2 in the branch-metric minimum, case ``minimum_crosstalk``
   * - ``minimum_survivor_tie``
     - a survivor tie into state 2 decided by the low bit of the least
       branch sum, case ``minimum_survivor_tie``

Both minimum tests commit the case's one configuration before the first
samples and send every sample at full rate with no gap. Every decided
group is checked against the model's file, together with ``dec_valid``,
the commit status and ``FIRST_WINDOW`` = 0. The two case folders hold
their configuration twice (``config.hex``, ``expected_0.hex`` and
``expected_1.hex``), because the testbench reads two configurations from
every case.

Case ``minimum_crosstalk`` comes from ``model/gen_minimum_case.py``. Its
taps (40, 12, 16, 36, 10 and 14) have crosstalk of about 40% of the main
taps and saturate no level. Every eighth sample sends the pair (1, 2) and
then (1, 3), so that the decided path passes a step into state 3 whose
least branch sum is decided only by the compare of parallel symbols 1 and 2
in ``mlse_engine_minimum``. With nominal taps no sample gives that order of
the four sums.

Case ``minimum_survivor_tie`` comes from ``model/gen_minimum_tie_case.py``
and uses the same taps with ``main_a`` = 41. Every eighth sample sends the
pair (0, 3) and then (3, 0), and lane A of the first of the two samples is
raised by 17. The sent path and the path with (1, 3) in its place then
reach state 2 with equal path metrics, and state 1 wins the tie as the
lower state. A least branch sum one too high after (0, 3) hands the tie to
state 3 and changes a kept decision. Note that the four sums of one
minimum unit differ by sums of the main and crosstalk taps while no level
saturates. With even main and crosstalk taps they all have one parity, so
the low bit of the selected sum does not depend on which sum is selected.

The project's own checks cover what the sign-off command does not measure.
``scripts/scan_shift.py`` shifts patterns through every chain of a level's
final netlist and checks each chain's length, inversion and flop order.
``scripts/xcheck`` starts the top's final netlist with every flop unknown
and fails if a control output or a register's reset value is unknown or
wrong once both resets have ended. Flat timing of both levels, the SLVT
share, utilization, outline and channels, the IR-drop sum of both levels
and the bit-slice report are run by ``make signoff`` as well, and so are
the SBY proofs that the top's three surviving mutants of the first draw
change no port (``make mutant-proofs``, review R41 to R43).

12.1 RTL Freeze
---------------

The RTL is frozen as of commit ``2cc619b``. One change has followed, with
the sign-off line that gave its reason in the commit message: the scheduler
registers only the upper bits of each window base (``1bfcfff``, review
R38).
Run 24 is ``signoff run --only bench,coverage,mutants`` of each level on
the testbench with both minimum tests. Its twelve runs took 1.37 s of
simulation at the tile and 1.19 s at the top, and covered 100% of lines
and branches at both levels. Release 1.2's testbench (run 22) lacks the two
minimum tests, which a second testbench ran outside a release in run 23.
The mutant figures are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Testbench
     - Tile, all and control
     - Top, all and control
   * - release 1.2 (run 22)
     - 29 of 30, 15 of 20
     - 26 of 30, 16 of 20
   * - with both minimum tests (run 24)
     - 30 of 30, 15 of 20
     - 27 of 30, 16 of 20

The top's survivors in run 24 are mutants 9, 14 and 25, as in run 23. A
release counts only the testbench of the design files, which now holds both
minimum tests. Its figures were not measured in run 24, because ``signoff
run --release`` runs every check and refuses ``--only``.

Any later change to ``rtl/`` needs a reason from a report, a review or a
failing test, stated in its commit message.

12.2 Release 1.0
----------------

Version 1.0 of the block is built from the checkout of this release by
``make signoff`` and handed off by ``make handoff``. It contains the RTL of
both levels and its testbench, the constraints by level and mode, the flow
stages from synthesis to GDS, the sign-off configurations with their
locked limits and record, and these documents. Run 12 built it from a
clean checkout first (``runs/12_clean_signoff.rst``), and run 13 built
the release commit ``27546b8`` (``runs/13_clean_signoff.rst``). Its tiles'
mean register arrival lay 21.7 ps after the top registers that feed them
at SS, against the 20 ps aim of section 10.3. Commit ``6eca10e`` then
changed the tree to balance each tile against those registers, and run 14
built it. That change belongs to version 1.1. The register files' figures
are estimates (section 11.6).

12.3 Release 1.1
----------------

Version 1.1 is commit ``c42b5d4`` and contains the same parts as version
1.0. Its RTL, testbench, constraints and tile flow are those of version
1.0. The top's flow recovers the hold buffers of release 1.0 at their
causes: the register files and the input stage are clocked ahead of the
tree's target (section 10.3), the scan chains are ordered again after the
tree with lock-up latches and end on balanced flops (section 9), and the
routed repair runs only on negative hold or an electrical violation
(section 11.5). Run 18 built it from a clean checkout at 8 threads and
gives its figures (``runs/18_release_1_1.rst``). Run 19 built it again
on a new machine, and every sign-off figure was the same
(``runs/19_clean_release.rst``). A released version is not changed, and
the next change to the flow is a new version.

12.4 Release 1.2
----------------

Version 1.2 adds the 937.5 MHz grade for 56.25 GBd lanes. One layout of
both levels is closed at 1066.7 ps and serves both grades, because a layout
closed at the shorter period also meets 1129.4 ps. Its function, ports and
cycle-level behaviour are those of version 1.1, and the testbench passes
unchanged. The changes are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Part
     - Change
   * - constraints
     - the core period comes from ``constraints/mlse_grade.sdc`` (section 2)
   * - tile RTL
     - the branch-metric minimum compares its four sums pairwise side by
       side, and the add-compare-select candidate sum uses a carry tree
       (review R57)
   * - tile flow
     - two delay buffers ahead of the branch-metric clock gate (section
       10.3), setup repaired to 20 ps and hold to 10 ps (section 11.5), and
       the frozen outline (section 11.1)
   * - top flow
     - the repair before routing keeps a 25% slew margin (section 11.5)
   * - sign-off
     - a goal of at most 1.0667 ns on the ``clk`` period at both levels

The base grade is timed on the same layout by ``make base-grade``, a step
of ``make signoff``: a sign-off run of the timing checks and power at each
level with ``MLSE_CLK_PERIOD=1129.4``, the workload at 1.1294 ns, and an
output folder of its own. The ``sdc`` check is left out of that run,
because its target item holds the period to the design's target, which is
the 937.5 MHz grade's. The SDC files are the ones that the main run checks.

Release 1.2 is commit ``b4912eb``. Run 22 built it from a clean checkout
with ``make signoff THREADS=8`` beside the locked limits
(``runs/22_release_1_2.rst``). Both levels gave SIGNOFF PASS at
1066.7 ps, the tile with 28 checks and the top with 30, and so did
``signoff run --release``. The setup margins are +53.8 ps at the tile and
+119.9 ps at the top (*est.*), and the hold margins at FF +7.2 and
+3.7 ps, with 955 hold buffers at the top. On the same layout at 1129.4 ps
the setup margins are +116.5 and +151.2 ps. Every own check of ``make
signoff`` passed, and ``make handoff`` wrote the 31 views of
``runs/22_handoff_manifest.txt``. Releases 1.0 (``27546b8``) and 1.1
(``c42b5d4``) stay the builds of the 885.4 MHz grade at their own commits.

12.5 Repeatable Build
---------------------

A metal-only fix is a script run on a database that ``make`` rebuilds from
the frozen commit, so the rebuild must be the released layout. Every flow
stage is therefore repeatable: the same commit built at the same thread
count in an empty build folder gives the same databases, a byte-equal GDS
of each level and an equal final DEF. The thread count is part of that,
because detailed routing differs between counts.

Two causes of difference were found and removed. The mirroring pass of the
detailed placer (``optimize_mirroring``) visits the nets in the order of a
table hashed by their addresses, and nets of equal wire length keep that
order when sorted. The addresses differ from run to run, so equal inputs
gave one instance more or less mirrored, in the top's ``cts_repair`` stage
of runs 21 and 22 and in the tile's of run 26 (review R65). Running every
OpenROAD session without address randomization
(``setarch --addr-no-randomize``) was not enough, because the repair
before it allocates from several threads. The pass is left out of the
flow, since it shortened the wire by less than 1%. KLayout dates the GDS
library and every cell with the time of writing, and
``flow/common/gds.py`` sets those dates to zero (review R66).

Runs 27, 28 and 29 each built one commit twice from clean checkouts at 8
threads, and both levels' GDS and final DEF were byte-equal. The hand-off
manifest gives the SHA-256 of each level's GDS and final DEF
(``scripts/handoff.py``), so that a rebuild, or the database that an ECO
starts from, can be compared with the release.

12.6 Release 1.3
----------------

Release 1.3 adds spare cells to both levels (section 11.7) and makes the
build repeatable (section 12.5), so that a later fix can be made in metal
only. Its function, ports, outlines, clocks, port budgets and margins are
those of version 1.2. The changes are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Part
     - Change
   * - both flows
     - a ``spares`` stage before global placement, no ``optimize_mirroring``,
       every OpenROAD session without address randomization, and GDS
       without dates
   * - top flow
     - each spare flop on a ``BUFx4`` of its own in the clock tree, and
       hold repair with the kit's delay cells HB1xp67 to HB4xp67
       (section 10.3)
   * - testbench
     - the cases ``minimum_crosstalk`` and ``minimum_survivor_tie`` in
       ``tb/mlse_tb.sv`` (section 12)
   * - base grade
     - the top counts each tile at the power of the tile's run at
       1129.4 ps, named with ``-D tile_report``; that run also contains
       ``lvs``, because sign-off takes a tile run as the tile's own only
       if it has read the tile's GDS
   * - hand-off
     - the manifest gives the SHA-256 of each level's GDS and final DEF

Release 1.3 is commit ``3d7684d``. Run 29 built it from a clean checkout
with ``make signoff THREADS=8`` beside the locked limits
(``runs/29_release_1_3.rst``), and both levels gave SIGNOFF PASS, the tile
with 28 checks and the top with 30, and again with ``signoff run
--release``. The top took 470 hold buffers, against 1,069 BUFx2 in run 28, the
release candidate before the delay cells (review R71). The tile's GDS and
final DEF are byte-equal to those of runs 27 and 28, and the top's to
those of two more builds from the same stage inputs.

12.7 Release 1.4
----------------

Release 1.4 mends the fabric so that ``FIRST_WINDOW`` keeps the window
index of a commit that is still pending when ``hresetn`` falls (section
7.2). Release 1.3 cleared it when the commit ended in the two ``hclk``
cycles before the fabric reset asserted. The flows, ports, outlines,
clocks, port budgets and margins are those of release 1.3, and the tile is
unchanged. The changes are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Part
     - Change
   * - ``mlse_fabric``
     - two flops carry the end of a commit over the two cycles of the
       ``hresetn`` assertion synchronizer, and hold off the clear of
       ``FIRST_WINDOW`` in the fabric reset's first cycle
   * - testbench
     - the ``fabric_reset`` run drops ``hresetn`` in each ``hclk`` cycle
       from the one before ``FIRST_WINDOW`` takes a commit's index to the
       first after COMMIT_PENDING ends, and checks ``FIRST_WINDOW``
       exactly
   * - documents
     - commit and reset timing in sections 6, 7 and 8, and the
       ``FIRST_WINDOW`` rule in Ports and Registers, section 3

Release 1.4 is commit ``4e905fc``. Run 30 built it from a clean checkout
with ``make signoff THREADS=8`` beside the locked limits
(``runs/30_release_1_4.rst``), and both levels gave SIGNOFF PASS, and again
with ``signoff run --release``. The tile's GDS and final DEF are
byte-equal to release 1.3's, and the top's to those of a second build from
the same stage inputs.
