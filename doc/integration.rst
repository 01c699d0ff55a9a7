.. ===========================================================================
.. integration.rst: integration notes for the chip team
.. ===========================================================================

=================================
Carnforth-MLSE Integration Notes
=================================

1. Block
========

Carnforth-MLSE (``mlse_top``) is the joint two-lane PAM4 sequence detector
for one adjacent-wavelength lane pair, built as a hard macro in ASAP7. It is
365.094 x 237.870 um and holds eight copies of the tile ``mlse_tile``, one
detector engine each, in two rows around a spine of twenty register-file
macros. Its function, schedule and floorplan are given in the Carnforth-MLSE
Sequence Detector Datasheet (the Datasheet below), and its ports and
registers in Carnforth-MLSE Ports and Registers.

The block accepts 12 joint samples from the equalizer in at most every
second cycle of the core clock and returns 12 Gray-coded symbol pairs to
the FEC for each accepted cycle. The core clock is the lane rate over 60:
885.4 MHz (1129.4 ps) for 53.125 GBd lanes, and 937.5 MHz (1066.7 ps) for
56.25 GBd lanes. One layout, closed at 1066.7 ps since version 1.2, serves
both grades. ``constraints/mlse_grade.sdc`` holds the period of the views
handed off, and ``MLSE_CLK_PERIOD=1129.4`` in the environment times the
885.4 MHz grade with the same files. The hand-off manifest names the grade
of its views.

These notes describe release 1.4 (commit ``4e905fc``), the 937.5 MHz
grade. Both levels were built to GDS by ``make signoff`` from a clean
checkout in run 30, and sign-off passed at both levels at 1066.7 ps
(section 11). The same layout passed the timing checks and power at
1129.4 ps in the base-grade runs of that build. The flat timing of both
levels passes in ``func`` and ``shift`` at 1066.7 ps, and it was not run at
1129.4 ps. Release 1.3 (``3d7684d``) and release 1.2 (``b4912eb``) remain
the earlier builds of the 937.5 MHz grade, and release 1.1 (``c42b5d4``)
and release 1.0 (``27546b8``) the builds of the 885.4 MHz grade, each at
its own commit, because a released version is not changed.

The only design change of release 1.4 against release 1.3 is in the fabric
(Datasheet, section 12.7). ``FIRST_WINDOW`` now keeps the window index of a
commit that is still pending when ``hresetn`` falls (section 5), and the
testbench's ``fabric_reset`` run checks it with ``hresetn`` falling in each
``hclk`` cycle around the end of a commit. The flows, constraints, ports,
outlines, clocks, pin positions, port budgets and margins are those of
release 1.3. The tile is unchanged, and its GDS and final DEF in run 30 are
byte-equal to those of run 29, so every figure of the tile alone holds for
both runs. The top was synthesized and laid out again, and in run 30 it has
340 hold buffers, all HB4xp67, against 470 in release 1.3 (section 9). Its
first detailed route left no negative hold and no slew or capacitance
violation, so no repair round ran after it (section 11). Release 1.3 brought
the spare cells of both levels for a fix in metal only (section 7.3), a
build that repeats byte for byte (Datasheet, section 12.5), and the top's
hold repair with the kit's LVT delay cells HB1xp67 to HB4xp67 (Datasheet,
section 10.3).

The tile's TT and FF models time each output at every load of their tables
and move it 6 ps (TT) or 5 ps (FF) earlier, so that they read the top's
hold from a tile output no better than flat timing (Datasheet, section
10.3). In run 30 they read it no better at any of the 1,088 tile pins.

1.1 Throughput and block count
------------------------------

A block decides 6 symbol pairs per clock cycle, because each tile holds one
engine (Datasheet, section 1). A lane pair delivers 60 joint symbols per
clock, so it needs ten blocks, and the four lane pairs of an
eight-wavelength die need forty. This is twice the five per lane pair and
twenty per die that two engines per tile would give. The figures are
derived below, with the rates measured by the testbench run ``workload`` in
the sign-off of run 30. Both grades give the lane pair the same symbols per
clock::

    lane pair  = 56.25 GBd / 937.5 MHz           = 60 joint symbols per clock
    lane pair  = 53.125 GBd / 885.4 MHz          = 60 joint symbols per clock
    engine     = 96 kept of 128 steps per window = 0.75 decisions per clock
    block      = 8 engines x 0.75                = 6 decisions per clock
    lane pair  = 60 / 6                          = 10 blocks
    die        = 4 lane pairs x 10               = 40 blocks

Ten blocks take exactly the 60 symbols of a lane pair, so no block has rate
to spare. While the lane pair carries traffic, every block must receive an
accepted cycle in every second clock cycle.

1.2 Lane-pair split
-------------------

The ten blocks of a lane pair share its stream by segments (Datasheet,
section 5.3). The equalizer sends each block runs of 96 N consecutive
symbols (8 N accepted cycles), and ``SEGMENT`` is set to N in every block.
The first run starts with the first accepted cycle after the core reset.
Inside a block, the samples beyond each end of a run are replaced by zero,
so decisions near a joint use no samples of the neighbouring run. A larger N
makes joints rarer.

A run of 96 N symbols arrives from the lane pair in 1.6 N clock cycles, and
a block takes 16 N clock cycles to accept it. The ten blocks therefore work
on ten runs at once, and the buffer that deals the stream out to them lies
outside the block. The FEC receives each run's decisions in order from its
block (section 2.2) and puts the runs back in stream order.

2. Neighbours
=============

2.1 Equalizer
-------------

The equalizer drives ``smp_valid`` and ``smp_data`` at the west edge. The
rules that it must keep are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Rule
   * - Samples
     - 12 joint samples per accepted cycle on ``smp_data``, sample 12q in
       bits [13:0] (Datasheet, section 3.2)
   * - Rate
     - at most one accepted cycle in two. ``smp_valid`` in the cycle right
       after an accepted cycle is ignored and its samples are dropped.
   * - Gaps
     - any number of idle cycles is allowed. A gap stalls the whole block
       and reappears in ``dec_valid``.
   * - Configuration
     - the taps and ``SEGMENT`` must be committed before the first samples
       (section 6)
   * - Segment change
     - a commit that changes ``SEGMENT`` to N other than 0 restarts the runs
       at the window that ``FIRST_WINDOW`` reports afterwards, so
       ``SEGMENT`` should change only before the first samples or by a
       commit made during a core reset, which applies to window 0

2.2 FEC
-------

The FEC receives ``dec_valid`` and ``dec_data`` at the east edge. Output
group g carries the decisions for samples 12g to 12g + 11 (Datasheet,
sections 3.2 and 5.8). The behaviour of the output is given in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Behaviour
   * - Valid pattern
     - ``dec_valid`` repeats the accepted-cycle pattern of the input,
       delayed by 5 cycles (DEC_DELAY + 1), from accepted cycle
       D_OUT = 148 on. The FEC sees at least one idle cycle between two
       groups, and every input gap again.
   * - Latency
     - group g leaves DEC_DELAY cycles after accepted cycle g + 148 ends,
       about 301 cycles after its samples at full input rate (321 ns at
       937.5 MHz, 340 ns at 885.4 MHz)
   * - End of stream
     - the last 148 groups stay inside the block until further samples are
       accepted, so a stream is flushed by 148 more accepted cycles
   * - Idle data
     - ``dec_data`` holds its last value while ``dec_valid`` is 0

3. Clocks and Modes
===================

The block has two clocks, asynchronous to each other, listed in the table
below. Both enter on the south edge. They meet only in the commit handshake
and the status crossing, through two-flop synchronizers, and every crossing
is bounded by one ``clk`` period.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 18 40

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty
     - Domain
   * - ``clk``
     - 937.5 MHz (1066.7 ps) or 885.4 MHz (1129.4 ps)
     - 100 MHz
     - 34 ps setup, 8 ps hold
     - samples, tiles, memories, decisions (3,037 flops at the top and
       3,030 in each tile)
   * - ``hclk``
     - 500 MHz (2000 ps)
     - 100 MHz
     - 60 ps setup, 8 ps hold
     - AHB-Lite slave and registers (196 flops)

The modes are set by two static inputs, as given in the table below. In
each mode they are fixed by case analysis, so their own transitions are not
timed.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift at 100 MHz on both clocks (section 9)

Each clock is timed with a ``BUFx4_ASAP7_75t_L`` driving its pin. The die's
tree sees the block's ``clk`` and ``hclk`` pins as sinks with the insertion
delays in the table below, the mean clock arrival at the block's registers
as measured by sign-off in run 30. The port budgets of section 4 count from
this mean arrival, not from the pin. The layout is the same at both
periods, so the base-grade sign-off of run 30 reads the same arrivals at
1129.4 ps, where the port-register limit is 56.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (run 30)
     - SS
     - TT
     - FF
   * - ``clk``, mean arrival
     - 375.2 ps
     - 285.3 ps
     - 234.9 ps
   * - ``hclk``, mean arrival
     - 148.1 ps
     - 110.1 ps
     - 89.4 ps
   * - ``clk``, widest port register from the mean (limit 53.3 ps)
     - 37.3 ps
     - 25.4 ps
     - 18.9 ps
   * - ``hclk``, widest port register from the mean (limit 100 ps)
     - 7.2 ps
     - 5.5 ps
     - 5.7 ps

The widest ``clk`` port register is ``u_input_stage.capture_q``, which is
clocked ahead of the mean by plan (below).

The top's ``clk`` tree is built from the floorplan (Datasheet, section
10.3). A trunk of BUFx16f buffers runs from the pin through the middle
channel to the centre of the spine and splits the spine's width into 32 taps
of equal depth. Each tap drives the clock gates of its column, the
register-file macros beside it and its ungated flops. The tree builder makes
only the leaf trees below the clock gates and the whole of ``hclk``. Each
tile's ``clk`` pin is driven from the first level under the centre, through
a BUFx16f on the trunk and, for a north tile, a BUFx12f beside the pin.
Every group of registers (a clock gate with its leaf tree, a macro, a tap's
ungated flops) then gets as many BUFx2 delay buffers ahead of its clock pin
as bring it to the tree's target, the arrival of the latest group, timed at
SS on placement parasitics. Two kinds of group are clocked early by whole
delay buffers (Datasheet, section 10.3). The register files are set five
buffers (90 ps at SS) ahead of the target, because each of their inputs
carries 50 ps of library hold. The input stage is set two buffers (36 ps at
SS) ahead, because the sample ports' minimum input delay of 0 counts from
the mean arrival and leaves its capture registers short of hold at the
target. It stays inside the port registers' window. A tile counts at its
``clk`` pin plus the mean latency of its own registers (section 10), and
gets delay buffers ahead of the buffer that drives its pin until it is
within half a buffer of the mean arrival of the top registers that launch
into it or capture from it, so that the tile's registers are clocked with
the top registers that feed them. The lock-up latches of the scan chains
(section 9) are clocked from the net of the flop that launches into each of
them. Each spare flop on ``clk`` hangs on a BUFx4 of its own beside it,
outside the balanced groups (section 7.3).

The figures of the tree in run 30 are given in the table below. They come
from the flow's report on the final database, and the slew from sign-off.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure (run 30)
     - SS
     - TT
     - FF
   * - register skew of the balanced groups at the top (target under
       70 ps at SS)
     - 36.5 ps
     - 31.1 ps
     - 35.0 ps
   * - mean arrival of the input stage from that of the balanced groups
     - -35.3 ps
     - -23.0 ps
     - -15.2 ps
   * - largest offset of a tile's mean register from the top registers
       that feed it (target 20 ps), ``func``
     - 7.3 ps
     - 7.9 ps
     - 8.9 ps
   * - the same in ``shift``
     - 6.9 ps
     - 7.0 ps
     - 7.1 ps
   * - clock-pin slew (limit 60 ps at TT)
     -
     - 38.7 ps
     -

A negative offset means that the tile's registers are clocked before the
top registers that feed them. In ``func`` those are the tile's port
registers. In ``shift`` they are the last top flops of the tile's two scan
chains, which end on balanced groups (section 9), timed with the tree's
arrivals because the timer passes no clock through a clock gate whose SE
pin is held at 1.

On the final database of run 30 the input stage is clocked 35.3 ps ahead
of the balanced groups at SS, against the 36 ps that its two delay buffers
give at placement, and the balanced groups spread over 36.5 ps. The lead
differs from layout to layout. Release 1.2 read 24.2 ps, for the cause
given in run 25, and release 1.3 read 30.9 ps (run 29), which was not
analysed. The input stage's registers stay inside the port-register window
(37.3 ps of 53.3 ps).

4. Port Timing
==============

The port budgets are the specification's (Datasheet, section 11.5) and bind
in both modes. Every input is timed with a ``BUFx4_ASAP7_75t_L`` driving it,
and every port with the outside load below. The delays count from the mean
``clk`` or ``hclk`` arrival at the block's registers (section 3), so the die
has the outside delay for its own register and wire when its registers are
clocked at that moment. The budgets are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 24 9 13 8 8 38

   * - Ports
     - Clock
     - Max delay
     - Min
     - Load
     - Left to the die
   * - ``smp_valid``, ``smp_data``
     - ``clk``
     - 450 ps in
     - 0 ps
     - 2 fF
     - the equalizer's clock-to-output and its wire to the west pins, since
       it abuts
   * - ``dec_valid``, ``dec_data``
     - ``clk``
     - 510 ps out
     - 0 ps
     - 10 fF
     - the wire to the FEC and its setup, since the FEC lies farther off
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1000 ps in and out
     - 0 ps
     - 4 fF
     - the system bus on both sides
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 50% of the period
     - 0 ps
     - 4 fF
     - the test controller
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``hclk``
     - 50% of the period
     - 0 ps
     - 4 fF
     - the test controller
   * - ``rst_n``
     - none
     - one ``clk`` period to the synchronizer
     - none
     -
     - assertion at any time
   * - ``scan_en``, ``test_mode``
     - none
     - static in each mode
     - none
     -
     - a steady level through each mode

The block's own share of each period follows from the budgets and the
setup uncertainty::

    samples     1066.7 - 450  - 34 = 582.7 ps   pin to input-stage register (1129.4 ps: 645.4 ps)
    decisions   1066.7 - 510  - 34 = 522.7 ps   output-stage register to pin (1129.4 ps: 585.4 ps)
    AHB-Lite    2000   - 1000 - 60 = 940 ps     pin to register and back

The samples, the decisions and the AHB-Lite response are registered at the
edge. In run 30 every port path met its budget at SS, TT and FF in both
modes. The worst setup slack of any ``clk`` path was +99.2 ps at SS, from
the scan output of ``u_tile4`` to ``scan_out[8]`` in ``func``, and +130.5 ps
at 1129.4 ps. The worst output hold slack was +42.7 ps at FF
(``ahb_rdata[15]``). The ``rst_n`` recovery check at the synchronizer passed
by +1,007.1 ps at SS. Sign-off of the top times each tile through its
Liberty model. Flat timing of both levels, which times the tiles as laid
out, passes in run 30 in both modes at 1066.7 ps. It gives +55.9 ps of setup
at SS in ``func``, and +22.5 ps of hold at SS and +2.6 ps at FF in ``func``
and ``shift``.

5. Resets
=========

Each reset and its minimum length is given in the table below (Datasheet,
section 7). Both clocks must run while a reset is asserted, because every
flop after the synchronizers is reset synchronously.

.. list-table::
   :header-rows: 1
   :widths: 12 20 24 44

   * - Reset
     - Minimum length
     - Assertion and release
     - Ports during the reset
   * - ``rst_n``
     - 16 ``clk`` cycles low (17.1 ns at 937.5 MHz, 18.1 ns at
       885.4 MHz)
     - asserted and released at any time. The core reset asserts at the
       second rising ``clk`` edge after ``rst_n`` falls and releases at the
       fourth after it rises.
     - ``smp_valid`` is ignored and samples are dropped. ``dec_valid`` is 0
       from the third rising edge after ``rst_n`` falls until decisions of
       the new stream arrive, and ``dec_data`` holds. AHB-Lite is served,
       ``STATUS.CORE_RESET`` reads 1, and a commit stays pending until
       window 0 after the reset.
   * - ``hresetn``
     - 4 ``hclk`` cycles low (8 ns), and at least 2 ``hclk`` cycles high
       between two fabric resets
     - asserted at any time, released synchronously to ``hclk``. The fabric
       reset asserts at the second rising ``hclk`` edge after ``hresetn``
       falls and releases at once.
     - no transfer is accepted. ``ahb_readyout``, ``ahb_resp`` and
       ``ahb_rdata`` are as Datasheet, section 7.2, gives them. The core and
       its ports run on. A commit that is pending when ``hresetn`` falls
       completes and leaves its window index in ``FIRST_WINDOW``.
   * - both
     - 8 ``hclk`` cycles of overlap (16 ns)
     - together
     - as for each reset alone. A pending commit is abandoned.

At power-up both resets must be asserted together for at least 8 ``hclk``
cycles, because the commit handshake starts in an unknown state. The first
sample can be accepted in the cycle that ends at the fifth rising ``clk``
edge after ``rst_n`` rises, and an AHB-Lite transfer in the first ``hclk``
cycle with ``hresetn`` high. A core reset alone keeps the configuration and
needs no new commit. Software that must keep a pending commit across a
fabric reset waits until ``STATUS.CORE_RESET`` reads 0 (Datasheet,
section 7.3).

6. Registers and Programming
============================

The register map, the access rules and the outcome of requests that meet on
one register are given in Carnforth-MLSE Ports and Registers, sections 3
and 4. The slave serves aligned 32-bit transfers with no wait state, and
every request that it refuses gets the two-cycle ERROR response. The
bring-up sequence is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Step
     - Action
     - Note
   * - 1
     - assert both resets at power-up (section 5)
     - the configuration is undefined until the first commit
   * - 2
     - write the six tap registers and ``SEGMENT``
     - a read returns the new value at once
   * - 3
     - write 1 to ``CONTROL.COMMIT``
     - before the first samples
   * - 4
     - start the samples
     - the commit stays pending until the core issues window 0
   * - 5
     - poll ``STATUS`` until COMMIT_PENDING reads 0
     - a ``CONTROL`` write meanwhile gets ERROR and changes nothing
   * - 6
     - read ``FIRST_WINDOW``
     - 0 for a commit made before the first samples

The taps are updated in traffic by steps 2, 3, 5 and 6. When
``FIRST_WINDOW`` reads w, output groups from 8w on use the new taps. A commit
is applied only at a window start, so it stays pending while no samples
arrive.

7. Floorplan and Pins
=====================

7.1 Outline and layers
----------------------

The block's physical frame is summarized in the table below (Datasheet,
sections 10.2 and 11.2, run 30).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Value
   * - Outline
     - 365.094 x 237.870 um, with the core inset by 5.184 um east and west
       and 5.13 um north and south
   * - Signal layers
     - M1 to M7, with M7 running over the tiles
   * - Power layers
     - M8 and M9, a mesh over the whole core whose M9 straps are the supply
       pins (section 8). The die routes no signal over the block.
   * - West pins
     - ``smp_data`` and then ``smp_valid`` on M4 in a 16.1 um band near the
       middle of the spine, in bit order from the south
   * - East pins
     - ``dec_data`` and then ``dec_valid`` on M4 in a 4.6 um band near the
       middle of the spine, in bit order from the south
   * - South pins
     - clocks, resets, AHB-Lite, ``scan_en``, ``test_mode`` and scan on M5
       and M7, within the 10 um channel between ``u_tile1`` and ``u_tile2``
       (x from 177.6 to 187.4 um)

7.2 Pin table
-------------

The pin and supply tables below are generated from the routed top of run
11 by ``scripts/pin_table.py``. The routed tops of runs 12, 14, 22, 29 and
30 have their pins and supply straps in the same places. The south pins are
not in bit order (``ahb_addr[10]`` follows ``ahb_addr[0]``), so they should
be taken from the full table.

.. include:: integration_pins.rst

7.3 Spare cells
---------------

Both levels carry spare cells for a fix of the logic in metal only
(Datasheet, section 11.7). Each group is a row of abutted cells, 5.13 um
long: one scan flop ``SDFHx1``, two ``INVx1``, two ``NAND2x1``, two
``NOR2x1``, an ``XOR2x1``, an ``AOI21x1``, an ``OAI21x1``, an ``AO22x1``
that serves as a two-to-one select, and the ``TIELOx1`` that ties the
group's inputs. The table below gives the groups. Every row site of a level
lies within 47 um of a spare of each kind, and in run 30 within 27.3 um in
the tile and 45.3 um at the top.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Level
     - Groups
     - Where
   * - tile
     - 12
     - three on the north strip by the scheduler interface and the output
       control, two beside the window control and the add-compare-select
       columns, three down each datapath side and one in the south middle
   * - top
     - 25
     - eight along the spine's lower band and its ends, ten along its upper
       band above the gaps between register files, two in the middle
       channel by the AHB-Lite registers and the commit core, and five at
       the far ends of the channels

The instances are named ``spare_GROUP_KIND`` (``spare_c0_xor``) or
``spare_GROUP_KIND_INDEX`` (``spare_c0_nand_1``), and the tie net of a
group is ``spare_GROUP_low``. Each level's build lists every spare with its
cell and site in ``build/LEVEL/spares.tsv``, and the floorplan check writes
the reach of each kind beside its report. The cells are fixed and marked
not to be touched. A spare flop is clocked from its level's tree, from
``hclk`` in the top's middle channel and from ``clk`` elsewhere, and holds
0 with D, SI and SE tied low. At the top each spare flop on ``clk`` hangs
on a buffer of its own, and its arrival is not balanced with the other
registers, so a fix that uses one times it first. It is on no scan chain,
and it has no reset pin, so a fix that needs a reset gates D with a spare
NOR or AOI.

A metal-only fix is an ECO script on the final database of the frozen
commit, which ``make`` rebuilds byte for byte (Datasheet, section 12.5).
The script disconnects each input that the fix uses from the group's tie
net, connects the spare's pins to the nets of the fix, destroys the wires
of every net whose pins changed, and routes those nets again with
``global_route -start_incremental`` and ``-end_incremental`` and
``detailed_route``. Only the spares' connections change, so the base
layers stay those of the release. The checksums in the hand-off manifest
show whether the rebuilt database that the script starts from is the
released one.

8. Power and IR Drop
====================

8.1 Bumps and M9
----------------

The block has one power domain, VDD and VSS, on the M9 straps of section
7.2. The top's grid (``flow/mlse_top/pdn.tcl``) runs M8 and M9 straps
1.8 um wide at a 6 um pitch per net under the die's bumps, and M7 straps at
10.8 um that reach the M6 supply straps of every tile. The IR-drop analysis
assumes the bump pattern in the table below, in block coordinates from the
lower-left corner of the outline in R0 (``scripts/bumps.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 14 32

   * - Net
     - Bump centres (um)
     - Pad
     - Bumps
     - Feed points
   * - VDD
     - (25 + 50 i, 25 + 50 j)
     - 16 um square
     - 35
     - 270, three on each VDD strap under the pad
   * - VSS
     - (50 + 50 i, 50 + 50 j)
     - 16 um square
     - 28
     - 228, three on each VSS strap under the pad

A bump counts where its whole pad lies inside the outline. Each pad covers
two or three M9 straps of its net (three under 20 of the VDD pads and 20 of
the VSS pads), and the feed points lie on them at the pad's centre line and
6 um to either side. ``scripts/bumps.tcl`` writes them into
``signoff/mlse_top.bumps.toml`` from the grid of the top, where sign-off
takes them as ideal supplies. The die must align its bump grid to the block
in this way, or write the feed points again from its own bumps and repeat
the IR-drop analysis.

8.2 Drop and power
------------------

The 3% static IR-drop limit per rail is shared between the levels, 0.5% in
the tile and 2.5% at the top, because their drops add. The drops measured
are given in the table below. They take the feed points as ideal supplies,
so the bumps, the package and the die's grid above M9 are left to the die's
own share.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 18 22

   * - Level
     - Limit
     - VDD
     - VSS
     - Source
   * - Tile
     - 0.5%
     - 0.28%
     - 0.28%
     - runs 29 and 30
   * - Top
     - 2.5%
     - 1.45%
     - 1.78%
     - run 30
   * - Both levels
     - 3%
     - 1.73%
     - 2.06%
     - run 30
   * - Left to the die
     -
     - 1.27%
     - 0.94%
     -

The worst drops at the top are 10.2 mV on VDD at the register file
``u_corner_turn.g_bank[3].u_bank.u_macro`` (142.4, 118.9 um) and 12.4 mV on
VSS at the buffer ``place3771`` (69.8, 134.2 um), both in run 30. These
drops are estimates. They rest on the register files' typical-only models
and on activity at 1066.7 ps from a simulation without cell delays, which
leaves out glitch power. Sign-off adds the specification's 1.1 mW per
``fakeregfile_64x64`` and 1.8 mW per ``fakeregfile_128x64`` to the 5.2 mW
that the register files' Liberty gives for each of them in the workload at
1066.7 ps (4.9 mW at 1129.4 ps), so the twenty macros count 131.3 mW where
the specification assumes 27.6 mW, and the power and the drops err high. The
power in the testbench workload on this count is given in the table below
(run 30, *est.*).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part (run 30, *est.*)
     - 1066.7 ps
     - 1129.4 ps
     - Source
   * - top standard cells
     - 11.776 mW
     - 11.116 mW
     - ``scripts/cell_classes.py``
   * - register files, Liberty
     - 103.733 mW
     - 97.999 mW
     - ``scripts/cell_classes.py``
   * - register files, added by sign-off
     - 27.6 mW
     - 27.6 mW
     - specification
   * - each tile (runs 29 and 30)
     - 12.962 mW
     - 12.232 mW
     - tile sign-off
   * - block
     - 246.81 mW
     - 234.57 mW
     - top sign-off

At 1129.4 ps the top's sign-off counts each tile at the power of the
tile's own run at that period. Forty blocks draw at most about 9.9 W at
937.5 MHz and 9.4 W at 885.4 MHz.

9. Test
=======

Every flop is a scan flop except the two flops with an asynchronous clear at
the head of the core reset synchronizer. Every scan flop is on a chain
except the spare flops (section 7.3). In ``shift`` (section 3) both clocks
run at 100 MHz, ``scan_en`` drives the SE pin of every scan flop and every
clock gate, and ``test_mode`` bypasses the core reset synchronizer, so that
``rst_n`` drives the core reset directly. Chains never mix the clock
domains. Core chain k runs through a share of the top's ``clk`` flops near
tile k/2 and then through two of that tile's four chains (758 and 757 flops,
run 12). The chains are stitched at placement and ordered again after the
clock tree (Datasheet, section 9). The new order takes the top's flops of a
chain by clock branch, keeping the flops below one tree cell together, and
ends the top part of each core chain on a flop of a balanced group, which is
clocked with the tile that it feeds. Each chain keeps its length and its
tile segments through the new order. The chains of the routed top of run 30
are listed in the table below. Where a chain crosses between clock branches
with too little hold, a lock-up latch (DLLx1, transparent while its clock is
low) follows the launching flop. A latch adds no position to its chain, and
run 30 has 267 of them.

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 16 16 24

   * - Chain
     - Clock
     - Tile chains
     - Top flops
     - Flops
     - Inverts
   * - 0
     - ``clk``
     - ``u_tile0`` 0, 1
     - 190
     - 1,705
     - yes
   * - 1
     - ``clk``
     - ``u_tile0`` 2, 3
     - 189
     - 1,704
     - no
   * - 2
     - ``clk``
     - ``u_tile1`` 0, 1
     - 190
     - 1,705
     - yes
   * - 3
     - ``clk``
     - ``u_tile1`` 2, 3
     - 190
     - 1,705
     - yes
   * - 4
     - ``clk``
     - ``u_tile2`` 0, 1
     - 189
     - 1,704
     - no
   * - 5
     - ``clk``
     - ``u_tile2`` 2, 3
     - 190
     - 1,705
     - yes
   * - 6
     - ``clk``
     - ``u_tile3`` 0, 1
     - 189
     - 1,704
     - no
   * - 7
     - ``clk``
     - ``u_tile3`` 2, 3
     - 190
     - 1,705
     - yes
   * - 8
     - ``clk``
     - ``u_tile4`` 0, 1
     - 190
     - 1,705
     - yes
   * - 9
     - ``clk``
     - ``u_tile4`` 2, 3
     - 190
     - 1,705
     - yes
   * - 10
     - ``clk``
     - ``u_tile5`` 0, 1
     - 189
     - 1,704
     - no
   * - 11
     - ``clk``
     - ``u_tile5`` 2, 3
     - 190
     - 1,705
     - yes
   * - 12
     - ``clk``
     - ``u_tile6`` 0, 1
     - 190
     - 1,705
     - yes
   * - 13
     - ``clk``
     - ``u_tile6`` 2, 3
     - 190
     - 1,705
     - yes
   * - 14
     - ``clk``
     - ``u_tile7`` 0, 1
     - 189
     - 1,704
     - no
   * - 15
     - ``clk``
     - ``u_tile7`` 2, 3
     - 190
     - 1,705
     - yes
   * - 16
     - ``hclk``
     - none
     - 196
     - 196
     - no

Chain k enters at ``scan_in[k]`` and leaves at ``scan_out[k]``. The SDFH
scan flops have an inverting output only, so a chain with an odd number of
flops inverts the shifted data. A full load takes 1,705 shift cycles,
17.05 us at 100 MHz. In run 30 sign-off timed ``shift`` with +4,566.2 ps of
setup at SS and +2.6 ps of hold at FF, with each tile through its model.
Flat timing of both levels passes in ``shift`` in the same run with
+4,598.5 ps of setup at SS, and +22.5 ps of hold at SS and +2.6 ps at FF. Of
the top's 340 hold buffers on the final database of run 30
(``scripts/hold_buffers.py``), 7 lie on shift paths, all behind ``scan_in``
ports, against 969 of 3,228 in run 15 with release 1.0's flow. In run 30 a
logic simulation of the final netlist (``scripts/scan_shift.py``) shifted a
pattern through all 17 chains and their 267 lock-up latches with both resets
high and ``scan_en`` and ``test_mode`` at 1, matching every chain's length,
inversion and flop order.

The chains exist only in the placed and routed netlists. In the RTL and the
synthesized netlists ``scan_out`` is 0. Only ``func`` and ``shift`` are
constrained, so a capture cycle with ``test_mode`` at 1 has no mode of its
own. The repository produces no test patterns and no fault coverage.

10. Hand-off Views
==================

``make handoff`` builds both levels through ``handoff-tile`` and
``handoff-top``, and ``scripts/handoff.py`` then writes every view into
``build/handoff/``, with a manifest that names each file, its level, corner
and mode, and the commit and thread count that built it. The script stops
unless the last sign-off run of each level read exactly the databases and
views that it hands off, because the SPEF comes from that run. It also
stops unless that run timed ``clk`` at the period of
``constraints/mlse_grade.sdc``, because the ``func`` files source it and
sign-off does not list it among its inputs. The manifest ends with the
SHA-256 of each level's GDS and final DEF as built, so that a rebuild of
the release commit, or the database that an ECO starts from, can be
compared with the release. The views and their folders in
``build/handoff/`` are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 32 30 14

   * - View
     - Folder
     - Tile (``mlse_tile``)
     - Top (``mlse_top``)
     - Corners
   * - GDS
     - ``gds/``
     - final, filled
     - final, filled, with the tile's GDS merged in
     -
   * - LEF
     - ``lef/``
     - abstract with its pins on the spine-facing edge and obstructions on
       M1 to M6
     - abstract for placement on the die, obstructions on M1 to M8 (M8
       holds the power mesh) and supply pins on M9
     -
   * - Liberty
     - ``liberty/``
     - ``func``, written one corner to a session from the tile's
       extraction, without a driving cell on the ports and with the
       delivered edge at ``clk``; derated input checks; outputs at their
       latest arrival at SS and their earliest at TT and FF
     - ``func``, from the routed and extracted top; derated input checks;
       outputs at their latest arrival at SS and their earliest at FF. An
       estimate, because it rests on the register files' typical-only
       timing.
     - SS and FF, and TT for the tile
   * - Clock latency
     - ``liberty/``
     - mean clock latency of the tile's registers from ``clk``, in ns
       (``mlse_tile_ss.latency`` and likewise for TT and FF)
     -
     - SS, TT, FF
   * - Netlist
     - ``netlist/``
     - final, with and without supply pins
     - final, hierarchical over the tile
     -
   * - SPEF
     - ``spef/``
     - from the extraction that sign-off reads
     - from the extraction that sign-off reads
     - SS, TT, FF
   * - SDC
     - ``sdc/``
     - ``func`` and ``shift`` as signed off, with the common file that both
       read, and ``mlse_grade.sdc``, the period that the ``func`` files of
       both levels read
     - ``func`` and ``shift`` as signed off, with the common file that both
       read
     -
   * - Placement
     - ``placement/``
     - bit-slice script, its planned sites and its report on the routed tile
     -
     -

ASAP7 has one set of extraction rules, so the three SPEF files of a level
carry the same parasitics. A tile model written with several corners loaded
would carry the slow corner's clock-to-output at every corner, and a driving
cell on ``clk`` would be folded into every arc, which is why each is written
alone and without one. ``write_timing_model`` sets the derates aside when it
measures input checks and gives each output only its latest arrival, so
``flow/common/model_checks.tcl`` adds the derates' share to every check and
moves the outputs of a hold corner's model to their earliest arrival
(Datasheet, section 10.3). A model used at a corner where hold binds should
be one of these. The tile's model gives the shortest and longest clock tree
paths from ``clk``, and the latency files give the mean over its 3,030
registers and 12 spare flops (183.7 ps at SS, 137.1 ps at TT and 110.7 ps
at FF in runs 29 and 30). Release 1.2's tile read 185.9, 138.7 and 112.0 ps
(run 22). Release 1.1's tile read 175.6, 131.3 and 106.2 ps in runs 12 to
14 and in run 18, and 80.3 ps at FF up to run 11, whose views carried no
wire delay. The top's clock tree reads the SS file to bring each tile's
registers to the mean arrival of the top registers that feed them, and the
flow's timing reports read all three to check the balance of section 3. The
common SDC file of each level takes ``at_mean_arrival`` from the sign-off
installation (``/opt/signoff/sdc.tcl``), so the constraints need that
procedure wherever they are read.

In run 30 ``make signoff THREADS=8`` built the GDS and netlists of both
levels and the tile's LEF, Liberty and latency files from a clean checkout
of ``141cba8`` with an empty build folder, and sign-off extracted the SPEF
of both levels. Before the top's sign-off the checkout was moved on through
``3cf9a77`` to ``4e905fc``, which add only a review entry and the top's
sign-off record (``runs/signoff.csv``), and no flow stage reads either. A
second layout build of ``4c3cffd`` from an empty folder gave byte-equal GDS
and final DEF at both levels, and every stage database equal as well.
Sign-off passed at both levels at 1066.7 ps, with
``SIGNOFF PASS mlse_tile: 28 passed`` and
``SIGNOFF PASS mlse_top: 30 passed``, and again with
``signoff run --release``. The base grade and each of the project's own
checks passed in the same run
(``signoff at 8 threads: 17 passed, 0 failed``).
``make signoff`` does not run ``scripts/handoff.py``, so the top's LEF and
Liberty and the hand-off folder are written only by ``make handoff``. The
views of release 1.4 are written by ``make handoff`` at ``4e905fc`` on run
30's build, with the manifest ``runs/30_handoff_manifest.txt``.

The sources of the views stay in the repository and are listed in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Source
     - Files
   * - RTL and file lists
     - ``rtl/*.sv``, ``design.json``, ``designs/mlse_tile.json``
   * - Constraints
     - ``constraints/mlse_top.func.sdc`` and ``mlse_top.shift.sdc``, the
       tile's three files, each mode file reading its level's common one,
       and ``constraints/mlse_grade.sdc``, which both ``func`` files read
   * - Flow
     - ``flow/``, the ``Makefile`` and ``flow/mlse_top/top.mk``
   * - Sign-off
     - ``signoff/mlse_tile.toml``, ``signoff/mlse_top.toml``, the limits,
       the bump feed points and ``signoff/pending``, which lists no open
       item

11. Open Items
==============

Every row that ``signoff/pending`` held for the top (IR drop, port-register
skew, hold at FF, slew and the RTL comparison) was met in run 10 and again
in runs 11 to 14, 18, 22, 29 and 30, and the list is empty. In run 30
sign-off passed at both levels (SIGNOFF PASS), ``record`` included, and the
flat timing of both levels passed in ``func`` and ``shift``. The top's hold
buffers, which exceeded their target of 1,000 in run 28 (1,069), number 340
in run 30. The items in the table below are still open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Register-file models
     - the ``fakeregfile`` macros have a typical view only, derated by 10% at
       both corners and with 50 ps of hold at every corner, so timing
       through their pins, the top's Liberty, the macro power and the IR
       drop are estimates (sign-off notes them as such in run 30)
   * - Register-file power
     - sign-off adds the specification's 1.1 and 1.8 mW per register file
       to the 5.2 mW of its Liberty at 1066.7 ps (run 30), so the top's
       power and IR drop count 131.3 mW for the twenty macros where 27.6 mW
       is assumed, and err high (section 8.2, design review, R40)
   * - Reroute after the hold repair
     - the repair after the detailed route adds its cells in the routing
       session, and the second detailed route visits every routing region
       again. The repair runs only while the top's own extraction reads
       negative hold or a slew or capacitance violation, and each round
       repairs hold to 10 ps (Datasheet, section 11.5). In run 30 the first
       detailed route ended with 0 violations after 44 minutes, with hold at
       +2.6 ps and no slew or capacitance violation, so no round ran. The
       last round measured is run 18's on release 1.1, which added 3 buffers
       for slew and 79 hold buffers, changed the wires of 478 of 16,591 nets
       and took 32.1 minutes to reroute.
   * - Hand-off folder
     - ``scripts/handoff.py`` is not part of ``make signoff``, so the top's
       LEF and Liberty are written only by ``make handoff`` (section 10)
   * - Spare cells in the tile
     - the tile holds 12 groups (132 cells, 0.45% of its cells), because its
       start utilization window leaves no room for more (Datasheet, section
       11.7)
   * - Rebuilt databases
     - two builds of one commit give byte-equal GDS and final DEF. In runs
       27 and 28 six stage databases, the top's ``final.odb`` among them,
       differed in a few hundred bytes while they compared equal object by
       object. In run 30 and the second build of section 10 every stage
       database of both levels is byte-equal, and the earlier difference was
       not explained. An ECO therefore compares the rebuilt final DEF with
       the checksum in the manifest, not the database.
   * - ``hresetn`` high time
     - the rule of 2 ``hclk`` cycles between two fabric resets binds the
       die's reset controller and is not checked in the block (design
       review, R27)
   * - ``rst_n`` inside a setup window
     - the core reset then asserts one edge later, which is specified but
       not simulated (design review, R28)
