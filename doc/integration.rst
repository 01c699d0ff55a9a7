.. ===========================================================================
.. integration.rst: integration notes for the chip team
.. ===========================================================================

=================================
Carnforth-MLSE Integration Notes
=================================

1. Block
========

Carnforth-MLSE (``mlse_top``) is the joint two-lane PAM4 sequence detector
of one adjacent-wavelength lane pair. It takes 12 joint samples from the
equalizer in at most every second cycle of the 885.4 MHz core clock and
gives the FEC 12 Gray-coded symbol pairs for each accepted cycle, which is 6
symbol pairs per cycle at full input rate. A lane pair carries 60 joint
samples per cycle (53.125 GBd over the 885.4 MHz clock), so ten blocks are
needed for each lane pair and 40 for the four lane pairs of the eight
wavelengths.

The block is a hard macro of 365.09 x 237.87 um in ASAP7, built as eight
copies of the tile ``mlse_tile`` around a spine of twenty SRAM macros. Its
function, schedule, resets and floorplan are specified in
``doc/specification.rst``, and its ports and registers in
``doc/interface.rst``. Both levels are routed to GDS. The tile signs off,
and the top does not yet (sections 7 and 8).

2. Neighbours
=============

2.1 Equalizer
-------------

The equalizer drives ``smp_valid`` and ``smp_data`` at the west edge. The
rules that it must keep are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Rule
   * - Samples
     - 12 joint samples per accepted cycle on ``smp_data``, sample 12q in
       bits [13:0] (specification 3.2)
   * - Rate
     - at most one accepted cycle in two. ``smp_valid`` in the cycle right
       after an accepted cycle is ignored and its samples are dropped.
   * - Gaps
     - any number of idle cycles is allowed. A gap stalls the whole block
       and reappears in ``dec_valid``.
   * - Timing
     - 450 ps of input delay against ``clk``. The block registers the
       samples at the edge.
   * - Core reset
     - samples are dropped while the core is in reset. The first accepted
       cycle can be the one that ends at the fifth rising ``clk`` edge after
       ``rst_n`` rises (specification 7.1).
   * - Configuration
     - a commit must have been written before the first samples
       (section 4).

Where several blocks share a lane pair, the equalizer sends each block runs
of 96 N consecutive symbols (8 N accepted cycles), and ``SEGMENT`` is set to
N in the block (specification 5.3). The first run starts with the first
accepted cycle after the core reset. The block replaces the samples across
each joint by zero, so that decisions near a joint use no samples of the
neighbouring run. A commit of the taps alone keeps the runs where they are.
A commit that changes ``SEGMENT`` to a new value other than 0 restarts the
runs at its first window, which is known only afterwards from
``FIRST_WINDOW``. ``SEGMENT`` should therefore be changed only before the
first samples or by a commit during a core reset, which is applied to
window 0.

2.2 FEC
-------

The FEC receives ``dec_valid`` and ``dec_data`` at the east edge, with
510 ps of output delay against ``clk``. Output group g carries the
decisions for samples 12g to 12g + 11 (specification 3.2 and 5.8). The
timing of the output is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Behaviour
   * - Valid pattern
     - ``dec_valid`` repeats the accepted-cycle pattern of the input,
       delayed by 5 cycles (DEC_DELAY + 1), from accepted cycle D_OUT = 148
       on.
       The FEC therefore sees at least one idle cycle between two groups,
       and every input gap again.
   * - Latency
     - group g leaves DEC_DELAY cycles after accepted cycle g + 148 ends,
       which is about 300 cycles (339 ns) at full input rate.
   * - End of stream
     - the last 148 groups stay inside the block until further samples
       are accepted, so a stream is flushed by 148 more accepted cycles.
   * - Idle data
     - ``dec_data`` holds its last value while ``dec_valid`` is 0.
   * - Core reset
     - groups in flight are dropped, and ``dec_valid`` stays 0 until the
       decisions of the new stream arrive.

3. Clocks and Resets
====================

The block has two asynchronous clocks, listed in the table below. Both
enter on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 885.4 MHz (1129.4 ps)
     - 100 MHz
     - samples, tiles, memories and decisions
   * - ``hclk``
     - 500 MHz
     - 100 MHz
     - AHB-Lite slave and registers

The resets and their minimum lengths are given in the table below
(specification 7). Both clocks must run while a reset is asserted, because
every flop after the synchronizers is reset synchronously.

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - Reset
     - Assertion and release
     - Minimum length
     - Effect
   * - ``rst_n``
     - asserted at any time, released at any time
     - 16 ``clk`` cycles low
     - clears the stream and the core logic and keeps the configuration
   * - ``hresetn``
     - asserted at any time, released synchronously to ``hclk``
     - 4 ``hclk`` cycles low, and at least 2 ``hclk`` cycles high between
       two resets
     - clears the AHB-Lite slave and registers, and lets a commit in flight
       complete
   * - both
     - together
     - 8 ``hclk`` cycles of overlap
     - abandons a pending commit

At power-up both resets must be asserted together for at least 8 ``hclk``
cycles, because the commit handshake starts in an unknown state. A core
reset alone needs no new commit afterwards. Software that must keep a
pending commit across a fabric reset waits until ``STATUS.CORE_RESET`` reads
0 (specification 7.3).

4. Programming
==============

The registers are reached over AHB-Lite with 32-bit word transfers only
(``doc/interface.rst``, section 3). Every other size, an unaligned or
unmapped address, a write to a read-only register and a write to
``CONTROL`` while a commit is pending get the two-cycle ERROR response. The
sequence for bringing the block up is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Action
     - Note
   * - 1
     - assert both resets at power-up (section 3)
     - the configuration is undefined until the first commit
   * - 2
     - write ``TAP_MAIN_A`` to ``TAP_XTALK_B`` (0x020 to 0x034) and
       ``SEGMENT`` (0x010)
     - a read returns the written value at once
   * - 3
     - write 1 to ``CONTROL.COMMIT`` (0x004)
     - before the first samples
   * - 4
     - start the samples
     - the commit stays pending until the core issues window 0
   * - 5
     - poll ``STATUS`` (0x008) until COMMIT_PENDING reads 0
     - a ``CONTROL`` write meanwhile gets ERROR and changes nothing
   * - 6
     - read ``FIRST_WINDOW`` (0x00C)
     - 0 for a commit made before the first samples

The taps are updated in traffic by steps 2, 3, 5 and 6. Writes to the tap
registers after step 3 do not change the pending commit. When
``FIRST_WINDOW`` reads w, output groups from 8w on use the new taps, because
window w holds the decisions for samples 96w to 96w + 95. A commit is applied
only at a window start, so it stays pending while no samples arrive.

5. Test
=======

The block has 17 scan chains, listed in the table below with their lengths
from the placed levels. Chains never mix the clock domains.

.. list-table::
   :header-rows: 1
   :widths: 14 12 50 24

   * - Chains
     - Clock
     - Contents
     - Flops
   * - 0 to 15
     - ``clk``
     - a share of the top's core flops near tile k/2, then two of that
       tile's four chains
     - 1,704 or 1,705
   * - 16
     - ``hclk``
     - the flops of the AHB-Lite slave and registers
     - 194

In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. ``scan_en`` also drives the SE pin of every clock gate, so that
every scan flop shifts. ``test_mode`` bypasses the core reset
synchronizer, whose two flops are the only flops without scan, so that
``rst_n`` drives the core reset directly. The scan pins lie on the south
edge, and the test controller has half the period on each side of a chain.
The SDFH scan flops have an inverting output only, so a chain with an odd
number of flops inverts. The chains exist only in the placed netlists. In
the RTL and the synthesized netlists ``scan_out`` is 0.

6. Physical Integration
=======================

The block's outline, pins and power are summarized in the table below
(specification 10 and 11).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Value
   * - Outline
     - 365.09 x 237.87 um
   * - Pins
     - samples on the west edge and decisions on the east edge, both within
       the spine's height. Clocks, resets, AHB-Lite, ``test_mode`` and scan
       on the south edge, in the middle 10 um channel.
   * - Layers
     - signals on M1 to M7, M8 and M9 for power only
   * - Supply pins
     - VDD and VSS straps on M9 at a 10 um pitch
   * - Bumps
     - taken as one VDD and one VSS bump every 50 um, staggered, on 16 um
       pads
   * - Static IR drop
     - 0.5% in the tile and 2.5% at the top, 3% per rail in all
   * - Macro power
     - 1.1 mW per ``fakeregfile_64x64`` and 1.8 mW per
       ``fakeregfile_128x64``, 27.6 mW in all

7. Hand-off Views
=================

``make handoff-tile`` and ``make handoff-top`` build each level to GDS, and
``make signoff`` builds both and runs the sign-off command and the project's
own checks on them. ``make rebuild`` removes the build folders of both
levels and places them again. The views are written to the places in the
table below.

.. list-table::
   :header-rows: 1
   :widths: 24 42 16 18

   * - View
     - File
     - Target
     - State
   * - RTL and file lists
     - ``rtl/*.sv``, ``design.json``, ``designs/mlse_tile.json``
     - 
     - in the repository
   * - Constraints
     - ``constraints/mlse_top.func.sdc``, ``mlse_top.shift.sdc`` and the
       tile's three files, each mode file reading the level's common one
     - 
     - in the repository
   * - Synthesized netlists
     - ``build/mlse_tile/1_synth.v``, ``build/mlse_top/1_synth.v``
     - ``synth-tile``, ``synth-top``
     - built, without scan chains
   * - Placed databases
     - ``build/mlse_tile/detail_place.odb``,
       ``build/mlse_top/detail_place.odb``
     - ``tile``, ``top``
     - built, without clock trees
   * - Tile abstract and timing models
     - ``build/mlse_tile/views/mlse_tile.lef``, ``mlse_tile_ss.lib``,
       ``mlse_tile_tt.lib``, ``mlse_tile_ff.lib``
     - ``handoff-tile``
     - from the routed tile, one corner to a session, without a driving
       cell on the ports
   * - Scan chain reports
     - ``build/mlse_tile/scan_chains.rpt``,
       ``build/mlse_top/reports/scan_chains.txt``
     - ``tile``, ``top``
     - built
   * - Bit-slice report
     - ``build/mlse_tile/bitslice.rpt``
     - ``bitslice-report-tile``
     - built
   * - Placed timing
     - ``build/mlse_tile/timing_func.rpt`` and ``timing_shift.rpt``, the
       same in ``build/mlse_top``
     - ``timing-tile``, ``timing-top``
     - ideal clocks, placement parasitics
   * - Spine congestion
     - ``build/mlse_top/congestion_spine.rpt``
     - ``congestion-top``
     - global route after placement
   * - Layout pictures
     - ``build/mlse_tile/detail_place.png``,
       ``build/mlse_top/detail_place.png``
     - ``image-tile``, ``image-top``
     - built
   * - Routed databases, netlists, DEF, SPEF and GDS
     - ``build/<level>/final.odb``, ``final.v``, ``final.def``,
       ``final.spef``, ``final.gds``
     - ``handoff-tile``, ``handoff-top``
     - built; the top's GDS holds the tile's
   * - Sign-off and own checks
     - ``build/signoff/<level>/report.json``, ``build/own/``
     - ``signoff``
     - run (``runs/08``, ``runs/09``)

8. Open Items
=============

The items in the table below are open at this stage.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - State
   * - Sign-off of the top
     - the top misses VSS IR drop (2.60% against 2.5%), slew on about ten
       pins, hold by 2.3 ps on one register-file input, port-register skew
       (98.8 ps against 56.5 ps) and the RTL comparison of twelve scheduler
       registers (``signoff/pending``, ``runs/09``). The block is not signed
       off.
   * - Top clock tree
     - 170.5 ps of register skew at SS and 4,482 hold buffers, and the hold
       ECO reroutes the whole top
   * - SRAM timing
     - the ``fakeregfile`` macros have a typical view only, derated by 10%
       at both corners, so figures through the macros are estimates
   * - ``hresetn`` high time
     - the rule of 2 ``hclk`` cycles between two fabric resets binds the
       system's reset controller and is not checked in the block (R27)
   * - ``rst_n`` inside a setup window
     - the core reset then asserts one edge later, which is specified but
       not simulated (R28)
   * - Block count
     - one engine per tile gives 6 symbol pairs per cycle, so the die needs
       ten blocks per lane pair, twice the five of the plan
