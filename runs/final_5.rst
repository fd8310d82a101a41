Fourth full pass: one clean run with the receive-sampling flops clear of the capture clock
=========================================================================================

This pass takes the frozen RTL once more from a clean checkout to GDS and
sign-off, in one ``make signoff`` with no edit of the clone while it ran.
The RTL did not change. Every figure below names its run:

- ``release_4``: a clean clone of commit 06ad9ae with its own ``build/``,
  ``make signoff SIGNOFF_ARGS=--record THREADS=8 CPUS=0-7``. It took 2 h 37 min
  from synthesis to the last power report.
- ``release_4`` sign-off record: ``signoff run --record`` at commit 646f7e6
  in a clone whose ``build/flow`` is that of ``release_4``, so on the same
  layout. Between the two commits only the bench (the SRAM model's
  collision check), the sign-off configuration's macro model and the
  pending list changed, and no flow stage reads them.

What changed against run release_3
----------------------------------

Receive-sampling flops
   The tree stage aimed the core clock at the flops that sample the receive
   domains at 2.4 ns from the clock ports on placement parasitics. After
   routing, at the slow corner, the northbound ones came 0.04 ns before the
   receive clock at its capture flops, and the pass-through check added a
   whole core cycle (10.01 cycles). The target is now 2.75 ns, and the tree
   stage reached 2.567 ns (southbound) and 2.580 ns (northbound) on placement
   parasitics.

One clean invocation
   The ECO scripts are those of commit 27f2d39, which run ``release_3`` took
   in stage by stage while it ran. In the shift stage at the slow corner the
   delay cells for endpoints that ``repair_timing`` leaves now ran ahead of it
   in the second round, and every hold stage kept the margin of 0.05 ns.

Threads
   Every OpenROAD stage ran with 8 threads on cores 0 to 7. Routing took
   50 minutes and the ECO stages 53 (72 and 108 in run ``release_3``, with 4
   threads).

Results
-------

Synthesis, floorplan and placement repeat those of run ``release_3``:
12,772 cells without buffers, 13,577 with, and 52.8% utilization at the
floorplan.

.. code-block:: text

   tree: earliest core clock at the flops that sample sb_rx_clk 2.567 ns,
         nb_rx_clk 2.580 ns; hold repair 469 endpoints, 396 delay cells
   global route: overflow 0, setup -0.482 ns (dram_dq and ports aside)
   detailed route: 0 violations

ECO stages, each figure from the extraction of the stage's own result at
maximum RC (slow) and minimum RC (fast), with the stage's exceptions in
place:

==============================  =====  ===============  ===============  ===============
stage                           round  setup slow (ns)  hold slow (ns)   hold fast (ns)
==============================  =====  ===============  ===============  ===============
routed, before the ECOs                -3.414 (dram_dq) -0.668           -2.940
functional ECO                  1      -0.162           -0.218           -0.108
second functional ECO           1      -0.765           +0.102           +0.010
second functional ECO           2      -0.014           +0.165           +0.048
second functional ECO           3      -0.112           +0.164           +0.047
shift, slow corner alone        1, 2   (6.405)          -0.071, +0.024
shift, fast corner alone        1                                        +0.052
bist, both corners              1                       +0.164           +0.053
``half_clk``, fast corner       1                                        +0.052
func, both corners              1                       +0.164           +0.053
read data, SDRAM edge, slow     1      +0.009           +0.178
==============================  =====  ===============  ===============  ===============

In the shift stage at the slow corner, the second round put a delay cell in
front of ``u_nb_rx/_679_``, ``_680_`` and ``_683_``, which took the stage
from -0.071 to +0.024 ns. The database holds 835 delay cells, 133 of them
in the clock tree (release_3: 1,476 and 122), since no round ran at a hold
margin of 0.15 ns.

Sign-off of the final database (the record at 646f7e6):

.. code-block:: text

   SIGNOFF OPEN amb_chip (not signed off): 26 passed; open: slack, electrical
   setup/func/slow:  -4.2392 ns, dram_dq[1] to u_core/u_dram_io/_2816_/D;
                     8 of 6952 endpoints miss, by 31.44 ns in all (only dram_dq)
   setup/func/typ:   -0.064279 ns, dram_dq[0] to u_core/u_dram_io/_2815_/D;
                     2 of 6952 endpoints miss, by 0.1273 ns in all
   setup, worst register path, func slow: +0.0095 ns, u_core/_121_ (phase flop)
   hold: func slow +0.161, typ +0.112, fast +0.052; shift slow +0.024,
         typ +0.112, fast +0.052 ns
   clock_slew_ps 129.2; ir_drop_pct 0.094 (1.13 mV)

The ``make signoff`` of run ``release_4`` itself ended its sign-off step
with SIGNOFF FAIL, because its pending list still held the row for hold in
shift at the slow corner, under which nothing failed. That row went at
commit 646f7e6. Its slack, electrical and every other group gave the same
results as the record. The tool's ``dram_dq`` setup rows were tried again
and fail as before, under the same one-driver model of a bidirectional
port.

The project's checks, all on the database of ``release_4``:

=========================================  ==========================================
check                                      result
=========================================  ==========================================
pass-through with pad and clock delays     southbound 7.97, northbound 9.01 cycles (10)
core clock insertion, slow corner          2.142 to 3.196 ns rising, 2.136 to 2.259 ns falling (3.5)
utilization                                52.83% at floorplan, 59.54% with 20,061 cells
read path, SDRAM edge, slow                setup +4.543, hold +0.259, pulse width +5.313 ns, skew 0.008 ns
read path, SDRAM edge, fast                setup +5.809, hold +0.668, pulse width +6.646 ns, skew 0.002 ns
scan flush                                 pass, 53,504 checks
four-state                                 pass, every output known from cycle 4
scan-shift IR drop                         0.121% VDD, 0.128% VSS at 12.8 mW
IR drop at 1.25 times each workload        0.229% VDD, 0.318% VSS at full load
hand-off views                             13 of 13
core power, idle / quarter / full          5.126 / 7.323 / 12.013 mW: 42.7% and 61.0% (20%, 45%)
=========================================  ==========================================

The pass-through check now finds the receive-sampling flops after the
capture clock in both directions, so it adds no receive cycle:

.. code-block:: text

   nb: receive data pad 0.85 ns (not added), receive clock at capture 1.87 ns,
       core clock at synchronizers 2.02 ns, forwarded clock pad 3.58 ns
   nb: testbench 8.03 cycles + output 7.15 ns + receive 0.00 ns = 9.01 cycles

Open
----

- The ``dram_dq`` read setup under the tool's port model (``tool:`` rows;
  the read path with the SDRAM's own edge stands in) and the ``dram_dq`` pad
  pins' 10.36 to 10.39 pF against the kit's 10 pF (review finding P4).
- The power ratios, 42.7% and 61.0% against 20% and 45%, after three
  attempts. The always-on set is 27.4% of full load, and the access
  increment 0.319 against 0.32.

Not checked, and what went wrong
--------------------------------

- The worst register path at the slow corner meets setup by 0.0095 ns
  (the phase flop ``u_core/_121_`` into a ``cmd_queue`` gate enable), with
  the derates and uncertainty in place but no further margin.
- ``make signoff`` ended with status 1: its sign-off step said FAIL (above),
  and ``make power-budget`` fails on the ratios, as it should while they
  miss.
- The bench of this run's own sign-off step lacked the SRAM model's
  collision check, and mutant 93 survived there (29 of 30, 19 of 20). In
  the record at 646f7e6 it is caught (29 of 30, 20 of 20), and bench,
  gatesim and macros pass with the new model.
- The project's checks of run ``release_4_repeat`` were still running when
  this record was written; its databases are those of ``release_4``.

Repeat at the recorded commit
-----------------------------

``release_4_repeat`` is the same ``make signoff SIGNOFF_ARGS=--record
THREADS=8 CPUS=0-7`` on a clean clone of commit c6fb715, which holds the
pending list of the record and this record. Its placed, routed, ECO and
final databases are byte for byte those of ``release_4``, and its GDS is
equal in content (KLayout's layout comparison; only the time stamps
differ). Its own sign-off step gave the verdict in one invocation, with
``runs/signoff.csv`` unchanged:

.. code-block:: text

   SIGNOFF OPEN amb_chip (not signed off): 26 passed; open: slack, electrical
