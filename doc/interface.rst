Fling-AMB interface
===================

Fling-AMB has 74 signal pins and 20 supply pads. This document gives every
signal pin and register, and the outcome wherever two requests can meet on
one address or resource. Frame formats, timing and behaviour are in
*Fling-AMB specification*.

The document describes release 1.4. Releases 1.1 and 1.1.1 differ from
releases 1.2 and later in the writes of the error counters, and each
release has its own version field, as noted where they apply.

Pins
----

Every pin has its own pad cell. Inputs use ``sg13g2_IOPadIn``. The link
outputs and the BIST results use ``sg13g2_IOPadOut16mA`` into 5 pF, and the
SDRAM outputs use ``sg13g2_IOPadOut30mA`` into 10 pF. The eight ``dram_dq``
pads are ``sg13g2_IOPadInOut30mA`` with one output enable for all eight.
Supply pads have no port.

Outputs on a forwarded clock are launched by ``half_clk`` and change about
3 ns after the rising edge of their forwarded clock, so the receiver captures
them on its next rising edge. Link inputs are valid 1.0 to 6.5 ns after the
rising edge of their receive clock and are captured on the next rising edge.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - width
     - clock
     - pad cell
     - timing
     - in reset
   * - ``ref_clk``
     - in
     - 1
     - clock ``core_clk``, 7.27 ns (``scan_clk``, 50 ns, in scan)
     - ``IOPadIn``
     - rising edge
     - must run
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - ``IOPadIn``
     - active low, asserts at once, released through a synchronizer
     - low
   * - ``module_id``
     - in
     - 3
     - static
     - ``IOPadIn``
     - board strap, sampled in the first core cycle after the functional reset
     - ignored
   * - ``test_mode``
     - in
     - 1
     - static
     - ``IOPadIn``
     - changed only while ``rst_n`` is low
     - sets the mode
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - ``IOPadIn``
     - shift when high, in scan mode only
     - ignored
   * - ``bist_en``
     - in
     - 1
     - static
     - ``IOPadIn``
     - loaded only while the core reset is asserted
     - loaded
   * - ``bist_done``
     - out
     - 1
     - ``core_clk``
     - ``IOPadOut16mA``
     - rising edge, high until the next reset
     - low
   * - ``bist_fail``
     - out
     - 1
     - ``core_clk``
     - ``IOPadOut16mA``
     - rising edge, high until the next reset
     - low
   * - ``sb_rx_clk``
     - in
     - 1
     - clock, 14.54 ns
     - ``IOPadIn``
     - rising edge
     - ignored
   * - ``sb_rx_data``
     - in
     - 7
     - ``sb_rx_clk``
     - ``IOPadIn``
     - rising edge. Bits 3:0 are scan inputs of chains 0 to 3
     - ignored
   * - ``sb_tx_clk``
     - out
     - 1
     - forwarded, 14.54 ns
     - ``IOPadOut16mA``
     - from a divider flop on the falling edge of ``core_clk``
     - low, starts about two ``ref_clk`` cycles after ``rst_n`` rises
   * - ``sb_tx_data``
     - out
     - 7
     - ``sb_tx_clk``
     - ``IOPadOut16mA``
     - rising edge. Bits 3:0 are scan outputs of chains 4 to 7
     - low
   * - ``nb_rx_clk``
     - in
     - 1
     - clock, 14.54 ns
     - ``IOPadIn``
     - rising edge
     - ignored
   * - ``nb_rx_data``
     - in
     - 7
     - ``nb_rx_clk``
     - ``IOPadIn``
     - rising edge. Bits 3:0 are scan inputs of chains 4 to 7
     - ignored
   * - ``nb_tx_clk``
     - out
     - 1
     - forwarded, 14.54 ns
     - ``IOPadOut16mA``
     - from a divider flop on the falling edge of ``core_clk``
     - low, starts about two ``ref_clk`` cycles after ``rst_n`` rises
   * - ``nb_tx_data``
     - out
     - 7
     - ``nb_tx_clk``
     - ``IOPadOut16mA``
     - rising edge. Bits 3:0 are scan outputs of chains 0 to 3
     - low
   * - ``dram_clk``
     - out
     - 1
     - forwarded, 14.54 ns
     - ``IOPadOut30mA``
     - from a divider flop on the falling edge of ``core_clk``
     - low, starts about two ``ref_clk`` cycles after ``rst_n`` rises
   * - ``dram_cke``
     - out
     - 1
     - ``dram_clk``
     - ``IOPadOut30mA``
     - rising edge, valid within 6.5 ns
     - low
   * - ``dram_cs_n``
     - out
     - 2
     - ``dram_clk``
     - ``IOPadOut30mA``
     - rising edge, valid within 6.5 ns
     - high
   * - ``dram_ras_n``
     - out
     - 1
     - ``dram_clk``
     - ``IOPadOut30mA``
     - rising edge, valid within 6.5 ns
     - high
   * - ``dram_cas_n``
     - out
     - 1
     - ``dram_clk``
     - ``IOPadOut30mA``
     - rising edge, valid within 6.5 ns
     - high
   * - ``dram_we_n``
     - out
     - 1
     - ``dram_clk``
     - ``IOPadOut30mA``
     - rising edge, valid within 6.5 ns
     - high
   * - ``dram_ba``
     - out
     - 2
     - ``dram_clk``
     - ``IOPadOut30mA``
     - rising edge, valid within 6.5 ns
     - low
   * - ``dram_addr``
     - out
     - 13
     - ``dram_clk``
     - ``IOPadOut30mA``
     - rising edge, valid within 6.5 ns
     - low
   * - ``dram_dqm``
     - out
     - 1
     - ``dram_clk``
     - ``IOPadOut30mA``
     - rising edge, valid within 6.5 ns
     - high
   * - ``dram_rclk``
     - in
     - 1
     - clock, 14.54 ns, any phase
     - ``IOPadIn``
     - rising edge
     - ignored
   * - ``dram_dq``
     - in and out
     - 8
     - out ``dram_clk``, in ``dram_rclk``
     - ``IOPadInOut30mA``
     - driven only for the eight beats of a write. Read data valid within
       8.0 ns of the ``dram_rclk`` edge that captures it
     - not driven

Registers
---------

Registers are 32 bits wide and addressed by 8 bits in configuration packets.
Unused bits read as zero and ignore writes. Addresses not listed (0x07 and
0x13 to 0xFF) read as zero and ignore writes, and so do writes to read-only
registers. All registers take their reset values from the functional reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x00
     - identity
     - read
     - 2:0 ``module_id`` as sampled after reset, 15:8 version (0x04 in
       release 1.4, 0x03 in release 1.3, 0x02 in releases 1.2 and 1.2.1,
       0x01 in release 1.1 and earlier)
   * - 0x01
     - control
     - read, write
     - 0 ``last_module`` (0). 1 ``nb_train``, write only: a one makes a
       last module send 64 training patterns northbound. It reads as zero.
       ``nb_train`` has no effect while ``last_module`` is 0, and one write
       may set both
   * - 0x02
     - read latency
     - read, write
     - 4:0 ``read_latency`` in northbound frames (16), which must be 1 to 31
   * - 0x03
     - SDRAM timing
     - read, write
     - 1:0 ``cas_latency`` (2), 4:2 ``t_rcd`` (2), 7:5 ``t_rp`` (2),
       10:8 ``t_wr`` (2), 14:11 ``t_rfc`` (7), all in SDRAM cycles. Every
       value is stored, but only a ``cas_latency`` of 2 or 3 works, and a
       ``t_rcd`` or ``t_rp`` of 0 acts as 1. ``t_wr`` must be 1 or more
   * - 0x04
     - refresh
     - read, write
     - 9:0 ``refresh_interval`` in units of 8 SDRAM cycles (64), valid from
       5 to 65 with the default ``t_rfc``. A new value applies at each
       rank's next timer reload
   * - 0x05
     - reset
     - write, self-clearing
     - 0 ``retrain_sb``, 1 ``retrain_nb``, 2 ``return_reset``. The register
       reads as zero
   * - 0x06
     - status
     - read
     - 0 ``sb_trained``, 1 ``nb_trained``, 2 ``sdram_ready``, 3
       ``calibrated``, 4 ``drop_state``
   * - 0x08
     - idle CRC errors
     - read, write clears or subtracts
     - 15:0 count (0)
   * - 0x09
     - command CRC errors
     - read, write clears or subtracts
     - 15:0 count (0)
   * - 0x0A
     - write-data CRC errors
     - read, write clears or subtracts
     - 15:0 count (0)
   * - 0x0B
     - configuration CRC errors
     - read, write clears or subtracts
     - 15:0 count (0)
   * - 0x0C
     - unknown frames (CRC errors under headers ``0011`` to ``0111``, and
       good frames with those headers)
     - read, write clears or subtracts
     - 15:0 count (0)
   * - 0x0D
     - tag mismatches
     - read, write clears or subtracts
     - 15:0 count (0)
   * - 0x0E
     - queue-full drops
     - read, write clears or subtracts
     - 15:0 count (0)
   * - 0x0F
     - second-read drops
     - read, write clears or subtracts
     - 15:0 count (0)
   * - 0x10
     - read-not-ready frames, including releases that had already passed
     - read, write clears or subtracts
     - 15:0 count (0)
   * - 0x11
     - busy slots
     - read, write clears or subtracts
     - 15:0 count (0)
   * - 0x12
     - alignment errors, both directions
     - read, write clears or subtracts
     - 15:0 count (0)

``sb_trained`` and ``nb_trained`` are high while that direction's FIFO is
being read, so they are low during a retrain until reading restarts. A last
module does not read its northbound FIFO, so its ``nb_trained`` stays low.
``sdram_ready`` rises at the end of initialization and stays high until the
next core reset. ``calibrated`` is cleared by a return-path reset and set
again by the calibration that follows. ``drop_state`` can rarely be read as
one (*Fling-AMB specification*, Error handling and resynchronization).

Error counter writes
~~~~~~~~~~~~~~~~~~~~

An error counter counts one for each event and stops at 0xFFFF. A
configuration write to its address either clears it or subtracts a value
from it, chosen by bit 16 of the write data. The value *v* is bits 15:0.
Bits 31:17 are ignored, and so are bits 15:0 of a clear. A subtraction
stops at zero, and a counter at 0xFFFF ignores it unless *v* is 0xFFFF, so
that a saturated counter reads 0xFFFF until the host writes 0xFFFF back or
clears it.
An event in the cycle of either write is counted on top of the write's
result. The table gives every result, with *c* the count before the write.

.. list-table::
   :header-rows: 1

   * - bit 16
     - count before the write
     - result
     - result with an event in the same cycle
   * - 0 (clear)
     - any
     - 0
     - 1
   * - 1 (subtract *v*)
     - 0xFFFF, *v* other than 0xFFFF
     - 0xFFFF
     - 0xFFFF
   * - 1
     - 0xFFFF, *v* = 0xFFFF
     - 0
     - 1
   * - 1
     - *c* below 0xFFFF, *v* at most *c*
     - *c* - *v*
     - *c* - *v* + 1
   * - 1
     - *c* below 0xFFFF, *v* above *c*
     - 0
     - 1

A broadcast write of either form acts in every module. In release 1.1
every write to a counter clears it, whatever its data, and an event in the
cycle of the write is lost. A write with bit 16 clear therefore has the
same result in both releases apart from that event, and a broadcast clear
works on a channel that holds both.

Shared resources
----------------

The SRAM macros have no collision logic, so the design keeps every read and
write of one macro address apart. The table gives the outcome, or that the
order is free, wherever two requests can meet.

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - write-data buffer, ports A and B
     - deframer write of entry *D*, scheduler read of entry *n*
     - never the same address in one cycle. Entry *n* is read one cycle
       after its write's ACTIVATE, which needs the write marked in the queue,
       and the mark needs (*D* - *n*) mod 512 of 1 to 255 once. *D* rises
       the cycle after the buffer write, so a read comes at least two cycles
       after its entry was written. A data frame that falls on the entry of
       a marked write still in the queue is not written, so the entry is
       written again only after its write has been issued. The write of
       entry *D* and a read of a marked entry are therefore different
       addresses or, by entry bit 8, different macros. After a resynchronization *D* restarts at 0, but a read
       already started happens within one cycle of its ACTIVATE, and the
       next data frame is at least one frame later. In the drop state no data
       frame is written and *D* stops
   * - read-return buffer, ports A and B
     - ``dram_io`` write of entry *e* on ``dram_rclk``, framer read of entry
       *e* on ``core_clk``
     - never the same address at once. Port A writes *e* only during its own
       burst, the low word four and the high word eight cycles after the
       first beat, and pushes the completion with the high word. The framer
       reads *e* only after its completion flag is set, which takes two
       synchronizer flops, the completion register and the flag, more than
       20 ns after the last write. Entries are used in turn, so *e* is
       written again only 512 reads later, against at most 32 reads between
       queuing and release. A calibration read writes nothing, and a read
       whose post was lost to a return-path reset never writes its entry
       late. A return-path reset is asserted on a ``dram_rclk`` edge, so
       it changes no entry but that of a read in flight. Two live entries that share a macro address differ in bit 8, so
       they are in different macros
   * - write-data buffer output
     - the read for the next write and the beats of the current burst
     - the next write's ACTIVATE can come six cycles after a WRITE, and its
       read changes the buffer output under beat 7. ``dram_io`` therefore
       loads the whole burst into its own register with the WRITE command,
       and the output needs to hold only until then
   * - every macro in BIST
     - ``mbist`` read and write of one address
     - an address is read on port B in one cycle and written on port A in the
       next, never both in one cycle. ``BIST_EN`` changes only in reset, and
       the first BIST access comes two cycles after the reset ends
   * - write-data entry
     - write command and its data frame
     - the order is free, within four frames either way (host contract,
       rule 4). A write is issued only once its entry holds the data. If the command comes first, it
       waits in the queue, and reads of its rank wait behind it
   * - northbound slot
     - local frame and a passing frame
     - the passing frame wins unless its header is idle. The local frame is
       then dropped and counted as a busy slot, and a read-not-ready frame
       is counted as a miss as well
   * - northbound slot
     - two reads in one command frame
     - only the first read of the frame, of any module, is queued. A second
       read of this module is dropped and counted, and gets no answer. The
       host sends at most one read per command frame (host contract, rule 2)
   * - northbound slot
     - configuration read with the broadcast bit, answers of several modules
     - only the module named in the module field answers. The broadcast bit
       applies to configuration writes and resynchronization only
   * - northbound slot
     - configuration answer and a read
     - they cannot meet. A configuration frame replaces a command frame, and
       each frame releases at most one read or configuration read
   * - command queue
     - push, pop and flush in one cycle
     - a flush wins, and the push and pop are ignored. A push and a pop in
       one cycle both take place. A push that finds the queue full is
       dropped and counted, even if a pop happens in the same cycle, and the
       module enters the drop state until the next resynchronization. Within
       the host contract the queue never fills at a depth of 8 or more
   * - SDRAM address
     - a read and a later write of the same address
     - the accesses of one bank are performed in queue order. A read that
       misses its slot is replayed after the resynchronization and would
       return the newer data, so the host sends the write only after the
       read has returned data (host contract, rule 7)
   * - SDRAM timing register
     - configuration write and accesses in progress
     - the new value applies at once, also to the timers of accesses in
       progress. Write it only while no access is outstanding, and write
       ``cas_latency`` before initialization ends
   * - read latency register
     - configuration write and queued reads
     - a read keeps the release frame computed when it was queued, and
       reads queued after the write use the new value. After a decrease, a
       read's release frame can come before or with an earlier read's, and
       that read is then dropped and counted as read-not-ready. Write it only
       while no read is outstanding
   * - error counter
     - configuration write and an event in one cycle
     - the event is counted on top of the write's result, whether the
       write clears or subtracts (*Error counter writes*). In release 1.1
       the counter is cleared and the event is lost
   * - SDRAM rank
     - refresh and an access of that rank
     - the refresh waits until every bank of the rank is free, and no new
       access of the rank starts while it is due. A READ or WRITE due in the
       same cycle goes first, and AUTO REFRESH goes before an ACTIVATE of the
       other rank in the same cycle
