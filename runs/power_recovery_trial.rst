Power-recovery structure: trial tree
====================================

At idle the chip samples 14 lanes, moves one frame every 24 core cycles in
each direction, checks the southbound frames and counts refresh. Before this
change the full-rate ``core_clk`` trunk still reached every clock gate and 38
flops across the core, and five gates open at idle each had a tree of its
own at the centre of its sinks. The change clocks that work from two
half-rate root gates beside the root buffer (``u_half_gate`` and the new
``u_repeat_gate``), folds the deframer's CRC per UI so that idle frames load
no register, gates the ``dram_rclk`` domain at its root while no read is
expected, and builds the core clock tree by hand with every root gate in a
cluster at the core's centre (*Fling-AMB specification*, Floorplan and
clocking, and Power).

Method
------

Both columns come from the tree stage (``4_cts.odb``, after the hold
sessions), timed and powered on placement parasitics. Power is ``make
power-budget`` and ``make power-breakdown`` at the typical corner on the
activity of the three testbench runs, insertion is ``make insertion`` at the
slow corner, and pass-through is ``make check-pass-latency`` on the same
database. The baseline is the tree stage of run ``release_4_repeat``
(commit c6fb715). The trial is the tree stage of the RTL and scripts of
commit 60f1921 (run ``trial_recovery``), which differ from the run of
record only in the global-route stage.

Result
------

==================================================  ======================  ======================
figure                                              baseline                trial
==================================================  ======================  ======================
idle, quarter load, full load, mW                   4.182, 6.040, 10.030    2.423, 3.814, 6.926
idle over full load                                 41.7%                   35.0%
quarter load over full load                         60.2%                   55.1%
access increment (q - i) / (w - i)                  0.318                   0.309
always-on set over full load                        24.9%                   14.8%
``core_clk`` trunk at idle, tree cells              1.188 mW, 111           0.181 mW, 20
trees open at idle, tree cells (1)                  0.543 mW, 178           0.186 mW, 87
tree under ``u_sched_gate``                         509 cells, 0.149 mW     213 cells, 0.043 mW
tree under ``u_south_gate``                         437 cells               167 cells
``dram_rclk`` trees at idle                         0.107 mW                0.067 mW
clock gates at the root, below, on a third level    --                      13, 137, 0
insertion of rising-edge sinks, slow corner         2.31 to 3.16 ns         2.31 to 3.33 ns
insertion of the divider flops (falling edge)       2.22 to 2.27 ns         2.11 to 2.31 ns
northbound pass-through with pad delays             9.10 cycles             9.09 cycles
==================================================  ======================  ======================

(1) Baseline: ``u_half_gate``, ``u_deframer/u_frame_gate``, the synthesized
gate of ``u_sb_repeat``, ``u_nb_merge/u_repeat_gate`` and
``u_dram_sched/u_tick_gate``. Trial: ``u_half_gate`` and ``u_repeat_gate``.

Idle fell by 1.76 mW, but full load fell by 3.10 mW, because the smaller
trees under the access gates draw less whenever those gates are open. The
ratios therefore moved by 6.7 and 5.1 points only. With the access power of
the trial (4.50 mW) kept, idle may draw at most 0.19 / 0.81 of it, 1.06 mW,
so the trial's idle is 1.37 mW over its limit. The always-on set is now
14.8% of full load. The rest of idle is in rows that keep their rate: the
receive flops and logic (0.53 mW), the repeat, merge and transmit units
(0.33 mW), the receive and return trees (0.22 mW), and the scheduler's
refresh ticks (0.23 mW in ``dram_sched``).

Pass-through
------------

A first trial (commit 30fde6c) gave 10.07 cycles northbound: the tree stage
moved ``u_nb_clock_mux`` about 460 um from its pad, which put the receive
clock at the capture flops after the core clock at the synchronizers. The
tree stage now holds the clock multiplexers where placement put them, and
the trial gives 9.09 cycles. The margin on the tree database is small::

    nb: receive clock at capture 2.38 ns, core clock at synchronizers 2.41 ns
    nb: testbench 8.03 cycles + output 7.73 ns + receive 0.00 ns = 9.09 cycles, limit 10.0

Routing took the receive clocks about 0.24 ns earlier in run ``release_4``,
so the final database is expected to hold more. A later revision of the tree
stage that hangs each root gate's own registers below one buffer lowered
idle further on the unchanged RTL, but on this RTL it clocked the
synchronizers 0.06 ns before the capture flops (10.09 cycles), so it was
not taken.

Global route
------------

The first full run of the change (run ``release_5``) stopped at the
global-route timing gate::

    Worst setup at global route, dram_dq aside: -0.922 ns
    Error: route.tcl, 117 setup at global route -0.922 ns is below -0.60 ns, detailed routing not started

A ``sg13g2_a21oi_1`` drove 0.16 pF of wire to a ``cmd_queue`` flop with a
2.1 ns edge (-0.922 ns), and a ``sg13g2_o21ai_1`` 0.14 pF to a queue gate
enable (-0.469 ns). ``repair_timing`` leaves such drivers, and only the last
ECO buffered them. The routing stage now gives each driver with an edge over
0.8 ns on a failing setup path a ``sg13g2_buf_8`` before the gate. On the
same tree database three drivers were buffered and the gate read -0.079 ns.

Not checked here
----------------

The trial was not routed, so its power figures carry placement parasitics
only; the final netlist's figures are in the run record of the release.
The floorplan guide that would place the always-on logic along the link band
was not tried.
