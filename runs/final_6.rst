Fifth full pass: the power-recovery structure, first run
========================================================

This pass takes the RTL of the power-recovery change (``repeat_clk`` beside
``half_clk``, the folded frame check, the return clock gate) and the
hand-built core clock tree from a clean checkout towards GDS and sign-off,
in one ``make signoff SIGNOFF_ARGS=--record THREADS=8 CPUS=0-7``. Two runs
name the figures below:

- ``release_5``: a clean clone of commit 659c14c. It stopped at the
  global-route timing gate (runs/power_recovery_trial.rst, Global route).
- ``release_6``: a clean clone of commit 60f1921, the same design with weak
  drivers buffered at global route. It stopped in the fourth hold stage of
  the ECOs. The clone was not edited while it ran.

Results up to the ECO stages
----------------------------

Synthesis gave 12,822 cells without buffers and 13,556 with them (12,772
and 13,577 in run ``release_4``), and the floorplan 52.8% utilization.

.. code-block:: text

   tree: 13 root gates, 137 gates below them, 0 on a third level;
         hold repair 403 delay cells
   global route: 3 weak drivers buffered, overflow 0,
         setup -0.079 ns (dram_dq and ports aside; -0.922 ns in release_5)
   detailed route: 0 violations

ECO stages, each figure from the extraction of the stage's own result at
maximum RC (slow) and minimum RC (fast), with the stage's exceptions in
place:

==============================  =======  =================  =======================  ===============
stage                           round    setup slow (ns)    hold slow (ns)           hold fast (ns)
==============================  =======  =================  =======================  ===============
functional ECO, before                   -2.290 (dram_dq)   -0.873                   -3.046
functional ECO                  1        -0.472             -0.125                   -0.047
second functional ECO, before            -2.202 (dram_dq)   -0.829                   -3.193
second functional ECO           1        -0.814             -0.151                   -0.044
second functional ECO           2        +0.063             +0.096                   +0.041
second functional ECO           3        +0.084             +0.095                   +0.049
shift, slow corner alone        1, 2, 3  (6.116)            -0.118, -0.172, +0.002
shift, fast corner alone        1, 2     (11.206)                                    +0.044, +0.050
bist, both corners              1        -2.139 (dram_dq)   +0.092                   +0.051
==============================  =======  =================  =======================  ===============

From the second functional ECO on, every register path met setup and hold
at the end of each stage.
The next stage, hold on the ``half_clk`` paths of ``func`` at the fast
corner, found 27 endpoints at up to -0.088 ns, put in 11 hold buffers, and
then stopped the run, because the incremental global route of the 38 nets
that it had changed ended with congestion::

    [INFO RSZ-0032] Inserted 11 hold buffers.
    ECO func_fast_1: 19 new or resized cells
    ECO func_fast_1: 38 nets to route again
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: eco_hold.tcl, 48 GRT-0116

The same stage had warned that it could not restore the routing of one net
from its guides (GRT-0304 on ``u_dram_sched/state[1]``). The repair itself
took 20 minutes, against about one in run ``release_4``. The GDS,
``signoff run`` and the project's checks were not reached, so ``make
signoff`` ended with status 2 after 2 h 25 min.

Pass-through
------------

``make check-pass-latency`` was run by hand on copies of the stage
databases, with the bench figures of the same RTL:

==========================  ==========================  ==========================  ===========
database                    receive clock at capture    core clock at samplers      northbound
==========================  ==========================  ==========================  ===========
tree (trial)                2.38 ns                     2.41 ns                     9.09 cycles
routed                      2.30 ns                     2.24 ns                     10.01 cycles
first functional ECO        2.75 ns                     1.90 ns                     10.00 cycles
second functional ECO       2.79 ns                     2.04 ns                     10.02 cycles
==========================  ==========================  ==========================  ===========

Two effects add up. Routing brought the core clock at the samplers 0.17 ns
earlier and the northbound receive clock 0.08 ns, so the samplers, which
the tree stage aims by their late arrival on placement parasitics, came
0.06 ns before the capture flops. The first functional ECO (flow/eco.tcl)
then took the northbound receive clock at its capture flops from 2.30 to
2.75 ns and the samplers from 2.24 to 1.90 ns. Its clock steps (slew,
clock loads and the skew of the port registers, whose limit binds the
capture flops of ``nb_rx_data``) are the likely cause, which was not
confirmed. The second functional ECO's clock repeaters are not: with the
receive trees left out of that step, on a copy of the first ECO's
database, its first round still gave 2.75 ns at the capture flops and
10.02 cycles. Southbound stays at 7.86 to 7.91 cycles.

The fix planned is a scripted ECO on the routed database that measures
both clocks as the check does, at the slow corner on extracted parasitics,
and delays the early samplers to 0.15 ns past the capture clock, after the
second functional ECO and before the hold stages. A version was tried on a
copy of the second functional ECO's database and not committed. Its first
form read arrivals while it still iterated the path ends of a query, which
stopped OpenSTA on an internal assertion (``sta::Properties::getProperty``);
with the flop names taken first it ran. It found 29 northbound samplers
early on 10 clock nets and put 35 delay cells ahead of them, and setup was
met after it (+0.098 ns), but the check on its result still gave::

    nb: receive data pad 0.81 ns (not added), receive clock at capture 2.79 ns, core clock at synchronizers 2.26 ns, forwarded clock pad 3.59 ns
    nb: testbench 8.03 cycles + output 7.17 ns + receive 7.27 ns = 10.02 cycles, limit 10.0

The earliest sampler moved from 2.04 to 2.26 ns only, so either samplers
outside those nets set the figure or the chains delay less than the 0.25 ns
a cell that the stage counts. The samplers must therefore come later at the
tree stage, with margin for the 0.45 ns that the first functional ECO adds
to the northbound capture clock, or that ECO must leave the receive clock
alone.

After the run: causes and fixes
-------------------------------

Both stops were taken up on copies of this run's databases, and a third
miss that the run would have met at sign-off was found on the way.

*Northbound capture clock.* The first functional ECO's far-load rule (a
``buf_8`` among the loads of a clock net that stand more than 250 um from
its driver) put three ``ecoclk`` buffers in series ahead of the latest
northbound capture flops (``u_nb_rx/_665_`` to ``_678_``, which sit below
the training gate and a second clock gate): from 2.305 to 2.748 ns from the
receive clock pad. The edges there had been 0.06 to 0.11 ns at the slow
corner, so the buffers served nothing. In the same stage the samplers came
0.33 ns earlier (``u_nb_rx/_652_`` on a repeat branch from 2.301 to 1.963
ns). The earlier ECO form had not delayed the samplers as it meant to: each
step named the previous delay cell's input pin by the name that it had given
the cell, and ``insert_buffer`` appends a number to that name, so every step
after the first was lost (``STA-0363 pin 'ecorx_0/A' not found``).

*Port-register skew.* Sign-off holds the registers on a clock's port paths
within 0.5 ns of their mean. The 87 northbound port registers spread from
1.15 to 2.31 ns routed (mean 1.72 ns, the latest 0.59 ns after it) and from
1.40 to 2.75 ns after the first functional ECO (0.93 ns after the mean), so
the run would have failed the ``clocks`` item (release 1.0.1: 0.486 ns).
The capture flops below two clock gates are the latest.

*Fixes.* ``flow/eco.tcl`` and ``flow/eco_fix.tcl`` leave a receive clock net
alone where every load's edge is under 0.19 ns at the slow corner
(``eco_receive_loads``). A new stage, ``flow/eco_receive.tcl``, runs after
the second functional ECO and before the hold stages with the slow corner
alone. Where a receive clock's port registers (clock gates aside) stand
more than 0.45 ns from their mean, it delays those more than 0.4 ns before
the latest; it then measures the latest receive clock at the capture flops
and the earliest core clock at each sampler as ``make check-pass-latency``
does, and delays the samplers that come less than 0.25 ns after the capture
clock. Each clock net's early flops get one chain: delay cells, one at a
time while the timer still reads them early, each inserted between the last
one and the flops, then a ``buf_4`` that drives them. From the second round
on the stage repairs setup by sizing and pin swaps alone: in an earlier
trial its second round stopped in ``repair_timing`` with RSZ-0074 (no global
route to one pin of a ``u_cmd_queue`` net) while it rebuffered 20 endpoints
at -0.060 ns, which sizing and pin swaps had already brought to +0.087 ns.

The three functional stages with these scripts, run in turn on a copy of
this run's routed database (6 threads, so not identical to a run at 8):

.. code-block:: text

   eco:     37 clock buffers added, 5 receive clock nets with far loads left as they are
   eco_fix: northbound port registers 1.671 to 2.615 ns, mean 2.043 ns;
            southbound 1.322 to 2.109 ns, mean 1.691 ns
   eco_receive, round 1: northbound port registers lifted on 27 clock nets;
            nb capture clock 2.460 ns, samplers from 2.088 ns, target 2.710 ns
   eco_receive, round 2: nb port registers 2.262 to 2.623 ns, mean 2.390 ns;
            sb 1.733 to 2.099 ns, mean 1.858 ns;
            nb samplers from 2.785 ns against a capture clock of 2.471 ns;
            sb samplers from 2.253 ns against 1.947 ns
   end of the stage: setup +0.059 ns, hold +0.054 ns (slow corner)

``make check-pass-latency`` on that stage's database::

    sb: testbench 6.94 cycles + output 7.07 ns + receive 0.00 ns = 7.91 cycles, limit 10.0
    nb: receive data pad 0.81 ns (not added), receive clock at capture 2.39 ns, core clock at synchronizers 2.73 ns, forwarded clock pad 3.59 ns
    nb: testbench 8.03 cycles + output 7.17 ns + receive 0.00 ns = 9.02 cycles, limit 10.0

That trial still lifted the southbound registers (0.42 ns from their mean);
the stage now leaves a clock under 0.45 ns alone.

*Global-route congestion in the hold stage.* With ``global_route
-start_incremental -allow_congestion`` in the ECO stages, the ``half_clk``
hold stage on a copy of the bist ECO's database, at the run's 8 threads,
inserted 5 hold buffers in its first round in about a minute (the run: 11
buffers in 20 minutes, with GRT-0304 on ``u_dram_sched/state[1]``), and its
three rounds routed with no violation (hold +0.012 ns at the end of the
stage). Detailed routing still fails a stage on any violation that remains.

Not run
-------

The GDS, ``signoff run``, gate-level runs, scan flush, the four-state run,
insertion on the final database, IR drop and the power budget on the final
netlist were not reached in this run. The power figures of the structure on
a routed and extracted database are those of ``make power-budget`` on the
bist ECO's database (Power, below).

Power
-----

``make power-budget`` on the bist ECO's database of run ``release_6``, with
the nominal parasitics that its extraction wrote, at the typical corner on
the activity of the three testbench runs. The database lacks the last two
hold stages and the read ECO.

==================================  ==========================  ==========================
figure                              ``release_4``, final        ``release_6``, bist ECO
==================================  ==========================  ==========================
idle, quarter load, full load, mW   5.126, 7.323, 12.013        3.232, 4.949, 8.748
idle over full load                 42.7%                       36.9%
quarter load over full load         61.0%                       56.6%
access increment                    0.319                       0.311
idle limit, 0.19 / 0.81 of access   1.61 mW                     1.29 mW
==================================  ==========================  ==========================

Idle fell by 1.89 mW and full load by 3.27 mW. The rows that keep their
rate draw 1.48 mW at idle, over the 1.29 mW limit before any core clock
tree, root gate or synchronizer runs: the receive units (``u_sb_rx`` and
``u_nb_rx``, 0.53 mW), the receive and return clock trees (0.37 mW), the
repeat, merge and transmit units (0.33 mW) and the scheduler's refresh
ticks (0.25 mW). The structure therefore cannot reach 19% (*Fling-AMB
specification*, Power). ``make power-breakdown`` on the same database puts
1,119 delay cells in the design, 91 of them in the clock tree.
