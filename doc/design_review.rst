Fling-AMB design review
=======================

The plan of Fling-AMB was reviewed before any design work by readers who had
only the requirements and the plan, and again after the plan changed. The
Murphi models of the protocol and the scheduler then checked the
specification. Each finding below is a case that failed on the plan or on
the specification. The table gives its
severity, the fix taken into *Fling-AMB specification*, and the testbench run
or flow run that covers it. Testbench runs are those of ``make bench``, on the
RTL.

Review of the plan
------------------

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A queued write reaches an idle bank before its data frame and sends
       stale data. One lost data frame shifts every later write by one entry
     - serious
     - sequence tags on write commands and data frames, issue only from an
       entry that holds the data, drop state on a CRC error or tag mismatch
       until resynchronization
     - ``collisions`` (command and data in both orders, one to four frames
       apart), ``errors`` (lost command frame, lost data frame, tag
       mismatches)
   * - D2
     - A hit on UI 0 turns a command header into the idle code, and the
       command is lost without a trace
     - serious
     - CRC check of every frame, idle included, with errors counted by kind
     - ``errors`` (command header damaged into idle, idle frame with a CRC
       error)
   * - D3
     - A burst-start token synchronized into ``dram_rclk`` lands a cycle
       early or late, giving shifted words with a good CRC. Out-of-order
       returns land in the wrong entries
     - serious
     - free-running return slot counter, calibrated by a training read, and
       each read's start slot and entry posted through an asynchronous FIFO
     - ``return_clock`` (return delay 0 to 15.5 ns with recalibration at
       each, one read returned out of queue order)
   * - D4
     - A read that misses its slot is sent with data from 512 reads earlier
     - serious
     - completion flags, and a read-not-ready frame when the flag is clear
     - ``collisions`` (read latency 1), ``retrain`` (return-path reset with
       reads queued)
   * - D5
     - Two reads in one command frame aim at one northbound slot
     - serious
     - one read per command frame, no unsolicited frames, busy slots counted
     - ``collisions`` (two reads in one frame in every module combination,
       busy slot)
   * - D6
     - A credit loop to the last module cannot sustain full load
     - serious
     - flow control by rate (host contract) with the queue occupancy derived
     - ``workload``, and ``make bench-depth`` (``read_return_cycles`` 24 at
       depths 8 and 24)
   * - D7
     - The always-on logic makes idle 28 to 35% and quarter load 46 to 51% of
       full load
     - serious
     - three levels of clock gating with entry gates in every FIFO, release
       list and completion table, ``half_clk`` for the repeater outputs,
       prescaled refresh on ``repeat_clk``, fixed idle pattern, power
       budget by unit
     - power budget on the placed netlist (*Power budget by unit*), missed:
       idle 44.1% and quarter load 61.9% of the workload against 20% and
       45%. The always-on set draws about 1.6 mW against a workload of
       4.5 mW. Final-netlist activity not run yet
   * - D8
     - Falling-edge and divided-clock sinks exceed 3.5 ns of insertion
     - moderate
     - ``half_clk`` as a gate on alternate cycles, divider flops on an
       ungated branch
     - insertion script (``make insertion``) on the routed design, 1.28 to
       2.45 ns for rising sinks and 2.06 to 2.07 ns for the falling-edge
       divider flops, against 3.5 ns, on the RTL before the unit gating
       (*Clock tree and post-tree repair*, *Routing, GDS and the first full
       sign-off*)
   * - D9
     - The read-return port A is never timed at BIST speed
     - moderate
     - each port's ``CLK`` and ``BIST_CLK`` on one net, port A clock
       multiplexer to ``core_clk`` in BIST. Reads use port B only, on
       ``core_clk``
     - placement timing in ``bist`` mode with ideal clocks. Timing after
       clock tree and routing not run yet
   * - D10
     - Leaving BIST or scan without reset changes ``BIST_EN`` next to a
       functional access
     - moderate
     - ``BIST_EN`` loaded only in reset, functional logic held in reset during
       BIST, ``rst_n`` low around every mode change
     - ``modes`` (BIST and scan entered and left in traffic, first access
       after reset), ``bist``
   * - D11
     - A reset of one receive domain mid-frame corrupts the Gray pointer and
       shifts the northbound framing
     - moderate
     - retrain stops the FIFO read at a frame boundary, sends idle frames,
       resets the domain and restarts at the retained boundary
     - ``retrain`` (each direction twice in traffic, first frame after the
       restart checked, return-path reset), ``core_reset``
   * - D12
     - The last module's northbound frames start at an arbitrary phase, so
       read returns wait differently per module
     - moderate
     - ``last_module`` frames follow the southbound frame phase, latency in
       northbound frames, training read per module
     - every run checks each answer in its slot for the module under test
       and one downstream module, at module positions 0 to 7. A chain of
       eight is not covered yet
   * - D13
     - Pass-through latency ignored deskew and the earliest input
     - moderate
     - latency counted from the earliest input, deskew limited to 2 UI,
       measured from the latest lane
     - ``workload`` (``sb_pass_cycles`` 6.94, ``nb_pass_cycles`` 8.03),
       ``skew`` (lane skew 0 to 2 UI), and the pass-through check with pad
       delays on the routed design, 8.76 southbound and 9.85 northbound
       against 10 core cycles
   * - D14
     - Scan shift with every gate open may draw twice the full-load power
     - moderate
     - macro enables low and macro clocks off in shift, static IR drop
       reported from the scan-flush activity
     - the scan-shift drop script (``make scan-ir``): 7.56 mW in shift,
       0.070% on VDD and 0.062% on VSS against 2%, on the placed scan
       database with the corrected grid. The routed scan database is not
       run yet

Review of the changed plan
--------------------------

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Write-data frames carry no module identifier, so one module could
       store another's data
     - serious
     - writes numbered across the channel, write *n* in entry *n* mod 512 of
       every module
     - ``collisions`` (writes to other modules between this module's)
   * - R2
     - One Gray completion pointer cannot report reads that complete out of
       order
     - serious
     - completion FIFO of entry numbers, and a flag per read with the upper
       entry bits
     - ``refresh`` (a rank-1 read overtakes a rank-0 read held by refresh,
       whose slot is then not ready), ``return_clock``, ``workload`` (127
       reads, entries past 32)
   * - R3
     - A CRC error that turns a header into idle loses a write silently
     - serious
     - every southbound CRC error enters the drop state
     - ``errors`` (command header damaged into idle, idle frame with a CRC
       error)
   * - R4
     - Same-bank traffic allowed by the host contract leaves no time for
       refresh
     - serious
     - host contract rule 3, at most one access to one bank of one rank in
       any four consecutive frames, and the derivation in *Sizes and
       margins*. The earlier limits on accesses and successions per bank
       still overflowed the queue (C2)
     - ``refresh`` (all four banks of rank 0 at the rule's limit through 14
       refreshes, no read-not-ready, no queue-full drop)
   * - R5
     - A retrain can shift the frames by one UI against the retained frame
       counter
     - moderate
     - after a retrain, reading restarts at the retained boundary with a
       fill of at least one. The first start at a fill of two leaves one UI
       of margin
     - ``retrain`` (each receive phase moved by 0.3 ns both ways before a
       retrain; the latency after the retrain equals the latency before it)

Counterexamples of the protocol models
--------------------------------------

These cases were found by the models of *Fling-AMB specification*, Protocol
models, which describes each counterexample in full. With these fixes both
models finish without an error.

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The next write's ACTIVATE, six cycles after a WRITE, changes the
       write-data buffer output under beat 7, which then carries the next
       write's data
     - serious
     - ``dram_io`` loads the whole burst into its own register with the
       WRITE command
     - ``collisions`` (scenario B1: two writes 8 cycles apart with distinct
       beat 7)
   * - C2
     - A repeated pattern of a write and a read to each of two banks of one
       rank keeps the earlier host contract, costs all 48 cycles of every
       four frames and overflows the queue after the refreshes
     - serious
     - host contract rule 3, at most one access to one bank of one rank in
       any four consecutive frames, with the queue occupancy derived again
     - ``refresh`` (scenario B2 merged with R4; the pattern of the earlier
       rule is outside the contract and is not run)
   * - C3
     - A late burst of an old read sets the completion flag of a newer read
       with the same flag index, which then sends an entry its burst has not
       written
     - serious
     - a flag is set only when the upper entry bits match
     - ``refresh`` (scenario B3: 32 reads after a late read, none returns its
       data)
   * - C4
     - A read misses its slot, a later write to its address is performed,
       and the replayed read returns the newer data
     - serious
     - host contract rule 7, a write only after every earlier read of its
       address has returned data
     - ``errors`` (scenario B4: the write waits for the replayed read)
   * - C5
     - A broadcast configuration read makes every module answer in one
       slot, and all but one answer are lost
     - moderate
     - a configuration read is answered only by the module named in it
     - ``collisions`` (scenario B5: broadcast reads answered by the named
       module only)
   * - C6
     - A write dropped by a full queue is only counted, and a later read of
       its address returns the old data as valid
     - serious
     - a queue-full drop enters the drop state
     - ``core_reset`` (scenario B6: queue-full write, drop state, read
       dropped, correct after replay)
   * - C7
     - A late answer to an old copy of a read confirms writes after a
       resynchronization, the replay leaves out a newer write, and a read
       returns the older data
     - serious
     - the host replays in order from its oldest unconfirmed access, and
       answers to copies sent before the last resynchronization confirm
       nothing
     - ``errors`` (scenario B7: replay after two resynchronizations)

Review of the power and board-model change
------------------------------------------

After the first full pass the plan changed in two places: the clock tree was
to carry the gating hierarchy, and the board model of the ports was
corrected. These findings came from that review.

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A root gate over the scheduler closes after the last refresh at idle,
       the refresh prescaler freezes and no tick reopens it. The command
       counter freezes too and lags the return-clock slot counter, so the
       next read lands in the wrong slot
     - serious
     - the tick group (command counter and refresh prescaler) stays on
       ``repeat_clk``, which is open at idle, and each refresh tick raises
       ``sched_busy``, which opens the scheduler's gate
     - ``idle`` (the SDRAM model's refresh check over 180 idle frames, then
       a read after the idle gap), on the RTL and, in sign-off, on the
       final netlist
   * - P2
     - With idle at 20% of full load, one read frame in four adds 0.318 of
       the access power and quarter load comes to 45.4%
     - serious
     - budget of idle at most 19% and an access increment of at most 0.32,
       measured by branch on the final netlist
     - ``make power-breakdown`` and ``make power-budget``
       (runs/power_breakdown.rst, runs/power_tree_trial.rst,
       runs/power_refresh_gate_trial.rst). Not met: the always-on set alone
       is 27.4% of full load in run ``release_4``
   * - P3
     - The sign-off model drives the read data from a ``sg13g2_buf_8`` into
       the write direction's 10 pF after the 8.0 ns that already contain the
       board, and setup misses by 2 to 5 ns
     - serious
     - the read capture is designed for the board's own read edge, the last
       ECO repairs the read data's hold with that edge, and the
       read-direction items of ``dram_dq`` stay open as items of the tool
     - ``make check-read-path`` at the slow and fast corners
       (runs/read_path.rst, runs/final_4.rst, runs/final_5.rst)
   * - P4
     - The ``dram_dq`` pad pins carry 10.39 pF against the 10 pF to which the
       kit's bidirectional pads are characterized
     - serious
     - none in the design; a listed miss
     - sign-off electrical items
   * - P5
     - A branch gate is clocked about 2 ns before the leaves that launch its
       enable, and the enable from the deframer's push strobe missed by
       0.37 ns
     - moderate
     - the branch gates open from the deframer's check-stage flags, which
       take only registers and a header decode
     - sign-off gating checks at the slow corner

Review of the enable and capture change
---------------------------------------

The change that answered P5 and qualified the read capture was reviewed
before the next full run, against the specification and the RTL.

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The beat-0 capture enable looks one slot ahead. Its margin at tRCD 1
       is stated but not run, because the SDRAM model rejects tRCD 1 at this
       clock
     - moderate
     - the margin is stated by count in the specification (3 cycles of
       post lead at tRCD 1 against 1 needed); a run at tRCD 1 is open
     - ``return_clock`` at tRCD 2 only; open
   * - R2
     - During calibration the capture gate is open at every edge, and the
       last beats of the calibration write can be captured at some
       return-clock delays
     - minor
     - none needed, since a match needs all eight beats in order; the
       specification and the crossing's reason say so
     - ``return_clock`` (sweep over a whole SDRAM cycle)
   * - R3
     - The check flags open the branch gates for frames with a CRC error and
       for dropped data frames, which costs power
     - minor
     - the flags take the registered CRC result, and the data flag the drop
       state
     - every bench run; workload power in the next run

Review of the power-recovery change
-----------------------------------

After release 1.0 the plan moved the work that runs at idle onto two
half-rate branches whose gates stand beside the root buffer, so that at idle
the full-rate tree ends at the root. These findings came from the review of
that change, before the RTL changed.

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The rows that keep their rate under the change (receive trees and
       flops, the repeat, merge and transmit flops) and the rest that stays
       at idle come to more than the 1.61 mW that idle may draw, and 1.83 mW
       of idle lies outside the always-on set as the breakdown marks it
     - serious
     - the specification budgets every row that runs at idle and gives the
       floor of the structure with the item that sets it. The targets stay,
       and a miss stays listed with its best figure and the floor
     - the floor table (*Fling-AMB specification*, Power), then the trial
       tree's breakdown (runs/power_recovery_trial.rst) and the final
       netlist's
   * - Q2
     - Northbound pass-through is 9.01 cycles at the testbench's start phase
       but 9.9 at the worst, so it has 0.1 cycles of margin. Pointer
       synchronizers on a half-rate clock take it to 10.88 cycles
     - serious
     - the pointer synchronizers stay at full rate on short branches of
       their own
     - ``make check-pass-latency``, and the worst-phase figure in the
       README beside the testbench's
   * - Q3
     - The repeat register loads on one set of alternate core edges and the
       transmit register on the other, one cycle later. Under one half-rate
       gate that step takes two cycles, and northbound comes to 10.01 cycles
       at the testbench's phase
     - serious
     - two always-on root gates, ``half_clk`` and ``repeat_clk``, one for
       each set of edges
     - ``nb_pass_cycles`` and the pass-through check
   * - Q4
     - Seven gates at the root gave 1.48 to 3.57 ns of insertion at
       placement, and routing adds about 0.1 ns. The deframer's slot
       registers would pass three gates
     - moderate
     - no sink passes more than two gates below the root buffer, a third
       level becomes load-enable multiplexers, and a trial tree of the whole
       structure must show 3.4 ns or less before routing
     - ``make insertion`` on the trial tree and on the final database
   * - Q5
     - In a return-path reset during traffic no read is expected for 32
       SDRAM cycles, so a gated return tree leaves the domain's reset
       synchronizer without an edge, and the domain stays in reset. A read
       after idle fails the same way through the post FIFO's pointer
       synchronizer, and the gate opens with no cycle to spare at tRCD 1
     - moderate
     - the slot counter, the domain's reset synchronizer, the post FIFO's
       write-pointer synchronizer and the gate's enable logic (about 15
       flops) keep an ungated return branch, and the specification states
       the gate's lead over beat 0 at tRCD 1
     - ``return_clock`` and ``idle`` on the final netlist, and a read at
       tRCD 1 where the SDRAM model allows it

Review of the power-recovery implementation
-------------------------------------------

The RTL, constraints and tree stage of the change (``repeat_clk`` beside
``half_clk``, the folded frame check, the return clock gate and the core
clock tree built by hand) were reviewed at commit ``30fde6c``. The figures
come from ``make bench`` and from the flow run through the tree stage
(``4_cts.odb``, placement parasitics, slow corner unless stated), on that
commit and, for comparison, on commit ``deb11f0`` before the change.

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``make check-pass-latency`` on the tree database gives 10.07 cycles
       northbound. The ``nb_rx_clk`` capture flops are reached at 2.40 ns
       and the earliest synchronizer at 2.39 ns, so a whole receive cycle
       is counted. Before the change the same check gave 9.10 cycles
       (2.11 and 2.20 ns). The tree builder, now given the multiplexer
       outputs as its roots, moves ``u_nb_clock_mux`` from (2310.7, 2033.6)
       to (2139.1, 1842.6) um, and legalization then to (2145.6, 1738.8) um,
       about 460 um further from its pad. The pad then drives 0.212 pF
       instead of 0.158 pF, and the multiplexer takes 0.60 ns instead of
       0.45 ns. At the worst start phase northbound would come to about
       10.9 cycles
     - serious
     - the tree stage holds the clock multiplexers where placement put
       them, and the trial tree gives 9.09 cycles (runs/power_recovery_trial.rst).
       The receive-sampling target is still judged by the late arrival, and
       the synchronizers come only 0.03 ns after the capture flops on the
       tree database
     - ``make check-pass-latency`` on the tree database and on the final
       database
   * - S2
     - Finding Q1 is covered by runs/power_recovery_trial.rst, which does
       not exist, and no run record holds the trial tree that Q4 requires.
       The change lands without the idle power that it was made for
     - moderate
     - the trial tree of the whole structure is recorded with its
       insertion, idle power and both ratios (runs/power_recovery_trial.rst)
     - ``make insertion`` and ``make power-breakdown`` on the trial tree
   * - S3
     - The tree stage lifts branches that run at idle with delay cells: 4
       ``sg13g2_dlygate4sd3_1`` and 3 ``sg13g2_dlygate4sd1_1`` below
       ``u_half_gate``, 1 ``sg13g2_dlygate4sd3_1`` below ``u_repeat_gate``
       and 2 on the full-rate branch (lifted from 2.05 to 2.89 ns). The
       floor of the power-recovery structure counts none of them, and the
       trunk has 21 tree cells against the 16 of the floor
     - minor
     - none yet: the lift cells stay, and the floor in *Fling-AMB
       specification*, Power, is restated from the trial tree, which
       includes them
     - ``make clock-census`` and the power breakdown of the trial tree
   * - S4
     - The specification's *Scan* section gives 2,965 scan flops in chains
       of 370 and 371 without naming a run. The changed RTL stitches 2,950
       (2,574 core, 155 return, 109 in each receive domain, 3 falling-edge)
       in chains of 368 and 369
     - minor
     - the counts are restated from the stitching of run ``release_6``
     - scan stitching at global placement, ``make scan-flush``
   * - S5
     - Found by the full run ``release_7``, not by the review: the tree
       stage places the 13 root gates in two columns and holds them FIRM
       with their location set but not their orientation, and eight of them
       sat in rows of the other orientation. Sign-off found a ``VDD`` to
       ``VSS`` short on Metal1, 136 supply pins cut off, 585 DRC markers on
       13 front-end rules at the root, and an LVS short
     - serious
     - each root gate takes its row's orientation, and the tree and final
       stages fail on any cell that does not suit its row
       (``check_row_orientation``, seen to fail on that run's tree database)
     - the tree stage of the same placement (no cell off, 8 before); the
       full runs ``release_8``, ``release_9`` and ``release_10``: grid,
       routing, ir, drc (0 markers) and lvs pass
   * - S6
     - Found by the full run ``release_7``: port skew of ``half_clk``
       0.513 ns and of ``dram_rclk`` 0.533 ns at the slow corner, against
       0.5 ns. Sign-off takes the mean over all of a clock's registers, and
       the ECOs' port steps had taken the mean of the port registers alone.
       Five ``dram_io`` pin registers stood behind two far-load buffers of
       the ECOs, and the read-data capture registers below the capture
       gate's own leaf and two levels of buffers
     - serious
     - the receive ECO stage measures port skew as sign-off does and moves
       a late group's buffer or clock gate up past buffers
       (``eco_port_skew_repair``)
     - ``skew_trial`` on run ``release_7``'s database and the full runs
       ``release_9`` and ``release_10``: 0.347 and 0.266 ns
       (runs/final_8.rst)
   * - S7
     - Found by the full run ``release_8``: hold in shift at the slow corner
       -0.0004 ns from ``sb_rx_data[1]`` into ``u_sb_rx/_686_``. The shift
       stage left +0.066 ns, and the later functional stages routed the net
       of its hold cell again (0.105 to 0.090 pF)
     - minor
     - on main after release 1.1, a last stage (``flow/eco_mend.tcl``)
       times every mode at each corner alone and mends hold under 0.03 ns
     - the stage on run ``release_8``'s read-stage database (six delay
       cells, +0.031 ns) and the full run ``release_11`` of main (two delay
       cells, SIGNOFF OPEN, worst hold +0.031 ns). Release 1.1 (run
       ``release_10``) meets hold everywhere without it, worst +0.016 ns

These cases were worked through and hold. Insertion at the slow corner is
2.147 to 3.179 ns on rising sinks and 1.962 to 2.212 ns on the falling-edge
dividers (``make insertion``), under the 3.4 ns trial target, with 13 root
gates, 137 gates below them and none on a third level. After the hold
sessions no register path misses hold at either corner (worst +0.023 ns
slow, +0.050 ns fast). Between branches that now come from different
subtrees the worst hold is +0.365 ns fast from the phase flop, +0.056 ns
from the synchronizers, +0.348 ns from the repeat to the transmit registers
and +0.166 ns back. One setup path misses by 0.008 ns at this stage, from
the phase flop into ``cmd_queue``. Every new gate's enable meets its check
although the root gates are clocked at 1.27 ns and the phase flop at
2.81 ns. The least setup slack is +1.109 ns
(``u_pin_gate``), +2.327 ns for ``u_repeat_gate``, +3.291 and +3.427 ns for
the deframer's CRC and status gates and +10.99 ns for ``u_return_gate``, and
the least hold slack +0.131 ns at the fast corner. ``sb_repeat``,
``nb_merge`` and the ``link_rx`` read state load on exactly the edges of
their former ``~phase`` enables, and every stretch of ``read_enable`` low
contains a cycle with the phase flop low, so the pass-through table is
unchanged and the bench gives 6.94 and 8.03 cycles as before. A return-path
reset clears every enable term of ``u_return_gate`` and the domain leaves
reset on the 14 ungated flops. At tRCD 1 with a late synchronizer edge the
first gated edge is the beat-0 edge, which the capture gate needs anyway.
In shift every new gate is open through ``scan_shift``, shift hold is
+0.062 ns slow and +0.050 ns fast after its session, and the return domain's
155 flops form one domain of the chains. In capture the loaded phase flop
opens exactly one of the two half-rate gates. ``half_clk`` follows every core
edge while the core reset is asserted, the last edge before the release
included, so ``bist_mode`` loads as before. Every gate, synchronizer and
multiplexer is a wrapper instance, with one statement per line. The bench
passes all 12 runs, ``bist``, ``retrain``, ``return_clock`` and
``core_reset`` included. Note that the constraints time ``repeat_clk`` as
``core_clk``, which is pessimistic for setup and adds same-edge hold checks
against ``half_clk``, none of which failed.

Review of the functional ECO
----------------------------

After release 1.1 the plan added a late change of the error counters, so
that no event is lost between the host's read of a counter and its clear
(*Fling-AMB specification*, Error counters). The change is made as an ECO
on the layout of release 1.1.1, whose RTL, constraints and testbench stay
frozen, and becomes release 1.2. It was reviewed against the interface, the
RTL, the run records and the sign-off rules for ECOs. Testbench runs in this
table are those of ``make eco1-bench``, on the copy of the RTL and testbench
that ``eco/`` patches, and ``make eco1-bench-locked`` runs the frozen
testbench on the patched RTL.

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The host reads 0xFFF0, 32 alignment errors follow, and the counter
       stops at 0xFFFF after 15 of them. A write-back of 0xFFF0 leaves
       0x000F, which is wrong and no longer shows that the counter
       saturated
     - serious
     - a counter at 0xFFFF ignores a subtraction unless the value written
       is 0xFFFF
     - ``counters`` (a read near 0xFFFF, events past saturation, the
       write-back, and a read of 0xFFFF), and ``make eco1-bench-locked``
       with each check that it fails listed
   * - E2
     - The interface had a write of any value clear a counter, and the
       frozen testbench's ``errors`` run and others clear with 0. Under subtraction alone such
       a write changes nothing, a host that adds each reading to its totals
       counts every event again, and a broadcast clear of a channel with
       both releases clears only the modules of release 1.1
     - serious
     - bit 16 of the write data selects the subtraction. With bit 16 clear
       a write clears as before
     - ``counters`` (both forms, unicast and broadcast, each with an event
       in the write's cycle), and ``make eco1-bench-locked`` with each check
       that it fails listed
   * - E3
     - Flops carry synthesis numbers within each module
       (``u_deframer/_723_``), and the subtractor renumbers ``config_regs``,
       so registers paired by instance name put cones on the wrong flops.
       The version field is a constant of the read multiplexer and reaches
       the framer's payload registers of a configuration answer, so a patch
       of ``config_regs`` alone fails equivalence there
     - serious
     - the changed registers are found by comparing each register's next
       state between the base's synthesized netlist and the new one, paired
       by output net. They must be exactly the 176 counter bits and the
       payload bits of the version field
     - the ECO stage's comparison (``flow/eco_diff.py``), which stops unless
       the changed registers are exactly that set, and ``equiv`` against the
       resynthesized netlist in the ECO's sign-off configuration
   * - E4
     - The configuration data and address nets also feed port A of the
       write-data macros, so new loads reroute them end to end, and the
       router moves neighbours and clock wires, which the ``clock_tree``
       item does not compare. The base meets hold by +0.031 ns, and in run
       ``release_8`` one rerouted net turned +0.066 ns into -0.0004 ns
     - serious
     - after its route the ECO stage times every endpoint in every mode at
       each corner alone with extracted parasitics, runs the base's last
       hold stage over all of them, and repairs setup, slew and port skew
       wherever they moved. The bound on cells added counts those cells
     - the ECO stage's timing of every mode at each corner, with the last
       hold stage (``flow/eco_mend.tcl``), and the ECO's sign-off in every
       mode and corner (run ``eco1_9`` of release 1.2.1: every register
       path met, hold +0.032 ns; one write-data macro input went to
       -0.256 ns after the ECO route and ended at +0.049 ns)
   * - E5
     - Runs ``release_9`` and ``release_10`` of one commit split in the
       BIST hold stage's first detailed-routing pass. An ECO whose names or
       bounds are copied from run ``release_11`` can match nothing on the
       base that its own run builds, and release 1.2 would not be release
       1.1.1 with the change
     - serious
     - the ECO applies to the base that the same ``make signoff`` builds,
       and every name that it needs (changed registers, removed gates) is
       computed from that base by script. The README names the base run of
       each ECO release, and the flow records a checksum of each stage's
       database
     - the stage checksums that every full run records, compared between
       runs (runs ``release_14`` and ``release_15``: all 78 stage outputs
       equal; ``release_13``: two tree hold databases differ, every later
       one equal; ``release_16``: only the tree's functional hold database
       differs), and the ECO's ``[frozen]`` comparison against its own
       base (runs ``eco1_7`` and ``eco1_9``: pass)

These cases were worked through and hold. One write address is decoded per
cycle, so one subtractor serves every counter. No flop is added, so the scan
chains and the clock tree cells stay as they are. The counters' clock gate
opens for an event and for a write, so a write-back is clocked like a clear.
