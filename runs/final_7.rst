Sixth full pass: the power-recovery structure, release 1.1
==========================================================

This pass takes the RTL of the power-recovery change from a clean checkout
to GDS and sign-off, with the ECO stages changed after run ``release_6``
(Fifth full pass: the power-recovery structure, first run, After the run).
Every figure below names its run:

- ``release_7``: a clean clone of commit d2ea470 with its own ``build/``,
  ``make signoff SIGNOFF_ARGS=--record THREADS=8 CPUS=0-7`` in an empty
  environment (``env -i`` with ``PATH``, ``HOME``, ``PDK_ROOT``,
  ``FLOW_HOME``, ``TMPDIR`` and ``PYTHON_EXE``). The clone was not edited
  while it ran.
- ``eco_chain``: the routed database of run ``release_6`` taken through the
  changed ECO stages in a scratch folder at 6 threads, ahead of the run
  (runs/final_6.rst, After the run).

What changed against run release_6
----------------------------------

Far-load clock buffers
   The first and second functional ECOs leave a receive clock net alone
   where every load's edge is under 0.19 ns at the slow corner. On run
   ``release_6`` three such buffers in series had put the latest northbound
   capture flops 0.45 ns later, 0.93 ns after the mean of the port
   registers against sign-off's 0.5 ns.

Receive-clock stage
   ``flow/eco_receive.tcl`` runs after the second functional ECO and before
   the hold stages, at the slow corner alone. Where a receive clock's port
   registers stand more than 0.45 ns from their mean, it delays those more
   than 0.4 ns before the latest; then it delays the core flops that sample
   the receive domains until they come 0.25 ns after the receive clock at
   the capture flops, measured as ``make check-pass-latency`` measures them.

Incremental routes
   The ECO stages open their incremental routes with
   ``global_route -start_incremental -allow_congestion``. Detailed routing
   still fails a stage on any violation.

Results up to the final stage
-----------------------------

Synthesis, floorplan, placement, tree and global route are those of run
``release_6``, since their scripts and the RTL did not change: 12,822 cells
without buffers and 734 buffers, 52.8% utilization at the floorplan, 13
root gates and 137 gates below them with none on a third level, 3 weak
drivers buffered at global route with no overflow, -0.079 ns there
(``dram_dq`` and ports aside), and no violation after detailed routing.

The ECO stages, each figure from the extraction of the stage's own result
(slow corner at maximum RC, fast corner at minimum RC; ``dram_dq`` read
setup under the board driver in brackets):

==============================  =======  =================  =================  ===============
stage                           round    setup slow (ns)    hold slow (ns)     hold fast (ns)
==============================  =======  =================  =================  ===============
second functional ECO           1        -0.774             -0.216             -0.092
second functional ECO           2        +0.072             +0.133             +0.033
second functional ECO           3        -0.011             +0.136             +0.051
receive clocks (slow alone)     1        -0.008             +0.019
receive clocks (slow alone)     2        +0.059             +0.053
shift, slow corner alone        1, 2     (6.236)            +0.046, +0.051
shift, fast corner alone        1        (11.243)                              +0.049
bist, both corners              1, 2     (-2.124)           +0.136, +0.136     +0.045, +0.052
``half_clk`` hold, fast alone   1, 2     (2.568)                               +0.038, +0.047
func, both corners              1        (-2.124)           +0.135             +0.051
read data, SDRAM edge, slow     1        +0.029             +0.276
==============================  =======  =================  =================  ===============

The second functional ECO ended its third round at -0.011 ns, and the
receive-clock stage's setup repair took that back to +0.059 ns in its first
two rounds; its third round changed nothing. The receive-clock stage found
the northbound port registers from 1.671 to 2.615 ns (mean 2.043 ns, the
latest 0.57 ns after it) and put 60 cells on 27 of their clock nets, which
brought them to 2.263 to 2.623 ns (mean 2.390 ns); the southbound ones
(1.322 to 2.109 ns, mean 1.691 ns) stayed. It then put 35 cells ahead of
the samplers (one more in its second round): northbound they now come from
2.785 ns against a receive clock of 2.471 ns at the capture flops,
southbound from 2.251 against 1.957 ns. The half_clk hold stage, where
run ``release_6`` stopped, routed each round without congestion.

Final stage
-----------

``flow/final.tcl`` wrote the GDS with seal ring and fill. The project's
checks on the final database:

.. code-block:: text

   insertion: rise-edge sinks 2586, 2.056 to 3.418 ns, 0 over 3.50 ns;
              fall-edge sinks 3, 2.214 to 2.327 ns
   utilization 52.85% at the floorplan, 57.97% after repair
   nb: receive data pad 0.88 ns (not added), receive clock at capture 2.37 ns, core clock at synchronizers 2.74 ns, forwarded clock pad 3.59 ns
   nb: testbench 8.03 cycles + output 7.49 ns + receive 0.00 ns = 9.06 cycles, limit 10.0
   sb: testbench 6.94 cycles + output 7.07 ns + receive 0.00 ns = 7.91 cycles, limit 10.0
   FOUR STATE PASS: every output known from cycle 4, 1 cycles after rst_n went low
   read path with the SDRAM's own edge: PASS at the slow and fast corners
   SCAN FLUSH PASS: 53232 checks
   views check passed
   scan-shift IR: stopped, PSM-0069 (VDD not in one piece)

The cmd_queue registers set the latest insertion (3.418 ns against 3.5 ns;
3.209 ns in run ``release_4``). The output delay of the northbound data grew
from 7.17 to 7.49 ns, and northbound pass-through is 9.06 cycles against
9.01 in run ``release_4``; the samplers now come 0.37 ns after the receive
capture clock.

Sign-off
--------

``signoff run`` gave::

    SIGNOFF FAIL amb_chip (not signed off): 19 passed; failed: crossings, grid, routing, ir, drc, lvs, clocks; open: slack, electrical

=============  ==========================================================================
check          result of run ``release_7``
=============  ==========================================================================
pass           design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
               placement, macros, antenna, power, corners, parasitics, sdc,
               constrained, exceptions, goals
slack          open: only the eight ``dram_dq`` read inputs miss setup, -4.741 ns at the
               slow corner and -0.384 ns at the typical (the listed ``tool:`` rows);
               every register path meets setup in every mode and corner, hold is met
               everywhere (worst +0.047 ns, fast corner)
electrical     open: the ``dram_dq`` pad loads (P4), 10.36 to 10.39 pF, as before
grid           fail: 74 ``VSS`` and 62 ``VDD`` pins cut off, all on the root gates
routing        fail: one ``VDD`` to ``VSS`` short on Metal1 at (1591.08, 1621.62) um
ir             error: ``VDD`` and ``VSS`` not in one piece (the grid check)
drc            fail: 13 front-end rules (``NW.*``, ``pSD.*``, ``Cnt.g1``, ``Cnt.g2``), 585
               markers, all around the root gates at x 1590 to 1655 um, y 1614 to 1648 um
lvs            fail: the same short, ``VDD`` with ``VSS`` at ``u_core/_051_``
crossings      fail: ``u_core.return_hold`` in the BIST reset entry matches no crossing
clocks         fail: port skew of ``half_clk`` 0.513 ns (``u_dram_io/_2755_`` at 3.048 ns,
               mean 2.535 ns, 5 of 45 over) and of ``dram_rclk`` 0.533 ns (8 of 8 over),
               slow corner, func and bist; every other clock and corner passes, the
               receive clocks included
=============  ==========================================================================

The figures also give clock-pin slew 116 ps at the typical corner (129 ps
in run ``release_4``), 19,694 placed cells and 2,950 registers.

Causes and what was changed after the run
-----------------------------------------

Flipped root gates (grid, routing, ir, drc, lvs)
   The tree stage places the 13 root gates in two columns beside the root
   and holds them FIRM. It set their location but not their orientation,
   and eight of them sat in rows of the other orientation (``R0`` cells in
   ``MX`` rows and the reverse), so their supply rails lay across the
   rows' ``VDD`` and ``VSS``. Neither ``detailed_placement`` nor
   ``check_placement`` changes or reports a FIRM cell's orientation, and the
   trial tree before routing was judged on timing and power only. Commit
   5cee9d7 gives each root gate its row's orientation and adds
   ``check_row_orientation`` to the tree and final stages; on the same
   placement the tree stage then leaves no cell off its row's orientation
   (8 before), and the check fails on this run's tree database. The stages
   after the tree were not run again with it.

Return hold in BIST (crossings)
   In BIST the return domain's reset is held by the BIST select, so the
   return hold reaches nothing there and its name in the BIST reset entry
   matched no crossing. Commit 5cee9d7 drops it from that entry; ``signoff
   run --only crossings`` on this run's netlist then passes.

Port skew of ``half_clk`` and ``dram_rclk``
   Not found yet; both stay open. Timed by hand on the final database with
   sign-off's slow-corner SPEF (latest rising arrival from the clock's
   source), the five late ``half_clk`` registers (``u_dram_io/_2751_``,
   ``_2755_``, ``_2758_``, ``_2763_``, ``_2766_``) hang on one tree-stage
   leaf (``clkgate_6518_0_14704``, a ``buf_4``) at 3.214 ns, 0.28 ns after
   their siblings on the next leaf and 0.46 ns after the mean of the 45;
   the ECOs' port steps delay early registers only. The eight ``dram_rclk``
   capture registers sit below the return gate and the capture gate, all
   at 3.254 to 3.259 ns by that measure, while sign-off reports a mean of
   2.557 ns with each of the eight 0.533 ns from it, so its mean takes in
   arrivals that this measure does not (not resolved).

Power
-----

``make power-budget`` on the final netlist with sign-off's typical-corner
parasitics, from the testbench's workload runs:

=========================  ===========  ===========  ===========
figure                     idle         quarter      full load
=========================  ===========  ===========  ===========
core power, ``release_7``  3.357 mW     5.090 mW     8.928 mW
ratio to full load         37.6%        57.0%
limit                      20%          45%
core power, ``release_4``  5.126 mW     7.323 mW     12.013 mW
ratio, ``release_4``       42.7%        61.0%
=========================  ===========  ===========  ===========

The access increment is 0.311 (0.319 in run ``release_4``). The rows that
keep their rate at idle: the receive units 0.267 and 0.256 mW, the repeat,
merge and transmit units 0.132, 0.078, 0.055 and 0.061 mW, the scheduler
(refresh ticks) 0.252 mW, ``dram_io`` (the return domain's ungated branch
and pin gate) 0.147 mW, and the chip level (clock trunk, trees and
buffers) 1.560 mW. The database holds 1,320 delay cells, 147 of them in
the clock tree. On the bist ECO's database of run ``release_6`` idle was
3.232 mW, 0.125 mW less; that database did not have the receive-clock
stage's 96 cells on clocks that run at idle, and the share of each cause
was not measured.
``make workload-ir`` and ``make scan-ir`` stopped on the disconnected
supply (PSM-0069), so this run gives no IR drop figure.

Run time and what was not run
-----------------------------

``make signoff`` took 2 h 57 min (18:35 to 21:32) and ended with status 2,
with other jobs on the machine's other seven cores. It ran every step; the
IR drop of sign-off, of the workloads and of scan shift could not be
computed on the disconnected supply. ``signoff run --release`` was not run,
since the verdict is not PASS. The picture of the final layout of this run
is ``runs/final_7_layout.png`` (drawn by flow/layout_image.py in the final
stage); the README keeps the picture of release 1.0.1.

Weaknesses
----------

- The fixes of commit 5cee9d7 were checked on the tree stage of this run's
  placement and on its netlist (crossings) only; the stages after the tree
  were not run with them.
- The port-skew misses of ``half_clk`` and ``dram_rclk`` have no fix and
  no found cause.
- The receive-clock stage puts delay cells on clocks that run at idle
  (60 on the northbound port registers' clocks, 36 ahead of the samplers),
  which costs idle power; a lift at the clock gates' inputs would need
  fewer cells.
