.. ===========================================================================
.. interface.rst: ports and registers of mlse_top and mlse_tile
.. ===========================================================================

=====================================
Carnforth-MLSE Ports and Registers
=====================================

1. Top-Level Ports
==================

The ports of ``mlse_top`` are listed in the table below. Directions are seen
from the block.

.. list-table::
   :header-rows: 1
   :widths: 24 8 12 12 44

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 
     - south
     - core clock, 885.4 MHz
   * - ``rst_n``
     - in
     - async
     - south
     - core reset, active low, asserted asynchronously
   * - ``smp_valid``
     - in
     - ``clk``
     - west
     - the samples on ``smp_data`` are valid
   * - ``smp_data[167:0]``
     - in
     - ``clk``
     - west
     - 12 joint samples (section 3.2 of the specification)
   * - ``dec_valid``
     - out
     - ``clk``
     - east
     - ``dec_data`` carries an output group
   * - ``dec_data[47:0]``
     - out
     - ``clk``
     - east
     - 12 Gray-coded symbol pairs
   * - ``hclk``
     - in
     - 
     - south
     - fabric clock, 500 MHz
   * - ``hresetn``
     - in
     - ``hclk``
     - south
     - fabric reset, active low, released synchronously
   * - ``ahb_sel``
     - in
     - ``hclk``
     - south
     - HSEL
   * - ``ahb_addr[11:0]``
     - in
     - ``hclk``
     - south
     - HADDR
   * - ``ahb_trans[1:0]``
     - in
     - ``hclk``
     - south
     - HTRANS
   * - ``ahb_write``
     - in
     - ``hclk``
     - south
     - HWRITE
   * - ``ahb_size[2:0]``
     - in
     - ``hclk``
     - south
     - HSIZE
   * - ``ahb_burst[2:0]``
     - in
     - ``hclk``
     - south
     - HBURST, ignored
   * - ``ahb_prot[3:0]``
     - in
     - ``hclk``
     - south
     - HPROT, ignored
   * - ``ahb_wdata[31:0]``
     - in
     - ``hclk``
     - south
     - HWDATA
   * - ``ahb_ready``
     - in
     - ``hclk``
     - south
     - HREADY, the bus's ready
   * - ``ahb_readyout``
     - out
     - ``hclk``
     - south
     - HREADYOUT
   * - ``ahb_rdata[31:0]``
     - out
     - ``hclk``
     - south
     - HRDATA
   * - ``ahb_resp``
     - out
     - ``hclk``
     - south
     - HRESP, 1 for ERROR
   * - ``scan_en``
     - in
     - 
     - south
     - scan shift enable; also the SE pin of every clock gate
   * - ``test_mode``
     - in
     - 
     - south
     - 1 in test, bypasses the core reset synchronizer
   * - ``scan_in[16:0]``
     - in
     - 
     - south
     - chains 0 to 15 on ``clk``, chain 16 on ``hclk``
   * - ``scan_out[16:0]``
     - out
     - 
     - south
     - chain outputs, 0 until the chains are stitched

``smp_valid`` and ``smp_data`` are sampled at every rising edge of ``clk``.
A cycle with ``smp_valid`` = 1 is accepted unless the core is in reset or the
cycle before was accepted. ``smp_valid`` in the cycle right after an accepted
cycle is ignored.
``dec_valid`` and ``dec_data`` change only at rising edges of ``clk``, and
``dec_data`` holds its last value while ``dec_valid`` is 0.

2. Tile Ports
=============

The ports of ``mlse_tile`` are listed in the table below, for
``ENGINES_PER_TILE`` = 1. All lie on the spine-facing edge, and every one
except ``clk`` is registered just inside the tile.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronized core reset, active low, synchronous
   * - ``smp_step``
     - in
     - the tile's qualifier: this cycle is a step
   * - ``smp_load``
     - in
     - a word is on ``smp_data`` (with ``smp_step``)
   * - ``smp_start``
     - in
     - the word is the first of a window (with ``smp_load``)
   * - ``smp_data[55:0]``
     - in
     - 4 joint samples, the earliest in [13:0]
   * - ``cfg_taps[47:0]``
     - in
     - taps in force, taken with ``smp_start``; ``main_a`` in [7:0], ``post_a``
       [15:8], ``xtalk_a`` [23:16], ``main_b`` [31:24], ``post_b``
       [39:32], ``xtalk_b`` [47:40]
   * - ``srv_valid``
     - out
     - one cycle for each step's survivor entry
   * - ``srv_start``
     - out
     - the entry is that of window step 0 (with ``srv_valid``)
   * - ``srv_data[15:0]``
     - out
     - survivor entry
   * - ``srv_best[1:0]``
     - out
     - best state of the last finished window, held
   * - ``scan_en``
     - in
     - scan shift enable and clock-gate SE
   * - ``scan_in[3:0]``
     - in
     - chain inputs
   * - ``scan_out[3:0]``
     - out
     - chain outputs, 0 until the chains are stitched

3. Register Map
===============

The registers lie in the ``hclk`` domain and are listed in the table below.
Unlisted bits read 0 and ignore writes. Every address not listed is
unmapped.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D4C5345
     - identification
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - [0] COMMIT: 1 starts a commit of the taps and ``SEGMENT``; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - see text
     - [0] COMMIT_PENDING, [1] CORE_RESET
   * - 0x00C
     - ``FIRST_WINDOW``
     - RO
     - 0
     - [31:0] index of the first window of the last commit
   * - 0x010
     - ``SEGMENT``
     - RW
     - 0
     - [7:0] windows per segment, 0 for one unbroken stream
   * - 0x020
     - ``TAP_MAIN_A``
     - RW
     - 0
     - [7:0] ``main_a``, signed
   * - 0x024
     - ``TAP_POST_A``
     - RW
     - 0
     - [7:0] ``post_a``, signed
   * - 0x028
     - ``TAP_XTALK_A``
     - RW
     - 0
     - [7:0] ``xtalk_a``, signed
   * - 0x02C
     - ``TAP_MAIN_B``
     - RW
     - 0
     - [7:0] ``main_b``, signed
   * - 0x030
     - ``TAP_POST_B``
     - RW
     - 0
     - [7:0] ``post_b``, signed
   * - 0x034
     - ``TAP_XTALK_B``
     - RW
     - 0
     - [7:0] ``xtalk_b``, signed

``CONTROL`` is write-only: a read of it returns 0 with an OKAY response.
``STATUS`` is not cleared by ``hresetn``: COMMIT_PENDING follows the commit
handshake and CORE_RESET follows the core reset. ``FIRST_WINDOW`` is cleared by
``hresetn``, except that a commit that is still pending when ``hresetn``
falls, or while the fabric reset is asserted, completes and leaves its window
index in ``FIRST_WINDOW`` (Datasheet, section 7.2). ``FIRST_WINDOW`` counts
windows from 0 after the core reset that preceded the commit and wraps at
2^32.

4. Ordering
===========

Where two requests meet on one register or resource, the outcome is fixed as
shown in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - write, then read of the same register in the next transfer
     - the read returns the register's new value, as section 3 reads it
   * - tap or ``SEGMENT`` write, then ``CONTROL`` write in the next transfer
     - the commit holds the written value
   * - ``CONTROL`` write while COMMIT_PENDING is 1
     - ERROR, no change, the pending commit goes on
   * - tap write while COMMIT_PENDING is 1
     - the register changes, the pending commit keeps its held values
   * - ``hresetn`` during a commit
     - the commit completes with the held values and updates
       ``FIRST_WINDOW``
   * - ``rst_n`` during a commit
     - the commit completes with the new configuration, at window 0 after
       the core reset unless the core applied it before the reset
   * - ``CONTROL`` write or ``STATUS`` read right after a commit write
     - the commit is seen as pending
   * - both resets during a commit, overlapping by 8 ``hclk`` cycles
     - the commit is abandoned, and the core keeps the configuration that it
       holds, the new one if a window took the commit before the core reset
   * - commit that meets a window start in the core
     - that window or the next uses the new configuration, as
       ``FIRST_WINDOW`` reports
   * - ``smp_valid`` in the cycle after an accepted cycle
     - the samples are dropped
   * - ``smp_valid`` during a core reset
     - the samples are dropped
