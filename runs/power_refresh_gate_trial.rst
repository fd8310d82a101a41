Refresh timers on their own gate: trial tree
============================================

At idle the scheduler has no work, but the power breakdown of run
``release_2`` showed the tree under ``u_sched_gate`` (519 cells) drawing
0.194 mW. The gate opened in 9.0% of the idle cycles. A count of the enable
terms in the idle dump of the tree stage gives the cause:

=========================================  =============  =============
scheduler gate open at idle, 4,320 cycles  cycles         share
=========================================  =============  =============
refresh tick and nothing else              262            6.06%
refresh due, refresh in progress, command  128            2.96%
all openings                               390            9.03%
=========================================  =============  =============

``sched_busy`` included ``refresh_tick`` (one core cycle in 16) so that the
two 10-bit refresh timers, clocked by the scheduler's clock, could count.
Nothing else behind the scheduler gate changes on a tick. The timers now sit
behind a gate of their own on ``core_clk`` (``u_refresh_gate`` in
``dram_sched``), open for each refresh tick and for the load one SDRAM cycle
after MODE REGISTER SET. ``sched_busy`` keeps the tick only when a timer is
at zero, which is the tick that sets ``refresh_due``. Every other term is
unchanged, so the scheduler and queue registers see the same edges with the
same data, and the SDRAM pins do not move. In the trial the gate opens in
136 idle cycles, the same 128 and the 8 ticks on which a refresh fell due.

Method
------

The change was made on commit ``5bd751a`` and is kept as
``runs/power_refresh_gate_trial.diff`` (RTL, specification and
microarchitecture). You can repeat the trial by applying it to a clone with
``git apply``, then running
``make place THREADS=3`` and ``flow/cts.tcl`` of that commit, then
``make power-budget`` and ``make power-breakdown`` on a copy of
``4_2_cts_func.odb`` (placement parasitics, typical corner). The baseline is
the tree stage of the unchanged RTL with the same scripts. A second baseline
was built from a clean clone in the same way as the trial, and its placement,
tree and power tables match the first exactly, so the figures below carry no
run-to-run noise.

The testbench passed all 12 runs, and ``signoff run --only
design,bench,coverage`` passed with 99.23% lines and 98.54% branches. To
check that nothing moved at the pins, both RTL versions ran all 12 bench
runs with a trace of every change of the SDRAM pins (command, address, bank,
``dram_cke``, ``dram_dqm``, ``dram_dq`` and ``dram_clk``, with its time). The
traces are identical in every run. A version whose refresh gate missed the
timers' start load passes the ``idle`` run but gives a different trace there
and fails ``refresh``.

Result
------

Core power in mW at the tree stage.

==================================================  ====================  ====================
figure                                              baseline              trial
==================================================  ====================  ====================
idle, quarter load, full load                       4.143, 5.999, 9.982   3.923, 5.516, 8.908
idle over full load                                 41.5%                 44.0%
quarter load over full load                         60.1%                 61.9%
access increment (q - i) / (w - i)                  0.318                 0.319
always-on set over full load                        24.6%                 27.2%
scheduler gate open, idle, quarter, full load       9%, 34%, 88%          3%, 30%, 87%
tree under ``u_sched_gate``, cells                  509                   441
tree under ``u_sched_gate``, idle to full load      0.149, 0.601, 1.608   0.025, 0.249, 0.746
``u_dram_sched`` flops, idle to full load           0.099, 0.296, 0.737   0.072, 0.253, 0.649
``u_dram_sched`` flops clocked per cycle, idle      13.7                  9.1
``u_dram_sched`` repair buffers, idle               0.140                 0.116
``u_dram_sched`` other logic, idle                  0.064                 0.072
tree under ``u_refresh_gate`` and its cell, idle    none                  0.013
setup slack at the scheduler gate enable, slow      1.62 ns               0.86 ns
==================================================  ====================  ====================

Idle fell by 0.22 mW and full load by 1.07 mW, so both ratios rose. Two
effects are mixed. The gating alone saves about 0.10 mW at idle, since the
baseline's tree draws 1.65 mW while open and now opens in 3.1% of the idle
cycles instead of 9.0%. The rest comes from the tree. With the 20 timers
gone, ``sched_clk`` has 95 sinks instead of 115, the tree builder made its
tree three levels deep instead of four, and the leaves came out late enough
that the tree stage added no delay cells under the scheduler gate (the
baseline's tree has 11 delay cells and 12 ``sg13g2_buf_8`` there). That
halves the tree's power while it is open, which cuts full load by 0.86 mW.
This is a result of the tree builder's own rounding, and a different sink
count can undo it. The timers also stop clocking in 88% of the full-load
cycles (125.0 to 108.1 flops per cycle in ``dram_sched``).

The worst path to the scheduler gate's enable in the trial starts at a bank
timer, not at the refresh timers (1.28 ns from those). The new gate's enable
path, from the wait counter through ``refresh_start``, meets with 1.05 ns.

Decision
--------

This was the third attempt at the idle and quarter-load ratios, after unit
gating and the root gates at the tree's root (runs/power_tree_trial.rst).
It lowers absolute power but raises both ratios, so it was not taken into
the RTL. The ratios stay open with the best figures of the run of record.

What limits the ratio
---------------------

Each ratio is idle over full load, so any saving that full load shares
raises it. The scheduler's branch now draws 0.025 mW at idle, and what the
scheduler still draws at idle is mostly the fanout buffers and logic of the
phase flop's net inside ``dram_sched``, about 0.12 mW, which toggles in every
cycle while the gate is closed. The always-on set is 27.2% of full load in
the trial, above the 19% that idle may draw, so no change to the scheduler's
gating can meet the idle limit.

Not checked
-----------

The trial stopped after the tree stage, on placement parasitics, at the
typical corner only. The shift and BIST hold stages, routing, and the
gate-level runs on a netlist were not run.
