Release 1.3: five RTL mends in a new run
========================================

Release 1.2.1 had five RTL faults, each seen at the chip's pins. The mends
are in ``eco/rtl.patch`` and their bench runs in ``eco/bench.patch``, both
on the frozen RTL, bench and model. The mends add registers in four units,
so the layout is a new run of the patched sources from synthesis
(``make sources``, then the flow), not a metal and cell ECO on release
1.2.1's layout. The ECO scripts of releases 1.2 and 1.2.1 stay in the tree,
outside the build, and run at 911c1b4.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - a write queued before calibration is never issued once 256 channel
       writes pass it, or is issued with the data of write 512
     - ``dram_sched`` took a write as ready only while (*D* - *n*) mod 512
       lay in 1 to 255, and the entry is reused 512 writes later
     - each queue entry keeps a data mark, set once the window holds, and a
       write-data frame that falls on the entry of a marked write still in
       the queue is not stored
   * - a return-path reset can corrupt a completed read's entry
     - ``return_hold`` cleared the port A registers of the read-return
       buffer asynchronously, at a time unrelated to ``dram_rclk``
     - the return reset synchronizer takes ``return_hold`` into its first
       stage, so the reset is asserted on a ``dram_rclk`` edge;
       ``return_hold`` lasts 16 core cycles so that the cleared completion
       pointer reaches the core before it ends
   * - a READ followed by a WRITE loses the read's last beat at return
       delays over about 18 ns
     - the READ to WRITE spacing was fixed at 8 + CL + 1
     - calibration counts the round trip in half core cycles
       (``calibrated`` synchronized on both core edges), and a round trip
       more than 50 half cycles beyond 4 × (tRCD + CL) adds one idle bus
       cycle
   * - a ``t_rp`` of 0 gives no precharge time in the bank cycle
     - ``t_rp`` went into the bank times as written
     - 0 is taken as 1 there, as in initialization
   * - the power-up wait is 99.98 us at 7.27 ns
     - ``POWER_UP_CYCLES`` was 6,875
     - 7,000 cycles: 101.8 us, and 100 us up to 140 MHz

The round-trip mark was placed from a sweep of the return delay in the
``return_clock`` run with the count printed (a scratch build, not
committed). In steps of 0.5 ns the count in half core cycles was 63 up
to 3.5 ns, 64 from 4.0, 65 from 7.5, 66 from 11.0, 67 from 15.0 and 68 from
18.5 ns at tRCD 2 and CL 2. The mark is set from 67. Without the mend the
bench's reads failed from 19 ns and passed at 18 ns, so the mark leaves
about 3.5 ns, and every figure of *Sizes and margins* stays as it was at a
return delay of up to one cycle (14.54 ns).

Bench
-----

.. list-table::
   :header-rows: 1

   * - run or check
     - on the RTL of 1.2.1
     - on the mended RTL
   * - power-up wait in time, in the SDRAM model, every run
     - fails every run that initializes: "command 010 99977.0 ns after
       dram_clk started"
     - pass
   * - ``init_writes``: a write of this module, then 280 writes of other
       modules before the mode register set
     - "the write queued before calibration was never performed", and its
       read not ready
     - pass, the write performed with its own data and read back
   * - ``return_reset_load``: full load, ten return-path resets, port A
       setup and hold in the macro model (0.85 ns)
     - "port A hold, 0.335 ns between A_CLK and a change of its inputs",
       once per reset
     - pass
   * - ``long_return``: return delay 19, 22 and 26 ns, CL 2 and 3, READ of
       rank 0 and WRITE of rank 1 in one frame
     - "dram_dq reads ff at the capture edge of a read beat": the chip
       drives it too; 72 wrong read answers, READ to WRITE 11 cycles
     - pass, READ to WRITE 12 cycles at CL 2 and 13 at CL 3
   * - ``precharge_zero``: ``t_rp`` 0, one bank written and read in turn
     - ACTIVATE 11 cycles after a WRITE and 10 after a READ, against 12 and
       11
     - pass

Every run of the patched bench, the twelve of sign-off's bench, ``counters``
and the four new runs, passes at ``QUEUE_DEPTH`` 8 and 24 (``make
bench-depths`` at a8ac9a8), with ``read_return_cycles`` 24 at both. Each new
run takes 0.6 to 3 s; a bench build takes 10 to 12 minutes here.

Sign-off's mutants on the trial of the same commit left survivor 93 of the
control draw: the data mark of the queue's second entry stuck at 0. No run
held a write at the second entry while 256 channel writes passed it, since
``init_writes`` queued one write. After the release (c4bae1a)
``init_writes`` queues two writes of the module in one frame, tags 0 and 1,
before 280 writes of other modules. With the mutation written into a
scratch copy of ``cmd_queue`` the run fails ("write 1 queued before
calibration was never performed", and both reads not ready); on the design
it passes. ``signoff run --only mutants`` on c4bae1a's sources then catches mutant 93
with ``init_writes`` (28 of 30 and 20 of 20; 28 of 30 and 18 of 20 by the
design's own bench alone).

Weaknesses of the new checks:

- The ``dram_dq`` contention check compares the byte at a capture edge with
  the SDRAM's, and the bench's net ORs the two drivers, so a chip byte with
  no bit that the SDRAM's lacks goes unseen. ``long_return`` writes the
  complement of the read's last beat to avoid that; other runs use random
  data.
- ``rst_n`` still clears the port A registers at once. A run whose ``rst_n``
  fell within 0.85 ns of a port A write edge would fail the macro check on
  a correct design; no run comes closer than 3 ns.
- ``return_reset_load`` catches the 1.2.1 fault only at return delays of
  10.1 to 10.85 ns, where a ``repeat_clk`` edge falls just after a
  ``dram_rclk`` edge; it runs at 10.57 ns. A change of decode or scheduler
  timing could move the write edges away from the resets.
- ``init_writes`` needs the initialization wait to outlast about 86 us of
  writes, and fails with its own message if it does not.

Layout run
----------
Two runs of commit a9fb018's flow, both ``THREADS=8``: the trial
(``trial_17``, CPUs 0 to 7, with its sign-off and checks run on the final
database afterwards) and the release run ``release_17`` (one clean ``make
signoff THREADS=8 CPUS=7-14 SIGNOFF_ARGS=--record``). Stage by stage
they are equal in the 24 outputs up to the route and the first timing ECO
(``5_eco_fix.odb``) and part at the receive ECO stage
(``5_eco_receive.odb``), for a cause not traced; the 53 outputs after it
differ. Both give SIGNOFF OPEN on the same rows: the trial's ``dram_dq``
read setup reads -4.483 and -0.222 ns and its worst register path +0.041
ns, hold +0.034 ns. Its four new runs pass at gate level on its final
netlist (7 to 20 s each). The figures below are ``release_17``'s; the
checksums are in runs/release_17.checksums.

Sign-off counts 14,917 logic cells and 15,939 with buffers in the
synthesized netlist; the RTL of release 1.2.1, synthesized by the same
script, gives 14,095 cells without buffers and 911 buffers (a scratch
synthesis, by flow/synth.tcl's own report). Utilization is 58.03% after
repair, tree and ECO cells, with 21,848 placed cells. At global route the worst setup beside ``dram_dq`` was
-0.103 ns, against the gate of -0.6 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1 (``eco1_9``)
     - release 1.3 (``release_17``)
   * - worst register-path setup, slow corner
     - +0.217 ns
     - +0.034 ns
   * - ``dram_dq`` read setup under the port model, slow and typical
     - -4.604 and -0.298 ns
     - -4.446 and -0.200 ns
   * - worst hold
     - +0.032 ns
     - +0.042 ns (shift, slow corner)
   * - core power, idle, quarter and full load
     - 3.403, 5.137 and 8.978 mW
     - 3.576, 5.333 and 9.193 mW
   * - idle and quarter load over full load
     - 37.9% and 57.2%
     - 38.9% and 58.0%
   * - insertion of ``core_clk``
     - 2.107 to 3.413 ns
     - 1.889 to 3.494 ns
   * - pass-through with pad delays
     - 7.92 and 9.05 cycles
     - 7.93 and 9.03 cycles
   * - scan chains
     - 8 of 368 or 369 flops
     - 8 of 373 or 374 flops

Sign-off of ``release_17``::

    OPEN  electrical   19 of 28 items passed
    OPEN  slack        53 of 57 items passed
    PASS  bench        18 of 18 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  crossings    16 of 16 items passed
    SIGNOFF OPEN amb_chip (not signed off): 26 passed; open: slack, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

The project's checks of the same run pass but the power budget: insertion
(1.889 to 3.494 ns), pass-through (7.93 and 9.03 cycles), read path, four
state, utilization (58.03%), scan flush (53,904 checks), scan IR, workload
IR, views (13 of 13), ``make bench-depths`` (17 of 17 runs at each depth,
``read_return_cycles`` 24 at both) and ``make gate-extra`` (the five extra
runs on the final netlist: ``counters`` in 616 s, the others in 5 to 20
s). ``make signoff`` ended with status 2 from the power budget, after
3 h 35 min.

Not run or unchecked
--------------------

- ``signoff run --release``: items are open.
- The round-trip mark was not placed against silicon delays; pad and clock
  tree delays were not analysed for it.
- Sign-off's mutants on the final bench (c4bae1a) ran on the sources only,
  outside a release run.
