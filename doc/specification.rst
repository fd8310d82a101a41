Fling-AMB specification
=======================

Fling-AMB is the buffer chip of one SDRAM module in a daisy chain of eight.
It repeats link frames in both directions, takes the frames addressed to its
own module, drives two ranks of x8 SDR SDRAM, and returns read data in empty
northbound frames at a programmed latency. The chip is one flat design in IHP
SG13G2 with its pad ring, eight two-port SRAM macros and about 12,000
standard cells (30,000 in the plan), clocked at 137.5 MHz.

The host sits at the north end of the chain. Southbound frames travel from the
host through every module to the last one, and northbound frames travel back.
A module's southbound input is called ``sb_rx`` and its repeated output
``sb_tx``. Its northbound input from the next module is ``nb_rx`` and its
northbound output toward the host is ``nb_tx``.

The ports and registers are specified in the interface document
(*Fling-AMB interface*). The findings of the design review and the tests that
cover them are in *Fling-AMB design review*.

Clocks
------

All clocks of the chain come from one shared reference, so every clock below
has an exact frequency relation to ``core_clk``. Phases are unknown and wander
slowly, so every crossing is treated as asynchronous.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - ``core_clk``
     - pad ``ref_clk``
     - 7.27 ns
     - the core
   * - ``half_clk``
     - ``core_clk`` through a clock gate enabled on alternate cycles
     - 14.54 ns
     - transmit, repeater output and SDRAM output registers
   * - ``repeat_clk``
     - ``core_clk`` through a clock gate enabled on the other cycles
     - 14.54 ns
     - repeat registers, frame counters, FIFO read state, scheduler
       command counter and refresh prescaler
   * - ``sb_tx_clk``, ``nb_tx_clk``, ``dram_clk``
     - divide-by-two flops on the falling edge of ``core_clk``
     - 14.54 ns
     - forwarded clocks on the output pads
   * - ``sb_rx_clk``, ``nb_rx_clk``
     - pads of the same names
     - 14.54 ns
     - link capture and the write side of the receive FIFOs
   * - ``dram_rclk``
     - pad ``dram_rclk``
     - 14.54 ns
     - SDRAM read capture, beat assembly, read-return buffer port A
   * - ``scan_clk``
     - pad ``ref_clk`` in scan mode
     - 50 ns
     - scan shift

A free-running toggle flop on ``core_clk``, called the phase flop, enables the
``half_clk`` gate, and its inverse enables the ``repeat_clk`` gate. A
``half_clk`` edge falls on every core edge that follows a cycle with the phase
flop high, and a ``repeat_clk`` edge on every other core edge. The
forwarded-clock divider flops sample the phase flop on the falling edge, so
each forwarded clock rises half a core cycle before the ``half_clk`` edge that launches its data. Data at the pins
therefore changes about 3 ns after the forwarded clock's rising edge, inside
the receiver's window of 1.0 to 7.24 ns. One SDRAM cycle is two core cycles,
and the core logic that feeds ``half_clk`` registers uses the phase flop as
its enable.

The phase flop and the three divider flops are reset by the core reset. The
forwarded clocks are therefore low while the core reset is asserted and start
about two ``ref_clk`` cycles after ``rst_n`` rises, when the core reset
synchronizer releases. They keep running through BIST, link retrains and
return-path resets. While the core reset is asserted, ``half_clk`` and
``repeat_clk`` follow ``core_clk`` on every edge, so that their registers take
their reset values at a clock edge.

Link and frames
---------------

A link direction has seven data lanes (lanes 0 to 6) and a forwarded clock at
68.75 MHz. Each lane carries one bit per clock, sent on the rising edge and
captured on the next rising edge. One unit interval (UI) is 14.54 ns, two
core cycles.

A frame is 12 UI on seven lanes, 84 bits, and lasts 174.5 ns (24 core
cycles). Frame bit *i* is sent in UI *i* / 7 on lane *i* mod 7 (integer
division). The fields are:

.. list-table::
   :header-rows: 1

   * - frame bits
     - field
   * - 3:0
     - header (UI 0, lanes 0 to 3)
   * - 67:4
     - payload bits 63:0 (payload bit *p* is frame bit *p* + 4)
   * - 83:68
     - CRC bits 15:0 (CRC bit *c* is frame bit *c* + 68)

The CRC is CRC-16/CCITT: polynomial x\ :sup:`16` + x\ :sup:`12` + x\ :sup:`5` + 1
(0x1021), initial value 0xFFFF, no final inversion, computed over frame bits 0
to 67 in order, bit 0 first. One serial step with input bit *b* is
``feedback = crc[15] ^ b; crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000)``.

Frame kinds
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - header
     - kind
     - direction
     - payload
   * - ``0000``
     - idle
     - both
     - all zero
   * - ``0001``
     - command
     - southbound
     - command 0 in bits 31:0, command 1 in bits 63:32
   * - ``0010``
     - configuration
     - southbound
     - configuration packet
   * - ``0011``
     - read data
     - northbound
     - 64 bits of read data
   * - ``0100``
     - read not ready
     - northbound
     - all zero
   * - ``0101``
     - configuration answer
     - northbound
     - value in bits 31:0, module in bits 34:32, register address in bits 42:35
   * - ``0110``, ``0111``
     - reserved
     - none
     - never sent
   * - ``1ttt``
     - write data
     - southbound
     - 64 bits of write data, sequence tag ``ttt``

A southbound frame with a good CRC and a reserved or northbound header
(``0011`` to ``0111``) is counted as an unknown frame and otherwise ignored.
It does not enter the drop state.

The idle frame is one fixed pattern, with header and payload zero and its CRC
(``0x2383``). Idle traffic therefore toggles no data bits.

The training pattern is not a frame. In each 12 UI it carries a one on all
seven lanes in UI 0 and zeros in UI 1 to 11. Its CRC field does not match, so
a receiver recognizes it by exact comparison of all 84 bits and does not
count it as a CRC error.

Every frame's CRC is checked, idle frames included. An error is counted under
the kind that the received header shows.

Commands
~~~~~~~~

A command frame holds two 32-bit commands. Command 0 is taken before
command 1.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - opcode: ``00`` none, ``01`` read, ``10`` write, ``11`` reserved (taken as none)
   * - 4:2
     - module
   * - 5
     - rank
   * - 7:6
     - bank
   * - 20:8
     - row
   * - 27:21
     - burst-aligned column (column address bits 9:3)
   * - 30:28
     - write sequence tag (writes only)
   * - 31
     - reserved, zero

A burst of eight beats of 8 bits fills one 64-bit payload. Beat *k* carries
payload bits 8\ *k* + 7 to 8\ *k*, for writes and reads alike.

Write sequence numbers
~~~~~~~~~~~~~~~~~~~~~~

Writes are numbered across the whole channel, whatever module they address.
Every module counts every write command it receives (the command count *C*)
and every write-data frame (the data count *D*), both modulo 512. The host
gives write *n* the tag *n* mod 8, in its command and in its data frame, and
sends the data frames in the order of their commands. A data frame may come
up to four frames before or after its command.

A module stores every write-data frame at write-data buffer entry *D* mod 512,
whoever it belongs to, then increments *D*. A write command for this module
with sequence number *n* = *C* is queued with *n*. The queue marks the write
once entry *n* holds its data, which is when (*D* - *n*) mod 512 lies between
1 and 255, and the write may be issued from then on, however many channel
writes pass it while it waits (for the end of calibration, for example). A
write-data frame that falls on the entry of a marked write that still waits,
512 writes later, is not stored. A module therefore never takes another
module's data, since each entry belongs to exactly one write of the channel
while it is needed.

A command tag that differs from *C* mod 8, or a data tag that differs from
*D* mod 8, is a tag mismatch, whichever module the write belongs to. The
mismatching command or data frame is discarded, *C* or *D* does not advance,
and the module enters the drop state at once, so command 1 of a frame whose
command 0 mismatched is discarded too. A write command for this module that
finds the queue full still advances *C*, is counted as a queue-full drop, and
puts the module in the drop state in the same way.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - payload bits
     - field
   * - 2:0
     - module
   * - 3
     - broadcast: every module takes a write or resynchronization packet
   * - 5:4
     - operation: ``00`` write, ``01`` read, ``10`` resynchronization, ``11`` reserved, ignored
   * - 15:8
     - register address
   * - 47:16
     - write data
   * - 63:48
     - zero

A read answers with a configuration-answer frame, in the slot that a data read
in the same frame would use. The register's value is sampled when the answer
frame is built, one frame before its slot. A read is answered only by the
module named in its module field, whatever its broadcast bit, because every
module answering would put several frames into one slot.

Error handling and resynchronization
------------------------------------

A module enters the drop state on a CRC error in any southbound frame,
whatever kind its header shows, on a tag mismatch, and when a command of its
own finds the queue full. A damaged frame may have been a command or
write-data frame whose header was hit, so the module cannot tell a harmless
error from a lost access. A command lost to a full queue leaves the module
one access short in the same way.

In the drop state, the module discards every command, write-data and
configuration frame, configuration reads included, except a resynchronization
packet. *C* and *D* stop, and discarded frames are not tag-checked. CRC errors
and unknown frames are still counted. Commands already in the queue are not
affected. A queued write whose data frame was discarded waits at the head
until the resynchronization empties the queue.

A resynchronization packet (broadcast or to this module) clears the drop
state, sets *C* and *D* to zero, and empties the command queue. SDRAM accesses
already started complete. Reads removed from the queue keep their slots and
are answered with read-not-ready frames. The read-return entry counter, the
completion flags and the release list are not reset, because a burst started
before the packet would otherwise mark a newer read with the same entry
complete.

Errors are counted by kind in saturating 16-bit counters (*Error
counters*, below). The status register has a ``drop_state`` bit, but a
status read that arrives in the drop state is discarded like any other
configuration frame. You can see the bit set only when the drop state begins
between the decoding of a status read and the building of its answer, so it
serves mainly for debugging the host. To find out whether a module dropped
traffic, read its error counters after the resynchronization.

Host recovery
~~~~~~~~~~~~~

The host resynchronizes when an answer it expects is missing, garbled or
read-not-ready, or when a status answer shows the drop state. A garbled
northbound frame in a slot where the host expects nothing is ignored.

The resynchronization packet is always sent broadcast. A packet to one module
would reset that module's *C* and *D* while the others keep counting, and the
channel-wide write numbering would no longer hold. The packet is also a fence
for writes. The host numbers writes from zero after it, and sends both the
command and the data frame of a write after it, so a data frame never leads
its command across the packet.

After the packet, the host replays in order every access from its oldest
unconfirmed one on, including the confirmed ones among them. This replay set
is fixed when the packet is sent. A read is confirmed by its data. A write is
confirmed when a read of its address returns data, where that read was sent
after the write's latest copy and after the last resynchronization. Answers to
copies sent before the last resynchronization are still checked against the
expected data, but they confirm nothing. Replaying only the unconfirmed
accesses can put an older write to an address after a newer one (*Protocol
models*, C7). A replayed read returns what its address holds, which can be
the data of a later write that was performed before the resynchronization.

Error counters
~~~~~~~~~~~~~~

Each of the eleven error counters counts one for each event of its kind and
stops at 0xFFFF. The host reads a counter, adds the reading to its own total
and writes the reading back with bit 16 of the data set. That write
subtracts the value, stopping at zero, so every event after the register was
sampled for the answer stays counted. A counter at 0xFFFF ignores the
subtraction unless the value is 0xFFFF, because a write-back of an older
reading would otherwise leave a small count that hides the saturation. A
write with bit 16 clear clears the counter. An event in the cycle of either
write counts, and a broadcast write acts in every module. The results are
given in *Fling-AMB interface*, Error counter writes.

The subtraction is new in release 1.2. In release 1.1 every write clears
the counter and an event in the cycle of the write is lost, so the events
between the host's read and its clear are lost too. The version field of
the identity register tells the two releases apart.

Note that a configuration write has no answer. A module in the drop state
discards a write-back like any other configuration frame, and it answers no
read until the next resynchronization, so a read of that module answered
after the write-back shows that the write-back was taken.

Host contract
-------------

Flow control is by rate. The host keeps the following rules for the whole
channel:

1. At most eight SDRAM accesses in any eight consecutive frames, and at most
   two per command frame.
2. At most one read per command frame. A second read in one frame is dropped
   by the module it addresses and counted.
3. At most one access to one bank of one rank of a module in any four
   consecutive frames, so at most two in any eight.
4. Each write-data frame within four frames of its command, in command order.
5. At most one configuration read outstanding per module.
6. No access to the calibration location (rank 0, bank 3, row 8191, column
   burst 127).
7. A write to an address is sent only after every earlier read of that
   address has been answered with data. Otherwise a read that misses its slot
   and is replayed returns the newer data (*Protocol models*, C4).
8. No access to a module in the nine frames that follow the frame that
   carries its return-path reset. The scheduler stops for up to 5.5 frames
   after the reset, and accesses that arrive meanwhile can fill the queue
   (*Sizes and margins*, Queue occupancy).
9. After a core reset, no access to a module until a read of its status
   register shows ``calibrated``. The scheduler issues no queued access until
   calibration ends, over 100 us after the reset, and accesses that arrive
   meanwhile can fill the queue (*Sizes and margins*, Queue occupancy).

After an error the host follows *Host recovery*. A command that finds the
queue full is dropped, counted, and puts its module in the drop state. Under
these rules the queue never holds more than eight accesses (see *Sizes and
margins*), so throughput does not depend on ``QUEUE_DEPTH`` within 8 to 24.
The rules are derived for the default SDRAM timing and refresh interval,
with a CAS latency of 2 or 3.

Link training and pass-through
------------------------------

Receive path
~~~~~~~~~~~~

Each ``link_rx`` captures its lanes on the rising edge of its receive clock.
Two delay flops per lane provide deskew of 0, 1 or 2 UI. The latest lane
takes no delay and is written into the receive FIFO straight from its pin, so
latency counts from the latest lane of each UI.

After its domain's reset ends, ``link_rx`` searches for the training pattern.
It looks for the first UI in which every lane has seen its one within the
last three UIs. The position of each lane's one gives its deskew (0 for the
latest lane), and that UI is UI 0 of a frame. When the same deskew and frame
phase are seen in four consecutive patterns, the link locks. From the next
frame start on, every deskewed UI is written into the FIFO with a flag that
marks UI 0 of a frame. Lock is kept until the domain is reset again.

The FIFO has eight entries of eight bits (seven lanes and the frame-start
flag). Its write pointer is Gray-coded, synchronized into ``core_clk`` by two
flops and compared there. The read pointer is on ``half_clk``. The head entry
goes straight into the repeat register (``sb_repeat`` or ``nb_merge``), which
loads on ``repeat_clk``, at the end of a cycle with the phase flop low, so the
repeat register is the FIFO's read stage. Once reading has started, the core
reads one UI per SDRAM cycle.

Transmit frame counters
~~~~~~~~~~~~~~~~~~~~~~~

Each transmit direction has a frame counter at its repeat stage, in
``sb_repeat`` and ``nb_merge``. It holds the UI index (0 to 11) of the UI in
the repeat register and a frame number modulo 64. A frame boundary is the
``half_clk`` edge at which UI 0 of a frame enters the transmit register.
``nb_frame_boundary`` is high in the core cycle before the northbound
boundary, and ``nb_frame`` then holds the number of the frame that starts
there.

Reading is started in a cycle with the phase flop low, and the head entry
enters the repeat register at the end of that cycle:

* At the first lock after a core reset, reading starts in the first such
  cycle in which the synchronized fill level is at least two and the head
  entry is a frame start. The frame counter of that direction is set so that
  this UI is UI 0.
* After a retrain, the frame counter keeps running. Reading starts at the
  first retained frame boundary at which the head entry is a frame start and
  the synchronized fill level is at least one. A retrain can find the frames
  up to one UI later than before, because the phase wanders. The start at a
  fill of two leaves exactly this one UI of margin, so the frame start is
  still at the head at the retained boundary and the latency is unchanged.

Once started, reading continues on every ``half_clk`` edge. A frame-start
flag read at any UI other than 0 is counted as an alignment error and the
stream is passed on unchanged.

Pass-through
~~~~~~~~~~~~

``sb_repeat`` registers each southbound UI once on ``repeat_clk`` across the die
and ``link_tx`` sends it on the next ``half_clk`` edge. Before the southbound
link first starts reading, ``sb_tx`` sends zeros on every lane. During a
retrain it sends whole idle frames. The training pattern passes through like
any other data, so the modules behind train from the same pattern.

``nb_merge`` does the same northbound and puts this module's frames into
their slots (*Read return*). Before the northbound path of a module that is
not the last one first starts reading, ``nb_tx`` sends zeros, and a local
frame that falls due then is dropped and counted as a busy slot.

With ``last_module`` set, ``nb_tx`` sends zeros until ``nb_train`` is written,
then 64 training patterns, then idle frames or this module's own frames, at
the southbound frame phase. A local frame that falls due before ``nb_train``
is written or while training patterns are sent is dropped and counted as a
busy slot. The last module ignores ``nb_rx`` and counts no alignment errors
on it.

Training sequence
~~~~~~~~~~~~~~~~~

1. After ``rst_n`` rises, the host sends the training pattern southbound for
   at least 64 frames. Every module locks its southbound link in turn, since
   each repeats the pattern. The host then sends idle frames.
2. The host writes ``last_module`` in the last module's control register, and
   then sets its ``nb_train`` bit. The last module sends its own northbound
   frames from then on. Its northbound frame boundary is its southbound frame
   boundary, so its northbound frame number equals its southbound frame
   number. It sends 64 training patterns northbound, then idle frames.
3. Each other module locks its northbound link on that pattern and starts its
   northbound pass-through. The host sees the pattern, then idle frames.
4. The host calibrates each module's read latency with a training read and
   writes the read latency register.

Retrain
~~~~~~~

Writing a retrain bit (*Fling-AMB interface*, Registers) resets one receive
domain alone. The request is taken in the core first. At the next frame
boundary of that direction, the core stops reading the FIFO, and the
repeater sends whole idle frames from that boundary on. The core then holds
the receive domain in reset for eight core cycles, resets the FIFO's read
side, and releases the domain through its reset synchronizer. ``link_rx``
trains again on the pattern that the host (southbound) or the last module
(northbound, after ``nb_train``) sends, and the FIFO restarts at the retained
boundary. The host sends at least 64 training patterns after the retrain
write, as at the first training (northbound, it writes ``nb_train`` of the
last module). The status register shows the link as trained once reading has
restarted.

While a receive domain is in reset, its lanes are ignored and its FIFO
accepts nothing.

Command path
------------

``deframer`` folds each UI read from the FIFO into the frame's CRC as it
arrives and compares the CRC field as UIs 9 to 11 arrive. It stores the
header, and the payload only of command, configuration and write-data
frames, and it decodes the frame two cycles after its last UI. Training
patterns are recognized by a match of all 84 bits that is kept UI by UI, and
are ignored. Idle frames are checked and otherwise ignored.

For a good command frame, each command is taken in order:

* A write command of any module increments *C* after its tag check. If it
  addresses this module, it is queued with its sequence number.
* A read command addresses this module if its module field matches. Only the
  first read of the frame, of any module, may be queued. A read of this module
  is queued with the next read-return entry (a counter modulo 512) and its
  release frame.
* A command that finds the queue full is dropped and counted, and the module
  enters the drop state. A read dropped this way, or as a second read, gets
  no release and no answer frame.

The release frame of a read or configuration read is ``nb_frame`` in the
cycle in which it is queued, plus one, plus the read latency *L* (read latency
register). Decoding takes a fixed number of cycles after the frame's last UI
reaches the repeat register, so a module's release frame depends only on its
link timing, which the host's training read measures.

The command queue is a FIFO of ``QUEUE_DEPTH`` entries. The scheduler sees its
first two entries. Command 0 of a frame is pushed, or the queue flushed by a
resynchronization, at the second core edge after the ``half_clk`` edge that
launches the frame's last UI on ``sb_tx``, and command 1 one core edge later.

SDRAM
-----

The SDRAM is JEDEC SDR, x8, two ranks (``dram_cs_n[1:0]``), four banks,
13 row and 10 column bits, burst length 8, clocked at 68.75 MHz
(14.54 ns). Every access is closed-page: ACTIVATE, then READ or WRITE with
auto-precharge.

Timing
~~~~~~

Timing parameters are in SDRAM cycles and programmable (*Fling-AMB
interface*, Registers), except tMRD, which is fixed at 2 cycles. The defaults
suit a part with tRCD and tRP of 15 ns, tWR of 15 ns, tRFC of 70 ns and CAS
latency 2.

.. list-table::
   :header-rows: 1

   * - rule
     - value, default in cycles
   * - ACTIVATE to READ or WRITE
     - tRCD, 2
   * - READ to first data
     - CL, 2
   * - ACTIVATE to the next ACTIVATE of the bank, after a READ
     - tRCD + 8 + tRP, 12
   * - ACTIVATE to the next ACTIVATE of the bank, after a WRITE
     - tRCD + 7 + tWR + tRP, 13
   * - READ to READ, WRITE to WRITE, WRITE to READ
     - 8
   * - READ to WRITE
     - 8 + CL + 1, 11 (one idle bus cycle), or 8 + CL + 2 after a long
       round trip (*Calibration*)
   * - AUTO REFRESH to ACTIVATE in the same rank
     - tRFC, 7
   * - MODE REGISTER SET to next command
     - tMRD, 2

A READ or WRITE always follows its ACTIVATE by exactly tRCD, so the data bus
spacing is kept between ACTIVATE commands. Only one READ or WRITE can be
pending at a time, because the next ACTIVATE comes at least eight cycles later
and tRCD is at most seven.

A ``t_rcd`` or ``t_rp`` of 0 is taken as 1, in the bank times and in
initialization. A ``t_rfc`` of 0 gives the shortest wait the counter allows,
one cycle. ``t_wr`` must be 1 or more.
``cas_latency`` must be 2 or 3 and written before initialization ends,
because it goes into the mode register once. Write the timing register only
while no access is outstanding, since a new value applies at once to the
counters of accesses in progress.

At most one command is issued per SDRAM cycle. In every cycle without a
command, both ``dram_cs_n`` are high (DESELECT, which has the effect of a NOP),
and ``dram_ba`` and ``dram_addr`` keep their last value to avoid toggling.
``dram_cke`` is high from the start of initialization. ``dram_dqm`` is high
until initialization ends and low afterwards.

Scheduling
~~~~~~~~~~

The scheduler takes the queue's head. It may take the second entry instead in
two cases: when the head's rank is refreshing or waiting to refresh and the
second entry addresses the other rank, and when the head is a write that
waits for its data and the second entry is a read of another bank. A rank
waits to refresh while its refresh is due, and it is refreshing from its AUTO
REFRESH until its banks may be activated again. Accesses of one bank are
therefore issued in queue order. A read can go ahead of an earlier write of
its rank to another bank, and the order between ranks is free. A write may be
issued only once its data is in the write-data buffer. Its ACTIVATE is issued when the bank, the rank and
the command bus allow it and the data-bus spacing will hold at its READ or
WRITE, which follows exactly tRCD later.

Each SDRAM cycle is two core cycles. In the core cycle with the phase flop
high, the scheduler checks the candidate (bank, rank, data bus, write data)
and registers the result. In the core cycle with the phase flop low, it
chooses the command in this order: the READ or WRITE due tRCD after its
ACTIVATE, an initialization command, AUTO REFRESH of rank 0, of rank 1, and an
ACTIVATE. A READ or WRITE therefore never waits for the command bus, and AUTO
REFRESH goes before an ACTIVATE of the other rank in the same cycle. An idle
scheduler puts the ACTIVATE of a newly queued access on the command bus at
most three ``half_clk`` edges after the push.

The issue needs the queue entry to be still valid in the core cycle of the
issue. A resynchronization that empties the queue in the cycle between the
check and the issue stops the ACTIVATE. An ACTIVATE issued in the same cycle
as the flush is carried out, because the access has started. A push or pop in
a flush cycle is ignored.

At the ACTIVATE of a read, the scheduler posts the burst's start slot and its
read-return entry to the return-clock domain. At the ACTIVATE of a write, it
reads the write-data entry, and the buffer's output changes one SDRAM cycle
later. ``dram_io`` loads the whole 64-bit burst into its own beat register
with the WRITE command, drives beat 0 with it and beats 1 to 7 from the
register on the next seven edges, with ``dram_dq`` driven for exactly these
eight edges. The buffer output needs to hold only until the WRITE command.
This matters because the next write's ACTIVATE can come six cycles after a
WRITE, and its buffer read then changes the output under beat 7.

Refresh
~~~~~~~

A prescaler divides the SDRAM clock by 8, and each rank has a refresh timer
in those units (refresh interval *I* in the refresh register, default 64, so
512 cycles or 7.45 us). The prescaler and timers start at the end of
initialization, one SDRAM cycle after MODE REGISTER SET. Rank 0's first
refresh is due a full interval later and rank 1's floor(*I* / 2) + 1
prescaler units later, so rank 1 goes first and the ranks stay about half an
interval apart. A timer reloads when it expires, whatever the delay of
the refresh, so the average rate is exact.

When a rank's refresh is due, no new access of that rank starts. Once all its
banks are free, the scheduler issues AUTO REFRESH to it, and the rank is busy
for tRFC. If both ranks are ready in one cycle, rank 0 is refreshed first.
The other rank's accesses go on meanwhile. A refresh waits at most one bank
time (13 cycles) for the rank's banks and one cycle for a READ or WRITE, so a
rank is refreshed at most 527 cycles (7.67 us) after its previous refresh or
the mode register set, below the 7.8 us that 8192 rows in 64 ms need.

``refresh_interval`` must be larger than (tRFC + 28) / 8, or a rank can be
held for refresh indefinitely and the queue starves, and at most 65, so that
the 7.8 us hold. With the default tRFC that is 5 to 65.

Initialization
~~~~~~~~~~~~~~

After the core reset ends in functional mode, the scheduler raises
``dram_cke`` and issues DESELECT for 7,000 SDRAM cycles, then issues to both
ranks PRECHARGE ALL, two AUTO REFRESH commands, and MODE REGISTER SET with
``dram_ba`` 0 and ``dram_addr`` 0x023 at CL 2 or 0x033 at CL 3 (burst
length 8, sequential, CAS latency from the timing register, burst writes),
observing tRP, tRFC and tMRD. The wait is 101.8 us at 137.5 MHz and 101.8 us
at the ``ref_clk`` period of 7.27 ns that the testbench and the constraints
use. It meets the 100 us of the SDRAM data sheet for any ``ref_clk`` up to
140.0 MHz, 1.8% above the rated frequency.

``sdram_ready`` (status register) rises one SDRAM cycle after MODE REGISTER
SET, and ``dram_dqm`` goes low tMRD after the command. The calibration write
follows at once (below). No queued access is issued before calibration ends,
so the host sends a module no access until a read of its status register
shows ``calibrated`` (host contract, rule 9).

Addressing
~~~~~~~~~~

At ACTIVATE, ``dram_addr`` is the row and ``dram_ba`` the bank. At READ and
WRITE, ``dram_addr[9:0]`` is the column (burst-aligned column times eight) and
``dram_addr[10]`` is one (auto-precharge). ``dram_cs_n[r]`` is low for
commands to rank *r*, and both are low for PRECHARGE ALL, AUTO REFRESH during
initialization, and MODE REGISTER SET.

Read return
-----------

Return-clock slot counter
~~~~~~~~~~~~~~~~~~~~~~~~~

The SDRAM returns read data with ``dram_rclk``, which has the SDRAM clock's
frequency and an unknown phase. The read-return path in ``dram_io`` runs on
``dram_rclk`` and captures ``dram_dq`` on its rising edge, but only for the
beats of a posted read and during calibration. It keeps a free-running slot
counter modulo 64. The scheduler keeps a command counter of SDRAM cycles
modulo 64, and a command gets the value that the counter takes at its issue.

Each read posts, through a four-entry asynchronous FIFO, its start slot
(the command counter value of its READ command plus CL) and its read-return
entry. The post is written in the core cycle after the read's ACTIVATE, at
least tRCD + CL SDRAM cycles before the first beat (3 with tRCD 1 and CL 2,
4 at the defaults), and three
``dram_rclk`` cycles cover the FIFO's synchronization. At most two reads are
in flight, against four entries. When the slot counter equals the start slot
at the head of the FIFO, the beat in the capture register is beat 0 of that
read. Bursts that return out of issue order therefore land in their own
entries.

The capture register is clocked at the edge that brings the slot counter to
the start slot at the FIFO head (beat 0) and at the seven edges after it
(beats 1 to 7), and at every edge while a calibration post is at the head.
At all other edges it holds its value. The write data that ``dram_io``
drives through the bidirectional pads also returns on ``dram_dq``. Outside
calibration it is never captured, because the scheduler's bus spacing keeps
``dram_dq_oe`` low in every read beat. During calibration the last beats of
the calibration write can be captured at some return-clock delays, which is
harmless, because a match needs all eight beats of the pattern in order. The
enable of beat 0 needs the post in the return domain one cycle before its
start slot. In the testbench, at tRCD 2 and CL 2 and over the whole sweep of
the return-clock delay, the post was there 3 to 4 cycles before its start
slot. tRCD 1 takes one cycle off that by the count above. It is not run in
the testbench, because the SDRAM model's tRCD of 15 ns rejects it at this
clock.

Return clock gate
~~~~~~~~~~~~~~~~~

The return domain is clocked only while a read is expected. A root gate on
``dram_rclk``, right after its scan multiplexer, is open while a post is at
the FIFO head, while its burst is in progress and in the cycle of the
buffer write of its high word, which also pushes the completion. A
calibration post stays at the head until the match, so the gate is open for
the whole calibration. Everything else in the domain hangs below this gate:
the capture gate, the beat assembly and completion registers, and, through
the port A clock multiplexer, the write gates of the read-return buffer.
These are the second and last gate level below ``dram_rclk``. In BIST the
multiplexer selects ``core_clk`` as before, and in scan shift the gate is
open.

Only the registers that must see every return-clock edge stay on an
ungated branch.

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - why ungated
   * - slot counter
     - 6
     - counts every SDRAM cycle, in step with the command counter
   * - post FIFO write-pointer synchronizer
     - 6
     - a post after any idle time must reach the head, which opens the gate
   * - return reset synchronizer
     - 2
     - the domain must leave a return-path reset with no read expected
   * - total
     - 14
     -

The gate's enable is the head-valid compare of the synchronized write
pointer with the read pointer, the burst-active flag and the buffer write
strobe. It is not registered again, because the latch of the gate cell
already holds it through the high phase, and a register would delay the
first gated edge by one cycle. The read pointer and both flags are
registers below the gate, which change only on gated edges, so the only
event that opens a closed gate is a new pointer value out of the ungated
synchronizer.

A read's first gated edge is counted as follows:

#. The core writes the post and its Gray pointer in the core cycle after
   the read's ACTIVATE.
#. The first synchronizer stage takes the pointer at the next
   ``dram_rclk`` edge.
#. The second stage takes it one edge later, and the head is valid.
#. In the low phase that follows, the latch of the gate takes the enable,
   and the latch of the capture gate takes the beat-0 enable if the slot
   counter is one short of the start slot.
#. The next edge is the first gated edge.
#. Beat 0 is captured at the edge that brings the slot counter to the start
   slot. The beat assembly first loads at the edge after it.

The root gate therefore needs nothing that the capture gate did not already
need, which is the head valid one edge before the beat-0 edge. The lead of
the first gated edge over the beat-0 edge is one cycle less than the lead
of the valid head.

.. list-table::
   :header-rows: 1

   * - tRCD (CL 2)
     - valid head before the beat-0 edge
     - first gated edge before the beat-0 edge
     - with a late synchronizer edge
   * - 2 (default)
     - 3 to 4 cycles
     - 2 to 3 cycles (29.1 to 43.6 ns)
     - 1 to 2 cycles (14.5 to 29.1 ns)
   * - 1
     - 2 to 3 cycles
     - 1 to 2 cycles (14.5 to 29.1 ns)
     - 0 to 1 cycle (0 to 14.5 ns)

The tRCD 2 figures are from every read of the 12 bench runs on the RTL
with the gate (3 cycles only in ``return_clock`` at some return-clock
delays, 4 in all other reads), and tRCD 1 takes one cycle off them, as
above. A late synchronizer edge is a first stage that resolves towards the
old pointer value, which the bench does not model. Even then, at tRCD 1,
the first gated edge is the beat-0 edge itself, which is all that the
capture register needs, so every read is captured whole.

Calibration
~~~~~~~~~~~

Calibration sets the slot counter against the command counter. The
scheduler writes the calibration pattern (beats 0x01, 0x02, 0x04, 0x08,
0x10, 0x20, 0x40, 0x80) to the calibration location and reads it back with a
marked post. The WRITE is marked too, and ``dram_io`` drives the pattern
itself, so the write-data buffer is not read. The return domain compares the
last eight captured beats with the pattern in every cycle. On the match, it
sets its slot counter so that the cycle in which the first beat was captured
carries the posted start slot, pops the marked post and reports calibration to
the core. The calibration read writes nothing into the read-return buffer and
sends no completion, so no completion flag is set by it.

Calibration runs after initialization and after every return-path reset.
During calibration no queued read or write is issued, and refresh goes on.
Because calibration measures the whole round trip, a return-clock delay of up
to 26 ns (1.8 SDRAM cycles) between ``dram_clk`` and ``dram_rclk`` at the
pins is absorbed, including a delay over a whole SDRAM cycle.

Calibration also times the round trip for the bus spacing. The scheduler
counts core cycles from the calibration read's ACTIVATE until ``calibrated``,
which ``dram_io`` synchronizes on both core clock edges, so the count has a
step of half a core cycle. A count more than 50 half cycles beyond
4 × (tRCD + CL), a return-clock delay from about 14.8 ns in the testbench
(just over one SDRAM cycle), marks the round trip as long. After a long round trip a
READ is followed by a WRITE one cycle later than otherwise (*Timing*),
because the read's last beat is still on the pins when the WRITE would drive
beat 0 two cycles after that beat left the SDRAM. In the testbench a
delay up to 18 ns works without the extra cycle, so the mark has about 3.5 ns
of margin there. On silicon the pad and clock-tree delays shift the mark and
the collision on the pins by different amounts, which is not analysed.

Return-path reset
~~~~~~~~~~~~~~~~~

The return-path reset bit (*Fling-AMB interface*, Registers) gives a one-cycle
pulse. ``dram_io`` stretches it into ``return_hold``, high for sixteen core
cycles. The return domain's reset synchronizer takes ``return_hold`` on
``dram_rclk``, so the domain enters reset two ``dram_rclk`` edges after the
hold rises and leaves it two edges after the hold falls. Because the reset is
asserted on a ``dram_rclk`` edge, port A of the read-return buffer changes
only after an edge, and a return-path reset never changes an entry other than
that of a read in flight. The completions and data of reads that completed
before the pulse are kept. While ``return_hold`` is high, the core side of
both return FIFOs is cleared, ``calibrated`` is cleared and new posts are
ignored.

On the pulse, the scheduler stops issuing queued accesses at once, waits 32
SDRAM cycles, so that the return domain is out of reset before the next
post, and then calibrates again. A pulse during calibration restarts it. A
pulse during initialization only resets the return domain, since calibration
follows anyway. A READ whose ACTIVATE was issued before the pulse still goes
out. Its post or its completion is lost, so it is answered not ready, and at
most its own entry is written.

The reset clears every enable term of the return clock gate, so the gate
closes and stays closed through the 32 SDRAM cycles. The domain's reset
synchronizer and the post pointer synchronizer are on the ungated branch,
so the domain leaves reset on ``dram_rclk`` alone, and the calibration post
opens the gate as any read's post does.

Completion
~~~~~~~~~~

``dram_io`` assembles beats 0 to 3 into the low word and beats 4 to 7 into the
high word, writes each word into the read-return buffer on ``dram_rclk`` as
soon as it is complete, and pushes the entry number into a four-entry
completion FIFO to the core at the same edge as the high-word write. The
core keeps a completion flag for each of 32 outstanding reads, indexed by
entry bits 4:0, with entry bits 8:5 stored beside it. The flag is cleared when
a read is queued with that entry and set when its entry number returns with
matching upper bits. A read therefore completes out of order safely, and a
late completion of an old read never marks a newer one complete.

Release and framing
~~~~~~~~~~~~~~~~~~~

``nb_framer`` keeps a release list of 32 entries in queue order, each with its
kind (read or configuration read) and release frame. The read-return entry of
the next read comes from a counter that follows the deframer's read-entry
counter, and the address of the one outstanding configuration read (host
contract, rule 5) is held in one register.

At each northbound frame boundary, the framer looks at the list head. If its
release frame is the next frame, it builds that frame:

* A configuration read is answered with the register's value.
* A read whose completion flag is set is read from the read-return buffer and
  sent as read data.
* Otherwise the frame is a read-not-ready frame, and the miss is counted.

A head whose release frame has already passed is removed and counted as a
read-not-ready frame, and no frame is sent for it.

The frame is complete with its CRC before the boundary of its release frame.
``nb_merge`` puts it into that northbound frame if the passing frame's header
is idle. If the passing frame is not idle, the passing frame is kept, the
local frame is dropped, and a busy slot is counted. A read-not-ready frame
that finds its slot busy is counted twice, once as a miss and once as a busy
slot. The last module has no passing frames and sends its own frames, or
idle frames, in every slot.

Read latency
~~~~~~~~~~~~

``read_latency`` must be 1 to 31. A read needs the read latency of *Sizes
and margins* to carry data. Shorter values give these results:

.. list-table::
   :header-rows: 1

   * - *L*
     - result
   * - 1 to 10
     - configuration reads are answered. Reads may be answered not ready,
       and with 1 every read is, since no access completes within a frame
   * - 11 to 31
     - every read within the host contract carries its data

Modes
-----

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - ``bist_en``
     - mode
   * - 0
     - 0
     - functional (``func``)
   * - 1
     - x
     - scan, with ``scan_en`` selecting shift (``shift``)
   * - 0
     - 1
     - memory BIST (``bist``)

Change ``test_mode`` and ``bist_en`` only while ``rst_n`` is low, and hold
``rst_n`` low for at least four ``ref_clk`` cycles around the change.

Memory BIST
~~~~~~~~~~~

A register loads ``bist_en`` only while the core reset is asserted and drives
every macro's ``BIST_EN``. When the reset ends with it set, ``mbist`` runs a
March C- test on all eight macros at once, writing through port A and reading
through port B of each macro, with one comparator per macro. The elements are
up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0) and up (r0),
with all-zero and all-one words. An address is read in one cycle and written
in the next, so the two ports never meet. The functional logic is held in
reset meanwhile, with every functional macro enable low, and the functional
outputs keep their reset values while the forwarded clocks run. The
read-return buffer's port A clock multiplexer selects ``core_clk`` in BIST
mode, so that port is tested at core speed.

``bist_done`` rises 2,566 core cycles (18.7 us) after ``rst_n`` rises.
``bist_fail`` rises two cycles after the first mismatch, at the latest
together with ``bist_done``. Both stay until the next reset. To return to
functional mode, hold ``rst_n`` low, clear ``bist_en``, and release ``rst_n``.

Scan
~~~~

In scan mode, clock multiplexers give every domain ``ref_clk`` and the resets
are held inactive. Scan is inserted by the flow, so the RTL and the
synthesized netlist hold no scan flops. At the floorplan every flop
(``sg13g2_dfrbpq_1``) is replaced by ``sg13g2_sdfrbpq_1``, and every
register-bank gate that synthesis added by the test-enabled gate
``sg13g2_slgcp_1``, which the clock gate wrapper already uses. The ``SCE`` pin
of every scan flop and the test enable of every clock gate, the macro clock
gates excepted, are driven from ``scan_shift`` (``test_mode & scan_en``).
These gates are therefore open in shift, and with ``scan_en`` low the inserted
design behaves as the RTL in either mode. The macro clock gates inside the
buffers have their test enable tied low, and every macro enable is held low in
shift, so the macro clocks are off. In capture the macros can be accessed from
scan-loaded values, and no scan test relies on their read data.

.. list-table::
   :header-rows: 1

   * - chains
     - scan in
     - scan out
     - flops of
   * - 0 to 3
     - ``sb_rx_data[3:0]``
     - ``nb_tx_data[3:0]``
     - west half of the core
   * - 4 to 7
     - ``nb_rx_data[3:0]``
     - ``sb_tx_data[3:0]``
     - east half of the core

Each chain ends on the transmit register that drives its lane's output pad.
No multiplexer is added, and the link outputs keep their delay against the
forwarded clock. The last flop of a chain is therefore a ``half_clk``
register, never a synchronizer stage. The chains are stitched after global
placement. Each chain starts on the flop of its lane's receive domain that is
nearest to its scan-in pad, so that the scan-in reaches a flop of the clock
that the lane's input delay counts from; no functional-mode crossing bound
then applies to a scan-in. Within each half the other flops follow in order
of clock domain: the falling-edge flops first, then the receive domain, the
return domain, and the core domain last. A falling-edge flop after a
rising-edge one takes that flop's bit half a cycle later and adds no shift
cycle; the flush allows for it. A lockup latch (``sg13g2_dllrq_1``, on the
launching flop's clock) is placed wherever a chain passes from one
rising-edge domain to another, and each synchronizer's second stage directly
follows its first.

The design has 2,950 scan flops in chains of 368 (chains 2 and 6) and 369
flops, nine lockup latches (two in chain 0, one in each other chain) and 48
replaced register-bank gates (run ``release_6``). The scan flush (``make scan-flush``) simulates
the gate netlist with ``test_mode``, ``scan_en`` and ``rst_n`` high and
shifts a pseudo-random pattern through all eight chains at 50 ns for 758
cycles. It checks every scan-out bit once the chain is full, and every flop's
state against its place in its chain over the last 16 cycles, with the shift
delay of each flop taken from the chain order. On the final netlist it passes
53,504 checks, and with two neighbouring flops of chain 0 swapped it fails.

Capture starts from the state that the shift has loaded, because the resets
stay inactive in scan mode. A link that the load leaves locked keeps the
deskew and frame phase that the load gave it, and only a reset of its domain
ends a lock, so that link does not train again in scan mode. Every scan flop
with a reset clears to zero (a register that resets to one is kept
inverted), so shifting zeros into every chain for at least 371 cycles, the
length of the longest chain, loads the reset state of the whole design. Load
that state before any capture that expects the links to train on the
training pattern.

A partial load cannot keep an untrained link from starting. While the FIFO
of ``link_rx`` is idle, its first frame start is written into entry 0
whatever the loaded write pointer holds, and the read pointer is held on
entry 0 until reading starts.

Resets
------

``rst_n`` asserts every domain's reset asynchronously. Each of the four clock
domains (core, southbound receive, northbound receive, return) releases its
reset through its own two-flop synchronizer. ``module_id`` is sampled in the
first core cycle after the functional reset ends.

.. list-table::
   :header-rows: 1

   * - reset
     - cause
     - what it does
     - the ports meanwhile
   * - core
     - ``rst_n``
     - clears every register. The SDRAM is initialized and calibrated again,
       and the links train again
     - every output low except ``dram_cs_n``, ``dram_ras_n``, ``dram_cas_n``,
       ``dram_we_n`` (high, a DESELECT) and ``dram_dqm`` (high). ``dram_dq``
       is not driven. The forwarded clocks are low and start about two
       ``ref_clk`` cycles after ``rst_n`` rises
   * - southbound receive
     - ``rst_n`` or the southbound retrain bit
     - clears the lane capture, deskew, lock and FIFO write side. A retrain
       holds it for eight core cycles
     - ``sb_rx_data`` ignored, ``sb_tx`` sends idle frames
   * - northbound receive
     - ``rst_n`` or the northbound retrain bit
     - as above, northbound
     - ``nb_rx_data`` ignored, ``nb_tx`` sends idle frames, or this module's
       own frames in their slots
   * - return
     - ``rst_n`` or the return-path reset bit
     - clears read capture, the slot counter and both return FIFOs. The
       scheduler issues no queued access until calibration has run again
     - ``dram_dq`` input ignored, reads in flight are answered not ready

The first access after any reset ends is accepted normally. A frame whose
first UI is read in the first cycle after a receive domain's restart, and a
read issued in the first SDRAM cycle after recalibration, are handled like
any other.

Floorplan and clocking
----------------------

The die is square and pad-limited by the north edge, which holds 32 pads. The
cells and macros sit in a central core region sized for 53% utilization.

The macros stand in four rows of two along the north and south edges of the
core. The read-return buffer is in the south, next to the ``dram_dq`` and
``dram_rclk`` pads. Its two rows face a shared band of about 180 um that
holds the read capture, beat assembly and the ``DOUT`` registers. The
write-data buffer is in the north, mirrored. Each row leaves a channel of
about 120 um in its middle. The centre of the core holds the link receivers
and the northbound transmitter at its west end, the southbound transmitter
and northbound receiver at its east end, the repeaters between them, the
deframer and queue toward the west, and the scheduler toward the north.

``core_clk`` enters at the south mid-edge. Its insertion delay, pad included,
must stay below 3.5 ns to every sink.

.. list-table::
   :header-rows: 1

   * - segment
     - rising-edge sinks, ns
   * - pad
     - 0.3
   * - wire to the core
     - 0.2
   * - trunk to the core's centre
     - 0.8
   * - branch gate
     - 0.3
   * - distribution
     - 0.8
   * - unit or register-bank gate
     - 0.3
   * - leaf
     - 0.4
   * - total
     - 3.1

Ungated branches whose latest sink is early are delayed by delay cells ahead
of a ``sg13g2_buf_8``, up to the 80th percentile of all sink arrivals, so that
the branches are balanced and hold repair needs fewer delay cells. The
forwarded-clock divider flops sit on an ungated branch and see the pad's
slower falling delay (about 0.8 ns), about 2.6 ns in all.

Clock gating has three kinds of gate, and no register sits more than two
gates below the root of the ``core_clk`` tree. The two half-rate root gates,
``u_half_gate`` (``half_clk``) and ``u_repeat_gate`` (``repeat_clk``), hang on
the root and stay open at idle, and a gate that a unit hangs on one of them
is the second and last gate above its registers. Branch gates clock the north
band, the south band and the scheduler area. Each unit gates its own registers on their work,
and synthesis adds a register-bank gate on every load enable of eight bits or
more, except below the ``dram_io`` pin gate and the ``dram_sched``
initialization gate: those unit gates already sit below a branch gate
(``half_clk`` and the scheduler gate), and a bank gate there was a third level
whose registers came out the latest sinks of the tree, over 3.5 ns. Their
load enables are multiplexers instead. Every FIFO entry has its own gate,
opened by its write, and so has every entry of the framer's release list and
completion table. Macro clocks are gated by their enables. Each gate is
placed at the centre of the pins that it drives.

.. list-table::
   :header-rows: 1

   * - branch gate
     - branch
     - open for
   * - ``u_north_gate``
     - write-data buffer
     - a write-data frame with a good CRC in the check stage outside the
       drop state, a buffer read and the two cycles after it, BIST
   * - ``u_south_gate``
     - framer and the core side of the read-return buffer
     - the framer's work, a command or configuration frame with a good CRC
       in the check stage, a completion, BIST
   * - ``u_sched_gate``
     - scheduler and command queue
     - ``sched_busy``, a command or configuration frame with a good CRC in
       the check stage

The branch gates take their enables from registers or through a few gates
only. The deframer's check-stage flags ``command_check`` and ``data_check``
take the registered frame header, CRC result and drop state, and are high in
every cycle of the push, flush, release and write strobes that they stand
for. The strobes pass the command decode and the queue state, and missed the
gate's setup window. A branch
gate's clock pin is reached about 2 ns before the deepest leaves that launch
its enable, so each enable path must reach its gate within 4.8 ns of the
launching clock edge at the slow corner. ``sched_busy`` is high while the
scheduler has work (initialization, calibration, a return-path reset, a queued
access, an access or refresh in progress) and in the core cycle of each
refresh tick, which comes once every eight SDRAM cycles. The command counter
and the refresh prescaler (the tick group) advance once per SDRAM cycle on
``repeat_clk``. The tick group never stops, because refresh
runs at idle and the command counter must stay in step with the free-running
slot counter of the return domain.

Inside the units the gates are these:

* ``deframer`` clocks its frame registers from ``half_clk``, on which its
  UIs arrive, through gates for the running CRC, for the CRC result and
  training match, for the header and for each payload UI. A gate opens only
  for a UI that changes its registers or belongs to a command, configuration
  or write-data frame, so a run of idle frames clocks none of them. The check
  stage and counters are clocked from the end of any frame but a training
  pattern or an idle frame with a good CRC until the frame's commands and
  data are taken.
* ``dram_sched`` gates its initialization sequencer apart from its bank and
  data-bus timers, both behind the scheduler gate.
* ``nb_merge`` clocks its slot source at each northbound frame boundary and
  the held local frame only at a boundary that takes it, each on its own
  gate below ``half_clk``. Its training counter has a gate on ``core_clk``,
  open for ``nb_train`` and while training patterns are sent.
* ``dram_io`` clocks the SDRAM pin and burst registers only when the command
  changes or a write burst is in progress, the core side of both return FIFOs
  only for a post, a completion, a return hold or a change of the
  calibration flag, the whole return domain below a root gate on
  ``dram_rclk`` only while a read is posted or its burst and buffer write
  are in progress (*Return clock gate*), and, below that gate, the read
  capture register only for the beats of a posted read and during
  calibration.
* ``mbist`` is clocked only in BIST, ``config_regs`` for a write, an error
  event, the strap sample and the end of a pulse, and the retrain state in
  ``amb_core`` for a request or a retrain in progress.
* At lock, ``link_rx`` stops the clock of its training detector and of any
  deskew stage that no lane uses.

At idle the receive capture and FIFOs, the repeat and merge registers, the
transmit registers, the tick group, the synchronizers, the return-clock slot
counter and the clock trunk still run. Of these, the repeat and merge
registers, the FIFO read state and the tick group run on ``repeat_clk`` and
the transmit registers on ``half_clk``. The registers that stay on the
ungated ``core_clk`` and run at idle are the phase flop, the synchronizers
into the core and the forwarded-clock divider flops. The framer and the
deframer's registers are not clocked at idle, and the scheduler and command
queue only for the refresh ticks and the refreshes.

Pass-through latency
--------------------

The limit is 10 core cycles from pin to pin in each direction. The RTL is
held to 9, so that the output delay of about 6 ns fits in the last cycle.
The worst case arises when the data reaches the pins at the earliest point of
the input window and the start decision falls at its latest.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles, worst
   * - earliest data at the pins (1.0 ns after its clock edge) to the capture edge
     - 1.9
   * - capture of the next UI, which the start at a fill of two waits for
     - 2
   * - write-pointer synchronizer, two flops
     - 2
   * - wait for a cycle with the phase flop low, head into the repeat register
     - 2
   * - repeat register to transmit register (``half_clk`` edge)
     - 1
   * - RTL, pins to the transmit register
     - 8.9
   * - output, from the ``half_clk`` edge at the ``ref_clk`` pad to the data
       pins: clock pad, clock tree, clock to Q and output pad into 5 pF
       (7.40 ns northbound, run ``release_10``)
     - 1.02
   * - receive clock at the capture flops later than the core clock at the
       synchronizers, counted whole (northbound, run ``release_10``: the
       synchronizers are clocked 0.36 ns after the capture flops)
     - 0
   * - total
     - 9.92

The start decision can fall anywhere in a window of one UI, so the RTL figure
lies between 6.9 and 8.9 cycles and keeps its value until the next training.
Phase wander after training changes it by the amount of the wander. Latency
is measured from the latest lane of each UI to the ``half_clk`` edge that
launches the same UI. The testbench reports the worst UI it saw as
``sb_pass_cycles`` and ``nb_pass_cycles``.

The core flops that sample the receive domains, the pointer synchronizers
first, are clocked after the receive clock reaches its capture flops: the
tree stage puts a ``sg13g2_buf_8`` with delay cells ahead of them, to about
2.4 ns at the slow corner on placement parasitics. A UI captured at a receive
edge then reaches the synchronizers at the next core edge at the latest, as
in the testbench.

The pass-through check (``make check-pass-latency``) adds the delays of the
chip to these testbench figures. It times the latest database at the slow
corner with propagated clocks and extracted parasitics. The output delay is
taken whole, from the worst lane and edge. The receive delay is counted as
one whole core cycle when the receive clock reaches the capture flops later
than the core clock reaches the synchronizers, because at the one phase of a
testbench run even a small delay can move the synchronizer sample to the
next core edge. The receive data pad (0.8 ns) is not added, since the capture
edge sets when a UI enters the chip.

.. list-table::
   :header-rows: 1

   * - direction
     - testbench
     - output
     - receive
     - total
     - margin to 10
   * - southbound
     - 6.94
     - 0.98
     - 0
     - 7.92
     - 2.08
   * - northbound
     - 8.03
     - 1.02
     - 0
     - 9.05
     - 0.95

The figures are in core cycles. They come from the final database of run
``release_10``, the layout of release 1.1 (runs/final_8.rst), timed on its
extracted wires, and from the ``workload`` run of the testbench. The
receive ECO stage clocks the receive-sampling flops after the capture
flops in both directions: southbound at 2.24 ns against 1.92 ns,
northbound at 2.74 against 2.38 ns, so neither counts a whole receive
cycle (run ``release_2`` counted one southbound, with the sampling flops at
1.79 ns and the capture flops at 1.89 ns). A training whose start decision
falls late in its window gives up to 8.9 cycles in the testbench, and the
chip then takes 9.92 cycles northbound by the table above. Run
``release``, before the receive-sampling delay, gave 10.05 cycles
northbound.

Sizes and margins
-----------------

The figures below use the default timing (tRCD 2, CL 2, tRP 2, tWR 2, tRFC 7)
and a 512-cycle refresh interval. Frames are 12 SDRAM cycles, so four frames
are 48 cycles and eight frames 96.

Scheduler cost
~~~~~~~~~~~~~~

An access's cost is the spacing from its ACTIVATE to the next one. The base
cost is 8 cycles, which is also the cost of a WRITE followed by a READ. A READ
followed by a WRITE costs 11, for its idle bus cycle, and 12 after a long
round trip (*Calibration*). An access followed by one to the same bank costs
13 after a write and 12 after a read.

Rule 3 keeps two accesses to one bank at least four frames apart. Accesses
received in four consecutive frames therefore all go to different banks. Two
accesses to one bank can follow each other in the queue only if the module
received nothing in the three frames between them, and those 36 idle cycles
more than pay for the 5 extra. Among eight accesses in eight frames there is
room for at most one such gap.

In eight frames a module receives at most eight accesses (rule 1), so the base
is 64 cycles. A READ followed by a WRITE happens at most four times in eight
accesses, which adds at most 4 × 3 = 12 cycles, and a same-bank succession
adds at most 5. Eight accesses cost at most 64 + 12 + 5 = 81 cycles, leaving
15 of the 96. With CL 3 a READ followed by a WRITE costs 12, and the total is
at most 85, leaving 11. A long round trip adds one cycle to each READ
followed by a WRITE, so the totals are 85 and 89, leaving 11 and 7. Over
longer stretches rule 2 and the data frames set the pace. A command frame
carries at most one read and each write takes a data frame, so a READ and
WRITE pair takes two frames (24 cycles) of the channel against a cost of at
most 13 + 8 = 21.

A refresh holds its rank for at most one bank time (13 cycles) and tRFC
(7 cycles) from the last ACTIVATE, 20 cycles where the next access would have
waited 8, so it adds at most 12 cycles. At the default refresh interval
(64) the ranks refresh at least 248 cycles, 2.6 times eight frames, apart
(*Refresh*), so at most one refresh falls in any eight frames, and the time
between two refreshes leaves at least 18 spare cycles (248 / 96 × 7) against
the 12. The scheduler therefore keeps up with the host under rules 1 to 3,
with CL 2 or 3.

Queue occupancy
~~~~~~~~~~~~~~~

The queue fills when a write at its head waits for its data, which may come
four frames after the command (rule 4). A read in second place passes the
waiting write (*Scheduling*), but a write there waits too, and so do the
accesses behind it. The fullest case is eight accesses in four frames, a
write and a read in each, with the first write's data in the fourth frame
after its command. Rule 1 leaves the four frames before them empty, which
gives time to issue every access received earlier, and the four frames after
them free of accesses, so the next eight accesses arrive in the four frames
that follow. The last of them arrives seven frames (84 cycles) after the first
write's data frame.

The read received with the first write goes while the write waits. The write
is issued two cycles after its data frame, with six accesses behind it, at
most three of them reads (rule 2). Their six gaps cost at most 3 × 13 + 3 × 8
= 63 cycles at CL 3 after a long round trip (*Scheduler cost*), and a refresh
adds at most 12. The first group's last ACTIVATE therefore comes at most
2 + 63 + 12 = 77 cycles after the data frame, 7 cycles before the next
group's last access arrives, and more with CL 2 or a short round trip. A
frame with two writes only shortens the wait, because the data frames follow
in command order within four frames of their commands (rule 4). The queue
therefore never holds more than eight accesses, and a depth of 8 is enough
with no entry to spare. Deeper queues add nothing. The ``burst_refresh`` run
sends this case with CL 3, at return-clock delays of 15.5 to 26 ns and with
rank 1's refresh falling due at several places near the first group's end.
``make queue-bound`` runs the case cycle by cycle over every order of write
and read in each frame, every split of the eight banks between the ranks and
every refresh time, with CL 2 and 3 and a short and a long round trip. The
last ACTIVATE comes at most 77 cycles after the data frame, and 85 without
the passing of a waiting write, which the target requires to fail.

The scheduler model (*Protocol models*) finds at most seven accesses in the
queue and no head of the queue waiting more than 127 SDRAM cycles. It covers
host patterns that repeat every four frames only, and the derivation above
covers the rest, such as the eight accesses in four frames. At full load the
``workload`` run gives a ``read_return_cycles`` of 24 at both depth 8 and
depth 24 (``make bench-depths``).

After a core reset the scheduler issues no queued access until calibration
ends. Rule 9 holds back every access to the module until then, so the queue
is empty when the scheduler starts and the bound above holds from the first
access on.

A return-path reset stops the scheduler for at most 66 SDRAM cycles at CL 3
(5.5 frames) from the reset pulse to the first queued ACTIVATE: 33 to the
calibration write's ACTIVATE (the 32-cycle wait and one cycle for the check),
13 to the calibration read's (*Timing*), 18 to the read's completion as in
*Read latency* below, and 2 to leave calibration and issue. A return-clock
delay over one cycle adds one, 67 cycles. A refresh in the
stop lengthens it by at most 8 cycles, which the 12 cycles of a refresh in
*Scheduler cost* already cover. The data of every write sent before the reset
arrives within the stop (rule 4). Because nothing is queued or issued
meanwhile, the scheduler meets the later accesses as if the stop were absent
and they had come 66 cycles, less than six frames, earlier. Rule 8 keeps the
reset frame and the nine frames after it, ten frames in all, free of
accesses to the module, so with six frames taken off for the stop, four
empty frames still separate the later accesses from the earlier ones. Eight
consecutive frames across the gap then hold at most four frames with
accesses, and two accesses to one bank stay at least four frames apart, so
rules 1 to 4 hold for the whole sequence and the queue holds at most eight
accesses, as above.

Read latency
~~~~~~~~~~~~

The longest time from queuing a read to its completion arises when the read
is the last of the eight accesses above, received in the fourth frame. The
write at the head gets its data at most one frame (12 cycles) after the read
is queued, plus one cycle for the data count. The seven accesses ahead of the
read go to different banks (rule 3) and include at most three reads (rule 2),
so they cost at most 3 × 11 + 4 × 8 = 65 cycles. A refresh adds 12, and an
access of the other rank issued while the read's rank refreshes can delay the
read by 7 more. The read's own access takes 12 cycles (tRCD, CL and eight
beats), and the return path 5 cycles (a return-clock delay of up to one cycle,
the buffer write and the completion synchronizer). That is 13 + 65 + 19 + 12 +
5 = 114 SDRAM cycles, or 9.5 frames. With CL 3 it is 13 + 68 + 19 + 13 + 5 =
118 cycles, or 9.8 frames. A read that passes a waiting write (*Scheduling*)
only goes earlier. The accesses issued ahead of any read are still among the
seven counted here, at the same costs, so passing lengthens no read's time.

A return-clock delay over one cycle, up to the 26 ns that calibration
absorbs, adds one cycle to the return path, and the long round trip adds one
to each of the three reads ahead. With CL 2 that gives 13 + 68 + 19 + 12 + 6
= 118 cycles, or 9.8 frames, and with CL 3 13 + 71 + 19 + 13 + 6 = 122
cycles, or 10.2 frames.

The framer checks the flag one frame before the release frame, which comes
*L* frames after the first northbound boundary after queuing, so *L* - 1
frames must cover the figures above. A read latency of 11 frames is therefore
enough with CL 2 and 3 at a return-clock delay of up to one cycle, and with
CL 2 at any delay that calibration absorbs. Every module's read latency must
therefore be at least 11 frames, or 12 with CL 3 and a longer delay. The host sets the modules nearer to it higher, so that
every module answers in the same slot. The register's 5 bits allow 31 frames.

Each frame releases at most one read or configuration read, so at most
*L* + 1 = 32 releases are pending. The completion table and the release list
hold 32 entries, which covers every read between queuing and release.

Buffers
~~~~~~~

The write-data buffer holds 512 entries, far more than the writes that can be
outstanding, so an entry is never reused while its write waits. The
read-return buffer holds 512 entries, used in turn, against at most 32 reads
between queuing and release.

Size
~~~~

The first synthesis (RTL of commit 74a3ee3, ``QUEUE_DEPTH`` 16) gave 11,677
cells without buffers and 212,765 um2, far below the plan's estimate of
30,000. Each queue entry adds about 110 cells, so ``QUEUE_DEPTH`` is 24, the
accepted value nearest the plan (12,577 cells). Depths above 8 add no
throughput. The frozen RTL, with its unit clock gates, gives 12,085 cells
without buffers and 233,991 um2.

Receive FIFO
~~~~~~~~~~~~

Reading starts when the synchronized fill level is two. The synchronizer lags
by up to three core cycles, so the real fill is two or three entries when a UI
is read. Phase wander of less than one UI moves it by one at most, so it stays
between one and four of the eight entries. After a retrain, the restart at a
fill of one on the retained boundary keeps the same range.

Power
~~~~~

Core power (cells and macros, pads excluded) must be at most 20% of the
``workload`` run's at idle and at most 45% with one read frame in four
(``quarter``). Every figure is at the typical corner (1.2 V, 25 C) on the
activity of those testbench runs and of ``idle``.

The first budget was computed on the placed netlist without scan, before
the clock tree existed, for the RTL before the unit gating (commit
``351faa6``) and after it (commit ``9451a30``), in mW:

=============================  ===========  ==========  ==============  =============  ===============  ==============
group                          idle before  idle after  quarter before  quarter after  workload before  workload after
=============================  ===========  ==========  ==============  =============  ===============  ==============
``nb_framer``                        0.404       0.008           2.882          0.170            3.031           0.492
``deframer``                         0.902       0.235           0.933          0.257            0.987           0.297
``dram_sched``                       0.562       0.186           0.681          0.349            0.951           0.740
``dram_io``                          0.467       0.191           0.546          0.301            0.718           0.553
``sb_rx`` and ``nb_rx``              0.821       0.592           0.833          0.598            0.863           0.616
``nb_merge``                         0.295       0.180           0.316          0.203            0.351           0.241
``amb_core``                         0.288       0.187           0.312          0.212            0.364           0.267
``mbist`` and ``config_regs``        0.295       0.004           0.296          0.005            0.297           0.007
clock root and trunk                 0.323       0.104           0.521          0.145            0.544           0.220
rest of the core                     0.322       0.301           0.574          0.547            1.073           1.072
core total                           4.679       1.988           7.894          2.787            9.179           4.505
ratio to workload                    51.0%       44.1%           86.0%          61.9%
=============================  ===========  ==========  ==============  =============  ===============  ==============

Unit gating halved every workload, but the ratios stayed far above their
limits. On the final netlist with extracted parasitics, run ``release``
measured idle at 40.7% and quarter load at 59.6% (4.59, 6.72 and 11.27 mW),
run ``release_2`` 42.1% and 60.5%, and run ``release_4`` 42.7% and 61.0%
(5.126, 7.323 and 12.013 mW). Quarter load adds 0.319 of the workload's
access power in run ``release_4``, not 0.25, so the budget is idle at most
19% of full load and an access increment of at most 0.32. Three attempts
worked on gates that are closed at idle and did not move the ratios: unit
gating, the branch gates moved to the root of the tree
(runs/power_tree_trial.rst), and the refresh timers on a gate of their own
(runs/power_refresh_gate_trial.rst).

Power-recovery structure
^^^^^^^^^^^^^^^^^^^^^^^^

The table budgets every row of the final netlist of run ``release_4`` that
draws power at idle, from ``make power-breakdown`` (``power_branches.txt``,
``idle_branches.txt`` and the ``*_units.txt`` of the unit budget) and the
routed wire of each branch and unit. Its last column is the floor of the
planned structure, derived below. Counts are per core cycle where they are
flops clocked, and unit figures are at idle.

.. list-table::
   :header-rows: 1

   * - row
     - ``release_4`` at idle
     - unit figure
     - idle, mW
     - floor, mW
   * - receive clock pads, multiplexers and trees
     - 28 tree cells, 5.8 mm of wire
     - 4.9 to 5.6 uW per tree cell, 14.7 uW per mm (68.75 MHz)
     - 0.280
     - 0.280
   * - receive entry gates and their trees
     - 16 gates, 48 tree cells, 3.6 mm
     - 2.0 uW per gate, 1.3 uW per tree cell (each open 6% of edges)
     - 0.110
     - 0.110
   * - receive flops
     - 41.0 flops clocked
     - 8.8 uW per flop clocked each cycle
     - 0.361
     - 0.361
   * - receive hold cells, buffers and logic
     - 47.0 mm of data wire
     - 1.0 uW per mm of data wire
     - 0.174
     - 0.174
   * - repeat, merge and transmit flops
     - 29.1 flops clocked
     - 6.6 to 7.1 uW (repeat, merge), 11.7 to 13.1 uW (transmit, with the
       output pad's input)
     - 0.250
     - 0.250
   * - repeat, merge and transmit buffers and logic
     - 30.7 mm of data wire
     - 2.5 uW per mm of data wire
     - 0.134
     - 0.134
   * - link pad-net buffers and data input pads
     - 55 buffers
     -
     - 0.121
     - 0.121
   * - ``core_clk`` pad net and ungated trunk
     - 120 tree cells, 12.5 mm, 38 flops, 17 gates and 5 other pins
     - 9.2 uW per tree cell, 29.4 uW per mm, 1.1 uW per pin (full rate)
     - 1.675
     - 0.358
   * - cells of the half-rate gates open at idle
     - 5 gates
     - 9.1 to 11.6 uW per gate
     - 0.050
     - 0.026
   * - cells of the other root gates
     - 14 gates, closed
     - 2.1 uW per gate clock pin at full rate
     - 0.024
     - 0.024
   * - half-rate trees (``u_half_gate``, ``u_frame_gate``,
       ``u_sb_repeat``'s gate, ``u_repeat_gate``, ``u_tick_gate``)
     - 188 tree cells, 12.6 mm, 66 flops and 14 gates
     - 5.1 to 5.9 uW per tree cell, 14.7 uW per mm (half rate)
     - 0.673
     - 0.625
   * - slot gates under the frame gate
     - 13 gates
     - 1.8 uW per gate
     - 0.024
     - 0
   * - ``deframer`` flops, buffers and logic, and its check gate
     - 12.6 flops clocked
     - 11.0 uW per flop clocked
     - 0.234
     - 0.196
   * - ``dram_sched``: tick group, flops, buffers and logic, and the tree
       under ``u_sched_gate``, which refresh opens
     - 13.8 flops clocked, 519 tree cells open 9% of edges, 87.3 mm of data
       wire
     - 7.2 uW per flop clocked
     - 0.544
     - 0.544
   * - ``dram_io``: synchronizers, return domain and logic
     - 15.3 flops clocked
     - 8.5 uW per flop clocked
     - 0.142
     - 0.142
   * - ``dram_rclk`` pad net, multiplexers and trees
     - 16 tree cells, 5.9 mm
     - 6.2 uW per tree cell
     - 0.226
     - 0.075
   * - ``amb_core`` and chip-level flops and logic
     - 8.0 flops clocked
     - 7.7 uW per flop clocked
     - 0.068
     - 0.068
   * - leakage and clock pins of the gated units
     -
     -
     - 0.036
     - 0.036
   * - core total
     -
     -
     - 5.126
     - 3.524

A flop's figure is its unit's flop power over the flops it clocks per core
cycle. It holds the flop's own internal power and the data it drives, and
the clock pin's load is counted in the tree above it. A tree cell's figure
is the internal power of the tree's cells over their number, and a pin's is
the trunk's switching power that is not wire, over its sink and cell input
pins. Clock wire is 0.148 pF per mm (1.856 pF over the trunk's 12.5 mm), so
at 1.2 V a millimetre of it costs 29.4 uW at full rate and 14.7 uW at half
rate. Data wire is 0.14 to 0.16 pF per mm, about 0.11 pJ per mm for each
transition, so a millimetre that toggles on every core edge would cost
about 15 uW. The data-wire figures in the table are the measured wire
switching power of each unit at idle over its wire.

The lengths are the routed lengths of every net of the final database of
run ``release_4`` (``build/flow/6_final.odb``), from ``dbWire::getLength`` in
``flow/power/wire_lengths.py``. ``flow/power/wires.tcl`` then puts each net
into the branch of its driver by the breakdown's own rules (a clock net by
the gate, multiplexer or pad above it through buffers, a data net by the unit
of its driver), and gives its wire capacitance from the sign-off SPEF at the
typical corner and its switching power as half the wire capacitance times
1.2 V squared times the transition density of its driver in the ``idle``
dump. Run both with one thread::

    POWER_ODB=$DIR/6_final.odb POWER_DIR=build/wires openroad -python -threads 1 flow/power/wire_lengths.py
    POWER_RUN=idle POWER_ODB=$DIR/6_final.odb POWER_DIR=build/wires POWER_SPEF=$SPEF \
        openroad -no_init -threads 1 -exit flow/power/wires.tcl

``POWER_DIR`` must hold the run's dump as ``idle.vcd``, and the table goes to
``idle_wires.txt``. Both together took a few minutes on the database of
run ``release_4``.

The limit follows from the access power, 12.013 - 5.126 = 6.887 mW. With it
kept, idle may draw at most 0.19 / 0.81 of it, 1.61 mW, which puts quarter
load at (1.61 + 0.319 x 6.887) / (1.61 + 6.887) = 44.8%. A saving in the
rows that run at idle lowers idle and full load alike, so the 1.61 mW holds
for any such saving. A change that also lowers the access power lowers the
limit with it.

Note that the breakdown marks as always-on only the rows whose idle power is
at least 90% of their full-load power. That set is 3.294 mW, so 1.83 mW of
idle lies outside it, among them the ``sb_rx`` flops (whose activity grows
with traffic), the ``half_clk`` tree, the deframer, the scheduler's tree that
refresh opens and the scheduler's buffers. The table therefore takes every
row. Idle must fall by 5.126 - 1.61 = 3.52 mW, which is more than the
always-on set holds.

The planned structure changes these rows:

- The trunk ends at the root cluster (the root buffer, the two half-rate
  root gates and about 12 closed access root gates) and at short full-rate
  branches to the 38 flops that the trunk reaches today, which the floor
  keeps at full rate (the pointer and completion synchronizers, the reset
  synchronizer, the phase flop and the forwarded-clock dividers among them),
  and to the four clock multiplexer inputs. The
  floor assumes 16 tree cells and 4 mm of wire, about 1.6 mm from the pad
  to the core's centre and the rest to the synchronizers: 0.015 mW of pad
  net, 16 x 9.2 uW, 4 x 29.4 uW and 72 pins x 1.08 uW, 0.358 mW in all.
- ``half_clk`` and ``repeat_clk`` replace the five gates open at idle, and
  the frame gate becomes a second-level gate under one of them: three gate
  cells, 0.026 mW.
- The half-rate trees keep their sinks and their draw per sink: the three
  trees of the repeat edges drive 45 flops for 0.320 mW (7.1 uW per flop)
  and ``half_clk`` 20 flops and two gate pins for 0.176 mW. The folded frame
  check loads the payload only for frames with work for this module, which
  removes 3.5 of the deframer's 12.6 flops clocked per cycle, so its tree
  falls in proportion to 0.129 mW and its flops to 0.099 mW. The slot gates
  become load-enable multiplexers under a payload gate that stays closed at
  idle.
- The ``dram_rclk`` trees close at idle except an ungated branch to about
  15 flops: the pad net, both multiplexer cells, 4 tree cells at 6.2 uW,
  1 mm at 14.7 uW and 20 pins at half rate, 0.075 mW. The return domain
  already clocks only about 13 flops at idle, so the ``dram_io`` row stays.

Every other row keeps its figure. The floor is 3.524 mW, so with the access
power kept full load is 3.524 + 6.887 = 10.411 mW, idle 33.8% and quarter
load (3.524 + 0.319 x 6.887) / 10.411 = 55.0%. The rows that keep their rate set it. The
receive clock trees, entry gates, flops and logic (0.925 mW), the repeat,
merge and transmit flops and logic (0.384 mW) and the link pad-net buffers
(0.121 mW) draw 1.43 mW of the 1.61 mW limit before any clock of the core
runs, and the scheduler adds 0.544 mW at idle for refresh and its free-running
counters. The structure can therefore not meet the 19% budget with the tree
as the tree stage builds it today, and the targets stay as they are.

The floor can still fall, because the trees are larger than their sinks
need. The frame gate has 87 tree cells for the deframer's 139 flops, and
the repeat and merge gates have 17 cells each for 18 flops. Part of this
comes from the 150 ps clock-pin slew bar at the typical corner (the trees
reach 129 ps in run ``release_4``), and part from the tree stage's settings
(buffer list, sink clustering and fanout). Half-rate trees built at one cell
for about eight sinks with 3 mm of wire would draw about 0.17 mW for the
same sinks, 0.455 mW less, which gives about 3.07 mW, idle 30.8% and
quarter load 52.9%. Every change is judged by idle power in mW and by both ratios,
on a trial tree of the placed design before routing.

The trial tree of the structure (runs/power_recovery_trial.rst, placement
parasitics) drew 2.423, 3.814 and 6.926 mW, idle 35.0% and quarter load
55.1%, against 4.182, 6.040 and 10.030 mW for the tree stage of run
``release_4_repeat``. The hand-built trees came out far smaller than the
floor assumed (20 trunk cells and 87 cells for both half-rate trees, against
111 and 178), but they shrank the trees of the access gates too, so full
load fell by 3.10 mW while idle fell by 1.76 mW. The access power fell to
4.50 mW and the idle limit with it, to 0.19 / 0.81 x 4.50 = 1.06 mW.

The floor is therefore set by the rows that keep their rate whatever the
tree, against an access power that a smaller tree also lowers. On the trial
tree the receive units draw 0.52 mW at idle, the repeat, merge and transmit
units 0.33 mW, the receive and return trees 0.22 mW and the scheduler's
refresh ticks 0.23 mW, 1.30 mW in all, which is more than the 1.06 mW limit
before any core tree, root gate or synchronizer runs. The receive units set
the floor: they capture 14 lanes at 68.75 MHz, deskew them and fill the
FIFOs whether or not a frame carries work, so no gating of the core can
remove them.

On the routed and extracted database of run ``release_6`` (its bist ECO,
runs/final_6.rst) the structure drew 3.232, 4.949 and 8.748 mW, idle 36.9%
and quarter load 56.6%, against 42.7% and 61.0% for release 1.0.1. The
idle limit is then 1.29 mW, and the same rows draw 1.48 mW: the receive
units 0.53 mW, the receive and return trees 0.37 mW, the repeat, merge and
transmit units 0.33 mW and the refresh ticks 0.25 mW.

On the final netlist of run ``release_7`` with extracted parasitics
(runs/final_7.rst) the structure draws 3.357, 5.090 and 8.928 mW, idle
37.6% and quarter load 57.0%, with an access increment of 0.311. Its
receive-clock ECO stage adds delay cells on the receive port registers'
and the samplers' clocks, which run at idle. The limit is then 1.31 mW,
and the receive units alone draw 0.52 mW of it at idle.

On the final netlist of run ``release_10``, the layout of release 1.1
(runs/final_8.rst), it draws 3.392, 5.120 and 8.948 mW, idle 37.9% and
quarter load 57.2%, with an access increment of 0.311. The limit is then
1.30 mW; the receive units draw 0.52 mW of it at idle, and the ungated
root trees 1.04 mW.

Protocol models
---------------

Two Murphi models check the channel protocol and the scheduler, in
``model/murphi``. Run them with ``make model``, which needs rumur and is not
part of CI. The target checks both models, which must finish without an
error, and then rebuilds six variants, every one of which must give a
counterexample. Five switch one design rule off each, and the sixth checks the
issue order per rank, which the passing of a waiting write gives up. The generated C,
binaries and logs go to ``build/model``.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time, 4 threads
     - result
   * - ``protocol.m``
     - 928,714
     - 35 s, liveness included
     - no error
   * - ``scheduler.m``
     - 301,040
     - below 1 s
     - no error
   * - ``make model`` with the six variants
     -
     - 1 min 29 s
     - pass

Channel model
~~~~~~~~~~~~~

The channel model runs the host, the channel and two modules frame by frame,
with module 0 upstream of module 1. Each module has two ranks of one address
each, a command queue of two entries, *C* and *D* modulo 8 with 2-bit tags,
four read-return entries with two completion flags, and a read latency of two
frames. The host plans three accesses and reads back every address it
writes. It sends idle frames, command frames with one or two commands (at
most one read), write-data frames up to one write ahead of or behind their
commands, status reads and broadcast resynchronization packets, and it
recovers as in *Host recovery*. Any one frame in a run may be damaged, on
the host link, between the modules (a command header damaged into idle
included) or on the northbound link. Rank 0 of each module can refresh once,
so that a read of rank 1 can complete ahead of an older read of rank 0.

The model checks that:

* a module writes only its own data, taken from the entry of its own write.
* every read answered with data returns the last write to that address
  before it in the host's order, and no read-return entry is sent as data
  before its burst has been written.
* no frame arrives in a slot the host does not expect, no status answer in a
  read slot or read frame in a status slot, and no two frames in one slot.
* from every state the host can still finish all its accesses, and no state
  is stuck.

Scheduler model
~~~~~~~~~~~~~~~

One step of the scheduler model is one SDRAM cycle. The model follows
*Scheduling* with the default timing, two ranks of two banks, a queue of
eight entries and refresh every 512 cycles with rank 1 offset by 256. The host repeats a pattern of four frames: two command frames, each
with one read and one write to any rank and bank, and the two writes' data
frames before or after them. Every such pattern is explored over 1536
cycles, three refresh intervals.

The model checks the data-bus spacing at every READ and WRITE, bank and
refresh timing at every ACTIVATE, issue in queue order within a bank, that
every write beat comes from the write's own data entry, that no write-data
entry is read and written in one cycle, that the post FIFO never overflows,
that the queue head never waits more than 127 SDRAM cycles, and that the
queue holds at most seven accesses after each arrival.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The channel model has one address per rank, three host accesses, one damaged
frame and one refresh per module a run, a queue of two and a latency of two
frames. An access that can be issued is issued before the next frame. It
leaves out configuration writes, retraining, return-path reset,
initialization, calibration, the second read of a frame and reserved
opcodes, and it assumes that every damaged frame fails its CRC. C6 and C7
below need four host accesses (``LIST_SIZE`` 4). That size was checked for
safety only, with about 32 million states in 450 s, too long for
``make model``.

The scheduler model sees only the repeated four-frame pattern. Frames with a
single access, idle frames, irregular spacing and data frames up to four
frames away are not covered, and rules 1 and 3 are checked only as far as
the pattern exercises them. A read of a waiting write's own bank never
reaches second place in its patterns, because rules 3 and 4 keep such a read
out of the queue until the data is in. The testbench's B6 case queues such
reads on purpose. *Sizes and margins* covers those cases by
derivation. The model has two banks per rank and CL 2 only, and it leaves
out initialization, calibration, mode register set, return-path reset and
the resynchronization flush.

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample below failed on an earlier form of this specification or
of the host, and led to the rule given. For C1 to C5 the variant is the
constant that ``make model`` flips to reproduce it. C6 needs ``LIST_SIZE`` 4
and ``QUEUE_FULL_DROP_STATE`` false set by hand, and C7 came from an earlier
replay rule of the host model, which has no switch.

.. list-table::
   :header-rows: 1

   * - case
     - model, variant
     - failing case
     - rule
   * - C1
     - scheduler, ``CAPTURE_AT_WRITE`` false
     - a WRITE goes out at cycle *w*. The next write's ACTIVATE at *w* + 6
       reads the write-data buffer, whose output changes at *w* + 7, so
       beat 7 is driven from the next write's data
     - ``dram_io`` loads the whole burst at the WRITE command (*Scheduling*)
   * - C2
     - scheduler, ``PER_BANK`` 2
     - two data frames, then [WRITE rank 1 bank 0, READ rank 1 bank 0], then
       [WRITE rank 1 bank 1, READ rank 1 bank 1], repeated. It kept the
       earlier rules 1 to 4, with four accesses per bank in eight frames, and
       cost 13 + 11 + 13 + 11 = 48 of every 48 cycles, so each refresh left
       debt. The queue held eight accesses at frame 67 and dropped the next
     - host contract, rule 3
   * - C3
     - channel, ``UPPER_CHECK`` false
     - a late burst of an old read, already answered not ready, sets the flag
       of a newer read with the same flag index, whose slot then sends an
       entry its burst has not written
     - a flag is set only with matching upper bits (*Completion*)
   * - C4
     - channel, ``WRITE_AFTER_READ_FENCE`` false
     - R(A) misses its slot, the following W(A) is performed, and the R(A)
       replayed after the resynchronization returns W's data
     - host contract, rule 7
   * - C5
     - channel, ``BROADCAST_STATUS_READ`` true
     - a configuration read with the broadcast bit makes both modules answer
       in one slot
     - only the module named answers a configuration read
       (*Configuration packets*)
   * - C6
     - channel with four accesses, ``QUEUE_FULL_DROP_STATE`` false
     - module 1 holds a read delayed by a refresh and one more access, so
       W(A) finds the queue full and is only counted. The following R(A)
       returns the old data as valid
     - a queue-full drop enters the drop state
   * - C7
     - channel with four accesses
     - with W0(A) = 1, W1(A) = 2, R2(A), R3(A), a late answer to an old copy
       of R3 confirmed W0 and W1 after a resynchronization. The replay sent
       W0 again but not W1, and R2 read 1
     - replay from the oldest unconfirmed access, answers to copies before
       the last resynchronization confirm nothing (*Host recovery*)
