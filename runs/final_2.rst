Full pass of the frozen RTL to GDS and sign-off
===============================================

This pass takes the frozen RTL (commit 9451a30) from a clean ``build/``
through ``make signoff``: synthesis, floorplan, scan insertion, placement,
clock tree, routing, three timing ECOs, the GDS with seal ring and fill, the
sign-off command in every mode at the slow, typical and fast corners, and the
project's own checks. Every figure below names its run:

- ``release_base``: ``make signoff`` from a clean ``build/`` at commit
  16cd151, which had no ECO stage; sign-off on the design as routed.
- ``release``: the same ``build/flow`` continued by ``make signoff
  SIGNOFF_ARGS=--record`` at commit eff1725. Synthesis, placement, clock
  tree and routing are those of ``release_base`` (their scripts did not change
  after 16cd151); the ECO stages, added one at a time as each sign-off showed
  what was left, ran on its routed database, and the final stage, sign-off and
  checks ran after them.
- ``scout``: a run of the same scripts in ``build/flow3`` one stage ahead,
  used to find and try the fixes; its figures are marked as such.

What changed against run final_1
--------------------------------

Scan stitching
   Each chain now starts on the receive-domain flop nearest to its scan-in
   pad. In final_1 the scan-in pins reached flops of other domains, and the
   functional-mode crossing bound timed those paths at -1.54 ns (placement)
   and -1.73 ns (global route). The falling-edge divider flops follow the
   head without a lockup latch; the flush bench takes each flop's shift
   delay from the chain order. At placement the scan-in paths now meet with
   5.6 ns to spare.

Clock tree
   The tree builder's balancing of gates against registers put 14 buf_16 in
   series on half_clk, and a buffer every 100 um added a level to each gated
   tree. Without the first, with 250 um between buffers, with each clock gate
   beside the one buffer it drives and without a register-bank gate below the
   ``dram_io`` pin gate and the ``dram_sched`` initialization gate, the latest
   sink came from 4.24 ns to 3.28 ns at the tree (placement parasitics). Early
   branches are lifted to the 80th percentile, which removed the reset-tree
   hold repair that had broken recovery at the dividers (-1.29 ns).

Hold repair and corners
   With both corners loaded, half_clk gets the slow corner's latency up to
   its gate at the fast corner too: the session read -0.61 ns of hold into
   the transmit registers where the fast corner alone reads +0.41 ns, and
   the delay cells that repair put there broke setup by 0.92 ns. half_clk
   paths now get hold repair in a session with the fast corner alone; shift
   and BIST get hold repair after the tree.

Forwarded clocks
   Each divider flop drove 0.27 pF to its pad with a 1.7 ns edge; a buf_16
   beside it raised the worst output hold at the tree from 0.25 to 0.86 ns.

Timing on extracted wires
   The routed-stage reports, the insertion check and the pass-through check
   ran ``extract_parasitics`` without reading a SPEF, so the timer saw no wire
   (``report_parasitic_annotation`` listed all 19,767 drivers unannotated).
   They now write and read the SPEF. Timed properly, the scout's routed
   database missed setup by 0.94 ns (``u_nb_framer`` into the B_MEN pins of
   the read-data macros, weak cells on 0.15 to 0.25 pF), where global route
   had shown -0.11 ns: global route estimates these wires at 0.6 to 0.8 of
   what extraction gives.

Timing ECOs
   Three stages run on the routed database, each timed on a SPEF of its
   input (``flow/eco_extract.tcl``, ``flow/extract.tcl``) and each routing
   only the nets of new, resized or moved cells:

   ``flow/eco.tcl``
      repairs slew and capacitance with the test inputs free (``scan_shift``
      and the ``test_mode`` nets are constant in every mode, so repair had
      never buffered them, and sign-off measured a 139.9 ns edge on 3,135
      scan-enable pins), splits clock nets of more than 8 loads, buffers
      clock loads more than 250 um from their driver, puts delay cells on the
      clocks of early port registers, and repairs setup and hold in func.
   ``flow/eco_hold.tcl``
      repairs hold in shift with both corners loaded, then the half_clk paths
      in func with the fast corner alone, to a 0.1 ns margin.
   ``flow/eco_fix.tcl``
      hangs the reset pins of the falling-edge dividers on the reset tree's
      root behind a buffer of their own (they had missed recovery by 0.26 ns
      through hold cells of the shared tree), buffers clock loads that all
      stand far from their driver, upsizes weak clock buffers with a slow
      edge, delays the half_clk port registers still 0.3 ns ahead of their
      mean, and repairs setup and hold in func again.

Results
-------

Synthesis gives 12,702 cells without buffers (239,191 um2) and 726 buffers.
The floorplan sizes the core for 52.9% utilization:

.. code-block:: text

   die_um 0.00 0.00 3250.00 3250.00
   core_um 821.76 1005.48 2427.84 2245.32

Placement, clock tree and global route (run ``release``, stages at 16cd151):

.. code-block:: text

   scan: 2,965 flops, chains of 370 and 371, 9 lockup latches
   tree: core clock latency 1.641 to 3.317 ns at placement parasitics
   global route: overflow 0, setup -0.111 ns (dram_dq and ports aside)
   detailed route: 0 violations, 0 antenna nets, 63 minutes (scout)

Sign-off of the routed design without the ECO (run ``release_base``):

.. code-block:: text

   PASS lock design size placement structure crossings equiv grid parasitics
        corners antenna macros bench constrained exceptions sdc lvs coverage
        power mutants rtl goals
   drc       0 markers (the row for 3.77 M markers of route_final is removed)
   ir        0.112% (1.35 mV) on VDD; the pending row is removed
   routing   every signal on Metal5 or below; the pending row is removed
   slack     setup -4.10 ns, all dram_dq (board model); hold -0.063 ns slow
             on dram_dq, -0.010 ns fast on 2 register paths and 3 in shift;
             removal -0.037 to -0.058 ns on 5 to 8 rdata_buf resets
   clocks    port skew 0.70 ns half_clk, 0.54 and 0.53 ns on the receive
             clocks, 0.76 ns dram_rclk (limit 0.5); clock-pin slew 228 ps at
             typical on one sched_clk leaf (limit 150)
   electrical scan_shift 139.9 ns edge on 3,135 pins; clock fanouts 32 and
             16; the pads' board loads
   gatesim   final/test=modes fails (see below)
   record    no row yet in runs/signoff.csv

Project checks on the same database: insertion 1.33 to 2.99 ns rising and
2.12 to 2.14 ns falling (limit 3.5); utilization 58.9% after repair; scan
flush passes 53,504 checks on the final netlist; northbound pass-through
10.01 cycles (limit 10.0), southbound 8.88.

The ECO stages on that routed database (run ``release``, commit eff1725):

.. code-block:: text

   eco.tcl       765 new or resized cells (repair buffers, most of them the
                 scan_shift and test_mode trees; 73 clock buffers; 26 delay
                 cells on port-register clocks; hold buffers), 970 nets
                 routed again, 0 violations, 0 antenna nets
   eco_hold.tcl  shift: 195 new or resized cells, 388 nets, 0 violations;
                 func, fast corner, half_clk paths: nothing to repair
   eco_fix.tcl   3 divider resets on the reset root, 20 clock repeaters,
                 0 clock buffers upsized, 11 delay cells on half_clk port
                 registers, 99 new or resized cells, 199 nets, 0 violations,
                 0 antenna nets

Sign-off of the final layout (run ``release``, ``make signoff
SIGNOFF_ARGS=--record``):

.. code-block:: text

   SIGNOFF OPEN amb_chip (not signed off): 25 passed; open: gatesim, slack,
   clocks, electrical
   drc       0 markers            lvs     pass       antenna  pass
   ir        0.111% (1.33 mV)     routing pass       record   22 figures written
   slack     setup -4.10 ns (dram_dq); about 23 register endpoints to -0.37 ns
             at the slow corner in func and bist; hold -0.056 ns (dram_dq),
             -0.018 ns on 5 scan-data pins at the fast corner, -0.045 ns on 2
             shift inputs at the slow corner; recovery and removal met
   clocks    clock-pin slew 138 ps at typical; port skew met on half_clk and
             the receive clocks, 0.71 ns on dram_rclk (board model)
   electrical the pads' board loads; 35 pins of weak gates with edges of 2.51
             to 3.63 ns at the slow corner (limit 2.507)
   gatesim   final/test=modes fails (below)

The register setup misses come from the difference between the ECOs' timing,
on a SPEF at nominal RC, and sign-off's, at maximum RC at the slow corner:
the ECOs saw these paths met with their 0.1 ns margin. The same holds for the
weak-gate edges.

Project checks on the final database (run ``release``):

.. code-block:: text

   insertion   rising 1.438 to 3.424 ns, falling 2.451 to 2.587 ns, PASS
   utilization 52.86% at the floorplan, 59.72% after repair, PASS
   pass        sb 6.94 + 7.30 ns + 1 cycle = 8.94; nb 8.03 + 7.42 ns + 1 cycle
               = 10.05 cycles, FAIL against 10.0
   scan flush  8 chains, 53,504 checks, PASS
   four-state  every output known from cycle 4, PASS
   scan IR     0.107% VDD, 0.138% VSS, PASS
   power       idle 4.589 mW, quarter 6.718 mW, workload 11.273 mW (typical corner, extracted): 40.7% and 59.6%, FAIL against 20% and 45%

The gate-level scan-mode run
----------------------------

Run ``modes`` of the bench, on the final netlist, enters scan mode in
traffic, shifts for eight cycles, and then expects both links to lock on a
training pattern in capture within 400 cycles. On this pass no frame start
reaches the transmit lanes. The RTL and the synthesized netlist, which has no
scan, pass the same run. The eight shift cycles load each flop with the value
of the flop eight places ahead of it in its chain, so the state at capture
follows the chain order, which this pass changed. A diagnostic copy of the
bench (not committed) that holds ``scan_en`` low through the same 64 cycles
passes on the final netlist of run ``release`` (frame start seen on both
links, ``BENCH PASS``), built with sign-off's own gate-level build command.
The scan-mode clocks therefore work, and the miss comes from the state that
the shift loads; which flops keep the links from training is not yet found.
The run stays in as a listed miss in ``signoff/pending``.

Not done
--------

- The pass-through check counts the receive capture in whole core cycles
  where the receive clock reaches its capture flops after the core clock
  reaches the synchronizers. The synchronizers are among the earliest core
  sinks (1.13 ns after the pad northbound), so a whole cycle is added, and
  with the transmit registers delayed for port skew the northbound figure is
  10.05 cycles. Lifting the synchronizers' clock, or a check that uses the
  actual phase, would settle it; neither was done in this pass.
- The ECOs time on nominal RC; repairing on a maximum-RC extraction at the
  slow corner would close the register setup and slew misses above.
- The figures of the project's checks on earlier routed databases
  (insertion 1.28 to 2.45 ns and pass-through 8.76 and 9.85 cycles on
  route_final) were timed without wire parasitics and are void.
