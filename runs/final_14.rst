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

Layout runs
-----------

Run ``release_18`` of d1ef345 (``make signoff THREADS=8 CPUS=7-14
SIGNOFF_ARGS=--record`` on a clean clone) stopped in the third round of the
ECO fix stage (RSZ-0074 in repair_timing on ``u_core/config_data[18]``), and
``make signoff`` was started again on the same clone from the second round's
database: not one clean run. 31b089d keeps that database when a later round
stops on RSZ-0074; its fix stage, rerun alone from the same ``5_eco.odb``,
gives a database with the same checksum. Sign-off: SIGNOFF FAIL. Setup at the
slow corner missed on three ``u_deframer`` to ``u_config_regs`` paths
(-0.063, -0.042 and -0.033 ns), and the clock slew at three ``u_cmd_queue``
flops was 158.68 ps against 150 ps at the typical corner; the project's
insertion check, read only afterwards, found 24 ``u_cmd_queue`` flops at up
to 3.649 ns against the 3.5 ns of the requirements. 25 groups passed, among
them bench (18 of 18), gatesim (24 of 24), mutants, crossings (16 of 16),
DRC and LVS.

Causes, read on ``release_18``'s final database:

- Slew: two ``cmd_queue`` leaves, each a buf_16 with five flops within
  33 um and three about 245 um away (0.197 ns at the slow corner, 158.7 ps
  at the typical). The fix stage buffers a leaf's loads only when all of
  them stand over 250 um away, and upsizes only a buf_4 or buf_8.
- Setup: the last setup repair was the receive stage's (-0.070 ns left);
  the hold stages after it edit no setup path.
- Insertion: the scheduler branch's registers sit behind twelve buffers and
  gates; after the first ECOs' far-load buffers five of them were a buf_4 or
  buf_8, and the tree stage balances every other branch to that one with
  delay cells.

Changes of the flow, each tried on ``release_18``'s routed database (run
``trial_19``: the ECO stages from its ``5_eco.odb``, made again stage by
stage as each change came, at ``THREADS=6``):

- The fix stage moves a leaf buffer to the centre of its loads where its
  far flops (over 150 um) get more than 0.175 ns, and trims the core
  clock's insertion in every round: for each register over 3.40 ns at
  maximum RC, the buf_4, buf_8 and balancing delay cells on its path below
  its root gate take a faster size until their estimated saving covers the
  excess (flow/clock_trim.tcl).
- A clock stage after the read stage (flow/eco_clock.tcl) judges both again
  on the last extraction, since the receive stage's delay cells ahead of the
  northbound samplers took seven ``u_nb_merge`` flops to 3.520 ns in the
  trial: at the slow corner the same trim, where a buffer is upsized only
  behind a buf_8 or buf_16 and one receive delay cell may go while its
  register stays at 3.0 ns or more (the receive stage's capture clocks stood
  at 1.9 and 2.6 ns); at the typical corner, which the flow now reads, a
  stronger or moved driver for every register clock pin over 0.135 ns.
- The mend stages at the slow corner in func and bist mend setup by useful
  skew: a register under the margin (0.05 ns, 0.10 and 0.15 in later rounds)
  takes a buf_4 or a dlygate4sd1_1 in front of its clock pin where the paths
  it launches keep the margin, its hold slack is at least the delay and
  0.25 ns, and its insertion stays within 3.40 ns. repair_timing stopped on
  RSZ-0074 there in the trial, and sizing up the slowest cells of the failing
  paths made them worse once routed (+0.001 to -0.152 ns, cells moved up to
  13 um).

On ``trial_19`` the final database read 1.835 to 3.428 ns in the insertion
check, 142.65 ps of clock slew at the typical corner, and sign-off's slack,
clocks and electrical groups failed only the ``dram_dq`` rows (-3.880 ns at
the slow corner; the typical corner now met at +0.166 ns).

Run ``release_19``: ``make signoff THREADS=8 CPUS=7-14 SIGNOFF_ARGS=--record``
on a clean clone of f2fdd9b, stopped when it had written the read stage's
database; the same tree was then checked out at 1869a8a, whose changed
scripts act in the stages up to the read stage as f2fdd9b's (the trim moved
to flow/clock_trim.tcl with the fix stage's rule, a typical view and its SPEF
name that those stages do not read), their file dates were set before the
run's start so that make kept those stages, and ``make signoff`` went on
from the clock stage. The ECO and timing lines of the fix, receive, read and
clock stages' logs of ``release_19`` equal ``trial_19``'s, although the
databases' checksums differ (the trial's route is ``release_18``'s). A clean
run of 1869a8a was not made. The checksums are in runs/release_19.checksums.

Sign-off of ``release_19``::

    OPEN  electrical   19 of 28 items passed
    OPEN  slack        55 of 57 items passed
    PASS  clocks       33 of 33 items passed
    PASS  bench        18 of 18 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  crossings    16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          24 of 24 items passed
    SIGNOFF OPEN amb_chip (not signed off): 26 passed; open: slack, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``release_17``)
     - release 1.4 (``release_18``)
     - release 1.4.1 (``release_19``)
   * - worst register-path setup, slow corner
     - +0.034 ns
     - -0.063 ns
     - +0.007 ns (a ``u_cmd_queue`` clock gate's enable; +0.136 ns next)
   * - ``dram_dq`` read setup under the port model, slow and typical
     - -4.446 and -0.200 ns
     - -4.238 and -0.070 ns
     - -3.880 ns and +0.166 ns (met)
   * - worst hold
     - +0.042 ns
     - +0.046 ns
     - +0.048 ns (shift, slow corner)
   * - clock slew at the typical corner (limit 150 ps)
     - within
     - 158.68 ps
     - 142.65 ps
   * - insertion of ``core_clk`` (limit 3.5 ns)
     - 1.889 to 3.494 ns
     - 1.825 to 3.649 ns
     - 1.835 to 3.428 ns
   * - placed cells, utilization
     - 21,848, 58.03%
     - 22,032, 58.25%
     - 22,113, 58.38%

The mend stages put 44 buffers ahead of register clock pins for setup in
func (3, 5 and 36 in the three rounds at the slow corner; none in bist); the
clock stage removed 8 receive delay cells and moved one leaf buffer.

The project's checks of the same run pass but the power budget: insertion
(1.835 to 3.428 ns), pass-through with pad delays (7.99 and 9.07 cycles),
read path with the SDRAM's own edge (setup +4.908 and hold +0.109 ns at the
slow corner, +5.957 and +0.599 ns at the fast), four state, utilization
(58.38%), scan flush (53,904 checks), scan IR (0.146% ``VDD``), workload IR
(0.485% at worst), views (13 of 13) and ``make bench-depths`` (18 of 18 runs
at each depth, ``read_return_cycles`` 24 at both). The power budget misses:
idle 36.7% and quarter load 56.5% of full load (3.517, 5.414 and 9.576 mW;
limits 20% and 45%). The six extra runs pass on the final netlist
(``counters`` in 916 s, the others in 7 to 26 s). ``make signoff`` ended
with status 2 from the power budget: the part at f2fdd9b took 2 h 15 min
(to the read stage), the part at 1869a8a 2 h 10 min.

Not run
-------

- A clean ``make signoff`` of 1869a8a.
- ``signoff run --release``: items are open.
