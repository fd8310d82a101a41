Release 1.4: a read passes a write that waits for its data
==========================================================

Release 1.3 spaces READ to WRITE by 8 + CL + 2 after a long calibration
round trip, 13 cycles at CL 3, and the queue bound of *Sizes and margins*
was not derived again for that cost. Eight accesses in four frames, a write
and a read of the module in each, with the first write's data four frames
later and rank 1's refresh due near the burst's last read, kept that read
in the queue when the next burst's eighth access arrived. At
``QUEUE_DEPTH`` 8 that push found the queue full, was dropped, and put the
module in the drop state.

Cause and mend
--------------

After the first write's data frame, release 1.3 issued the write and the
seven accesses behind it in queue order: seven gaps of 8 and 13 cycles
(71) and a refresh (12), 83 cycles from the write's start, two cycles after
the data frame. The next burst's eighth access arrives 84 cycles after the
data frame. None of the costs can shrink. The extra idle cycle carries the
read's last beat past the chip's pins. The refresh waits for the bank time
of its rank's last access, and delaying it by the one access that the
7.8 us limit leaves room for (a rank is refreshed 527 cycles apart at
most, against 536) gained one cycle in a scratch version of the cost model
below, since the worst case then moves to the access before.

The mend uses the wait for the data. ``dram_sched`` may take the second
entry when the head is a write that waits for its data and the second entry
is a read of another bank. The read received with the waiting write then
goes during the wait, and after the data six gaps remain: at most
3 × 13 + 3 × 8 = 63 cycles and a refresh, 77 cycles after the data frame, 7
before the next burst's eighth access. A read never passes a write of its
own bank and a write never passes, so the accesses of each bank keep queue
order. A passing read only goes earlier, and the accesses ahead of any read
are the same seven at the same costs, so the read latency figures stay.
The change is one term of ``take_second`` in ``eco/rtl.patch``; the version
field reads 0x04.

A storage mend was written first in a scratch copy: the queue's head held
in a register of its own, beside ``QUEUE_DEPTH`` entries. It holds nine
accesses at ``QUEUE_DEPTH`` 8, which the ``core_reset`` run's fill during
initialization would measure as a depth of 9 (and 25 at 24, outside the
accepted 8 to 24), so it was dropped unrun.

Checks
------

``make queue-bound`` (``model/queue_bound.py``) runs the burst in a cost
model of the scheduler, one SDRAM cycle a step, with the bank, bus and
refresh rules of *Timing* and each write's data one frame after the
previous one's, over every order of write and read in each frame, every
split of the eight banks between the ranks, and refresh of either rank due
at every cycle from 30 before to 99 after the first data frame::

    CL 2, short round trip: last ACTIVATE 71 cycles after the data frame, ... margin 13: pass
    CL 2, long round trip: last ACTIVATE 74 cycles after the data frame, ... margin 10: pass
    CL 3, short round trip: last ACTIVATE 74 cycles after the data frame, ... margin 10: pass
    CL 3, long round trip: last ACTIVATE 77 cycles after the data frame, ... margin 7: pass

With ``--no-passing`` (the scheduler of release 1.3) the same case gives
79, 82, 82 and 85 cycles, and fails at CL 3 with a long round trip (margin
-1), which the target requires. The model leaves out the queue's own
timing and bursts other than four full command frames; *Sizes and margins*
argues the rest.

The Murphi scheduler model takes the passing rule and checks issue order
per bank. ``make model`` passes, with a sixth variant (issue order per
rank) that must fail and does: a read of rank 1 passes the rank's waiting
write in the first frame. The model's host patterns never queue a read of a
waiting write's own bank, since rules 3 and 4 keep it out until the data is
in, so the bank compare has no variant there; B6 below queues such reads.

Bench
-----

The new run ``burst_refresh`` sends two such bursts at CL 3 and a read
latency of 12 frames, at return delays of 15.5, 17.2, 20, 23 and 26 ns,
with rank 1's refresh due at seven places, 10.5 to 13.5 frames after the
first command frame, 35 trials. Each trial checks that every read returns
its own data in its slot, that the queue-full counter stays 0, that each
access is performed once, and that the read behind the waiting first write
is activated before it.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``QUEUE_DEPTH`` 8
     - ``QUEUE_DEPTH`` 24
   * - release 1.3
     - fails at its first trial (the read goes after the waiting write);
       with that check and the stop on the first error taken out, 10 of
       35 trials drop an access, at 11.0 and 11.5 frames at every delay
     - not run
   * - release 1.4
     - pass, 35 trials, 4 s
     - pass

The reference model settled each rank in queue order, so a read behind a
waiting write could not send data. It now settles per bank: a read of
another bank behind a waiting write takes its data at once and may answer
with it or not ready, and after a resynchronization it may be complete.
Three existing cases assumed that such a read stays queued. B6 now queues
reads of the waiting write's own bank, which stay behind it, so the queue
still fills. (g) held the queue full behind a waiting write until rank 0's
refresh let the read of rank 1 pass; that read now passes at once, so (g)
holds the scheduler with return-path resets, one every three frames, while
the queue fills, and the read passes with the queue full once calibration
ends. (c) passes as before, and its comments say that the reads pass.

All 18 runs pass at ``QUEUE_DEPTH`` 8 and 24 on the RTL of d1ef345
(scratch builds, one per depth). The first try failed ``errors`` at both
depths ("sent data although it cannot be complete"), a read that passed
before a resynchronization which the model took as flushed; the model's
resynchronization now leaves such reads open.

Weaknesses:

- ``burst_refresh`` sends one split of the banks (frames 0 and 1 to rank 0,
  2 and 3 to rank 1) and one order (write, then read); on release 1.3 it
  overflows at 2 of its 7 refresh places. The cost model covers the other
  orders and splits.
- The model's early data for a passing read does not check whether the
  chip passed: a read that stays behind its write and answers not ready in
  time is accepted as before.
- (g) no longer waits for a refresh, so no run takes the second entry
  during a refresh with the queue full; ``refresh`` (c, f) and ``core_reset``
  take it with fewer entries queued.

Layout run
----------

Run ``release_18`` of d1ef345 (``make signoff THREADS=8 CPUS=7-14
SIGNOFF_ARGS=--record`` on a clean clone) stopped in the third round of the
ECO fix stage (RSZ-0074 in repair_timing on ``u_core/config_data[18]``). The
second round's routed and extracted database (slow setup -0.231 ns, hold
+0.092 ns) was already written, and ``make signoff`` was started again on
the same clone, so it went on from that database: not one clean run.
31b089d keeps that database when a later round stops on RSZ-0074; its
eco_fix stage, rerun alone from the same ``5_eco.odb``, gives a database
with the same checksum.

Sign-off of the resumed run: SIGNOFF FAIL. Slack and electrical are open on
the ``dram_dq`` rows as before, but setup at the slow corner now also misses
on three register paths from ``u_deframer`` into ``u_config_regs`` (-0.063,
-0.042 and -0.033 ns), and clocks fails: the clock slew at three
``u_cmd_queue`` flops is 158.68 ps against 150 ps at the typical corner. 25
groups pass, among them bench (18 of 18), gatesim (24 of 24), mutants,
crossings (16 of 16), DRC and LVS. ``make bench`` and ``make
bench-depths`` pass every run at depths 8 and 24 (``read_return_cycles``
24). The project's later checks of the run were not read. No timing ECO of
the three paths or the clock slew was made.
