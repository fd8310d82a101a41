Seventh full pass: port skew as sign-off measures it, release 1.1
=================================================================

This pass takes main from commit 5cee9d7 (root gates in their rows'
orientation, the BIST reset crossing entry) through three clean runs, and
closes the port-skew misses of run ``release_7`` (Sixth full pass: the
power-recovery structure, release 1.1) at their cause. Every figure below
names its run:

- ``release_8``: a clean clone of commit 9cfbfa1 (the fixes of 5cee9d7, no
  change for port skew), ``make signoff SIGNOFF_ARGS=--record THREADS=8
  CPUS=0-7`` in an empty environment (``env -i`` with ``PATH``, ``HOME``,
  ``PDK_ROOT``, ``FLOW_HOME``, ``TMPDIR`` and ``PYTHON_EXE``).
- ``release_9``: a clean clone of commit 23d00a1 (port skew held in the
  receive ECO stage), the same command with ``CPUS=7-14``.
- ``release_10``: a clean clone of commit 2e15a68 (the pending list without
  the port-skew rows that ``release_9`` meets), the same command with
  ``CPUS=0-7``. This is the run of record of release 1.1.
- ``release_11``: a clean clone of commit 4b3ab76 (release 1.1 with the
  last hold stage, ``flow/eco_mend.tcl``), the same command with
  ``CPUS=7-14``.
- ``skew_trial``: the receive ECO stage of commit 23d00a1 on the database
  of the second functional ECO of run ``release_7``, in a scratch folder at
  7 threads, ahead of run ``release_9``.

No clone was edited while it ran. The runs overlapped on the machine's
15 cores (one core shared), so their durations are not those of a quiet
machine.

The cause of the port-skew misses
---------------------------------

Sign-off holds each register on a clock's port paths within 0.5 ns of the
mean arrival of all of that clock's registers (macros aside), not of the
port registers alone. In run ``release_7`` its slow-corner timing of
``half_clk`` listed 278 registers with a mean of 2.535 ns, and of
``dram_rclk`` 156 registers with a mean of 2.557 ns: the eight
``dram_rclk`` capture registers, at 3.05 to 3.09 ns, stood 0.53 ns after a
mean that takes in the 14 ungated registers of the domain at 1.67 ns and
the 134 behind the return gate at about 2.59 ns. The ECO steps for port
skew had taken the mean of the port registers, so they saw neither miss.

The late registers had one cause each:

``half_clk``
   Five ``dram_io`` pin registers (``_2751_``, ``_2755_``, ``_2758_``,
   ``_2763_``, ``_2766_``) hang on one tree leaf 250 um and more from the
   branch buffer above it. The first ECO put a far-load ``buf_8``
   (``ecoclk_22``) on that leaf's input and the second ECO a repeater
   (``ecofix_rep_24``) after it, 0.29 ns in all, which put them 0.28 ns
   after their siblings.
``dram_rclk``
   The capture gate of the read data hangs on a leaf of the return-gated
   tree, below the return gate's root buffer and a fanout buffer of the
   first ECO, and drives two levels of ``buf_16`` itself: the capture
   registers come about 0.47 ns after the other gated registers.

What changed
------------

``eco_port_skew`` (flow/eco_route.tcl) measures port skew as sign-off
does: the latest rising arrival at every register of the clock, the
registers on timed input and output paths found once by path search (the
hold repair of a round sets false paths to the outputs, after which the
search finds none; seen when the first trial stopped in its second round).
It reads the constraints' 5% late derate, which sign-off's figure leaves
out, so it reads about 5% more skew.

``eco_port_skew_repair``, in the first round of the receive ECO stage
(flow/eco_receive.tcl) for ``half_clk``, ``dram_rclk`` and both receive
clocks, takes each group of port registers more than 0.42 ns after the
mean on one clock net and moves the clock input of a cell on their path (a
buffer or a clock gate, the deepest first) up past buffers to a net driven
by a ``buf_8`` or ``buf_16`` with fewer than eight loads and within 400 um,
until it gains what brings the latest of them to 0.3 ns after the mean. A
cell that an earlier group moved serves the later ones. Early port
registers get delay cells to 0.3 ns before the mean. The moved pins' nets
are routed again with the round (``eco_extra_nets``).

Trial on run ``release_7`` (``skew_trial``), by the stage's own measure at
the slow corner:

================  =================  ==========================================  ==========================
clock             before             move                                        after one round, extracted
================  =================  ==========================================  ==========================
``half_clk``      0.535 ns           leaf ``clkgate_6518_0_14705`` up four        0.355 ns (an early
                                     buffers, 0.646 ns earlier                     ``u_sb_tx`` register)
``dram_rclk``     0.564 ns           ``u_capture_gate`` clock input to the        0.285 ns
                                     return-gated root net, 0.312 ns earlier
``sb_rx_clk``     0.470 ns           none: the net above its leaves is a         0.470 ns
                                     clock gate's output
``nb_rx_clk``     0.387 ns           under the 0.42 ns trigger                   0.369 ns
================  =================  ==========================================  ==========================

Results
-------

Runs ``release_8``, ``release_9`` and ``release_10`` wrote byte-identical
databases up to the second functional ECO (``5_route.odb``, ``5_eco.odb``
and ``5_eco_fix.odb`` compared by checksum). Runs ``release_9`` and
``release_10``, which share every flow script, also wrote identical
databases through the shift stages; in the bist stage the first pass of
detailed routing took another course (126 violations after it in
``release_9``, 108 in ``release_10``, both routed clean), and from there on
their databases differ. At 8 threads the detailed router does not repeat
itself exactly on every database, so two runs of one commit can differ from
the first stage it routes differently. In run
``release_9`` the receive stage's port-skew step found ``half_clk`` at
0.563 ns and ``dram_rclk`` at 0.563 ns, moved the same two cells as the
trial, and left 0.364 and 0.284 ns; the southbound receive clock stayed at
0.474 ns by its measure.

Sign-off of run ``release_8``::

    SIGNOFF FAIL amb_chip (not signed off): 25 passed; failed: slack; open: clocks, electrical

Grid, routing, ir, drc (0 markers), lvs and crossings pass: the fixes of
5cee9d7 hold through the whole flow. Port skew stays open as in run
``release_7`` (``half_clk`` 0.533 ns, ``dram_rclk`` 0.532 ns). One new miss:
hold in shift at the slow corner, -0.0004 ns from ``sb_rx_data[1]`` into
``u_sb_rx/_686_/D``. The shift stage had left +0.066 ns there; the later
functional stages routed the net of its hold cell again (0.105 to
0.090 pF), and the read stage's own extraction already read -0.0004 ns.

Sign-off of run ``release_9``::

    SIGNOFF FAIL amb_chip (not signed off): 25 passed; failed: clocks; open: slack, electrical

Its only failed items were the four port-skew rows of the pending list,
which sign-off fails once nothing fails under them; port skew itself
passes on every clock, mode and corner. Commit 2e15a68 drops those rows,
and run ``release_10`` repeats the run with it.

Sign-off of run ``release_10`` and the figures of release 1.1 are in
*Release 1.1* below.

Release 1.1
-----------

Sign-off of run ``release_10``::

    SIGNOFF OPEN amb_chip (not signed off): 26 passed; open: slack, electrical

=============  ==========================================================================
check          result of run ``release_10``
=============  ==========================================================================
pass           design, size, structure, placement, antenna, grid, crossings, parasitics,
               corners, macros, equiv, bench, constrained, sdc, exceptions, coverage,
               routing, power, lvs, ir, gatesim, mutants, rtl, drc, clocks, goals
slack          open: only the eight ``dram_dq`` read inputs miss setup, -4.617 ns at the
               slow corner (36.04 ns in all) and -0.312 ns at the typical (2.00 ns in
               all), the listed ``tool:`` rows; every other endpoint meets setup in every
               mode and corner (worst +0.325 ns at the slow corner, ``u_nb_framer``), and
               hold is met everywhere (worst +0.016 ns, shift at the slow corner, from
               ``sb_rx_data[3]``; +0.043 ns at the fast corner)
electrical     open: the ``dram_dq`` pad loads (P4), 10.36 to 10.39 pF, as before
clocks         pass: port skew at the slow corner ``half_clk`` 0.347 ns, ``dram_rclk``
               0.266 ns, ``nb_rx_clk`` 0.331 ns, ``sb_rx_clk`` 0.431 ns (limit 0.5 ns),
               ``scan_clk`` 1.143 ns in shift (limit 1.5 ns); clock-pin slew 119 ps at the
               typical corner (limit 150 ps)
n/a            lock (no lock folder in a clone), frozen, rebuilt, levels, faults, record
=============  ==========================================================================

The project's checks on the final database (``make signoff`` runs each):

.. code-block:: text

   insertion: rise-edge sinks 2586, 2.078 to 3.419 ns, 0 over 3.50 ns;
              fall-edge sinks 3, 2.306 to 2.424 ns
   utilization 52.85% at the floorplan, 57.94% after repair
   sb: testbench 6.94 cycles + output 7.10 ns + receive 0.00 ns = 7.92 cycles, limit 10.0
   nb: testbench 8.03 cycles + output 7.40 ns + receive 0.00 ns = 9.05 cycles, limit 10.0
   FOUR STATE PASS: every output known from cycle 4, 1 cycles after rst_n went low
   read path with the SDRAM's own edge: setup +4.181 ns, hold +0.393 ns at the
              slow corner; +5.618 and +0.777 ns at the fast corner
   SCAN FLUSH PASS: 53232 checks, 8 chains of 368 or 369 flops (2,950 flops)
   SCAN IR PASS: 9.957 mW in shift, VDD 0.136%, VSS 0.113%
   WORKLOAD IR PASS
   views check passed: 13 of 13 views

Sign-off counts 13,630 cells from synthesis (12,801 logic cells), 19,607
placed cells and 2,950 registers; its own static IR check gives 0.078%
(0.934 mV) at the workload's power.

Power, from ``make power-budget`` on the final netlist with sign-off's
typical-corner parasitics and the testbench's workload runs, and the static
IR drop of each workload at 1.25 times its power (``make workload-ir``):

=========================  ===========  ===========  ===========
figure                     idle         quarter      full load
=========================  ===========  ===========  ===========
core power                 3.392 mW     5.120 mW     8.948 mW
ratio to full load         37.9%        57.2%
limit                      20%          45%
IR drop ``VDD``            0.190%       0.200%       0.282%
IR drop ``VSS``            0.139%       0.144%       0.348%
=========================  ===========  ===========  ===========

The access increment is 0.311. ``make workload-ir`` sums its own power per
instance (3.344, 5.071 and 8.896 mW, 37.6% and 57.0%); the budget's figures
are those of ``make power-budget``. Release 1.0.1 (run ``release_4``) drew
5.126, 7.323 and 12.013 mW (42.7% and 61.0%). At idle the ungated root
trees draw 1.038 mW, the trees under the always-on root gates 0.616 mW
(``u_half_gate`` 0.265, ``u_repeat_gate`` 0.175, ``u_sched_gate`` 0.085,
the receive entry gates 0.090), the flops 0.911 mW, the receive units
0.266 and 0.256 mW with their trees; the database holds 1,282 delay cells,
148 of them in the clock tree.

``make signoff`` took 2 h 13 min (00:02 to 02:15), beside run
``release_11`` on the other cores, and ended with status 2 on the power
budget, as in every run since release 1.0.1 (run ``release_9`` also took
2 h 13 min). The final layout of this run is the README's picture
(doc/layout_final.png, drawn by flow/layout_image.py in the final stage).
``signoff run --release`` was not run, since the verdict is not PASS.

Main after release 1.1: run ``release_11``
-----------------------------------------

Commit 4b3ab76 adds ``flow/eco_mend.tcl`` after the read stage: it times
the database in func, bist and shift at the slow and fast corners, one
corner loaded in each session as sign-off does, puts a
``sg13g2_dlygate4sd1_1`` in front of each register or macro pin whose hold
slack is under 0.03 ns where setup has 1 ns to spare, and routes and
extracts again, up to three rounds. On the read stage's database of run
``release_8`` it put six delay cells in shift at the slow corner (five in
its first round, one in its second), none elsewhere, and left +0.031 ns
there by its own extraction.

Its full run ``release_11`` followed run ``release_9``'s routes through the
bist stage, and gave::

    SIGNOFF OPEN amb_chip (not signed off): 26 passed; open: slack, electrical

The stage put two delay cells in shift at the slow corner and none in the
other five sessions. Hold is met everywhere, worst +0.031 ns (shift, slow
corner, ``sb_rx_data[3]``), +0.043 ns at the fast corner; setup of every
register path +0.328 ns at worst; the ``dram_dq`` tool rows -4.604 and
-0.298 ns; port skew 0.347 (``half_clk``), 0.267 (``dram_rclk``), 0.331
and 0.431 ns (receive clocks); 19,611 placed cells; idle 3.392, quarter
5.121 and full load 8.950 mW (37.9% and 57.2%), with the same IR drops to
the thousandth of a percent. Insertion, pass-through (7.92 and 9.05
cycles), read path, scan flush, scan-shift IR, workload IR, the four-state
run and the views check pass as in run ``release_10``. The run took 2 h
18 min (00:13 to 02:31) beside run ``release_10`` and the machine's other
jobs.

Weaknesses
----------

- The hold stages run one mode after another, and a later stage's edits
  and routes move the paths of the modes before it: run ``release_8``
  missed hold in shift by 0.0004 ns that way, and in runs ``release_9``
  and ``release_10`` shift hold at the slow corner ends at +0.024 and
  +0.016 ns. No stage of the flow of release 1.1 checks every mode again
  after the last edit; the stage added after it on main does (run
  ``release_11``).
- The southbound receive clock's port skew is 0.431 ns against 0.5 ns, and
  the port-skew step cannot move its leaves (their net above is a clock
  gate's output).
- The port-skew step moved the five ``half_clk`` pin registers 0.67 ns
  earlier, past their siblings; they met port skew and every other check,
  but a move to the first net with room within 400 um would have kept them
  closer.
- The receive-clock stage's delay cells on clocks that run at idle (61 on
  the northbound port registers' clocks, 36 ahead of the samplers) stay.
