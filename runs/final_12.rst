Eleventh full pass: release 1.2.1, runs release_16 and eco1_9
=============================================================

Release 1.2 left six error-counter registers of the functional ECO 0.030 ns
short of setup at the slow corner (run ``eco1_7``, runs/final_11.rst). This
pass finds where the ECO lost the time, changes the ECO's repair before its
route (911c1b4), tries it on run ``release_14``'s base, and makes release
1.2.1 by one clean ``make signoff-eco1`` of 911c1b4. Every figure below
names its run:

- ``eco1_10`` and ``eco1_11``: trials of the ECO stage (apply, fix step,
  last hold stage, timing of every mode at each corner alone) on copies of
  run ``release_14``'s ``eco1_0_base.odb`` and ``patch.json``, in scratch
  clones, at 4 threads: ``eco1_10`` with 0.9 ns of repair margin before the
  route, ``eco1_11`` with that margin and ``improve_placement`` after each
  legalization, the change of 911c1b4. Five shorter trials stopped after
  the repair before the route.
- ``release_16`` and ``eco1_9``: a clean clone of 911c1b4, ``make
  signoff-eco1 THREADS=8 CPUS=0-7 SIGNOFF_ARGS=--record``: the base as
  ``make signoff`` builds it (``release_16``), then the ECO, its sign-off,
  the benches, the checks and the views (``eco1_9``). 3 h 17 min
  (11,820 s) with trials, CI and the gate-level runs below on the other
  seven cores; status 2, from the power budget of the base and of the ECO
  (the ratios, open).

Where the ECO lost its time
---------------------------

The ECO's repair before the route works on placement estimates. In run
``eco1_7`` it repaired the counters to +0.305 ns with 0.3 ns of margin,
legalization left +0.017 ns, and after the ECO route the extracted
counters read -0.531 ns (``eco1_1_apply`` to ``eco1_3_route``; runs
``eco1_2`` and ``eco1_8`` read the same -0.531 ns there). The fix step after
the route then had half a nanosecond to win back on routed wires, where
its buffering stops on RSZ-0074, and its result spread from -0.21 to
+0.04 ns between runs. The worst path, from the deframer's payload register
``_794_`` to ``u_config_regs/_2246_``, read stage by stage, is 0.545 ns
longer after the route than on the estimates (7.366 against 6.821 ns of
data path); no stage explains it alone: the loads of the long nets are
larger (0.237 against 0.184 pF at the payload register's first fanout
buffer) and every cell is a little slower, about 8% over the path.

Legalization was the second loss. With the start cells locked, the
legalizer pushes the patch's own gates out of the way of the repair's
buffers and upsized cells: after a repair to 0.9 ns of margin, 426 new
cells moved more than 5 um, the adder's carry gates up to 41 um, and
0.36 ns of the 0.78 ns repaired went. ``improve_placement`` after the
legalization, with the start cells still locked, drew them back and left
+0.61 ns.

Trials before the route, on release_14's base
---------------------------------------------

Each trial ran the apply script from ``eco1_0_base.odb`` to
``eco1_2_repair.odb`` and printed the counters' worst setup on placement
estimates (``eco1_estimate_slack``):

====================================================  ==============  ===============
repair before the route                               after repair    after legalization
====================================================  ==============  ===============
0.3 ns margin, one round (run ``eco1_7``)             +0.305          +0.017
0.9 ns margin, one round                              +0.783          +0.423
0.9 ns margin, global placement at density 0.6        +0.461          -0.144
1.3 ns margin                                         GRT-0703        (stopped)
0.9 ns margin with ``improve_placement``, round 1     +0.783          +0.614
the same, rounds 2 and 3                              +0.789, +0.454  +0.416, +0.187
====================================================  ==============  ===============

A 0.9 ns margin without ``improve_placement`` also stopped on GRT-0703 in
its third round. Later rounds lose what the first one won, so 911c1b4
keeps the first round whenever it leaves 0.4 ns (``eco1_route_allowance``)
after legalization, and repairs again only when it does not.

Trials through the last hold stage
----------------------------------

=============================================  ============  ============
counters' worst setup, slow corner, ns         ``eco1_10``   ``eco1_11``
=============================================  ============  ============
placement estimates after legalization         +0.423        +0.614
after the ECO route, extracted                 +0.043        +0.199
after the fix step                             +0.045        +0.217
after the last hold stage (func and bist)      +0.045        +0.217
=============================================  ============  ============

``eco1_11`` after the last hold stage, one corner loaded: setup +0.217 ns
slow, +2.551 ns fast, +2.157 ns typical in func and bist, the ``dram_dq``
read inputs aside; hold +0.049, +0.032 and +0.083 ns; shift +6.674 ns
setup and +0.038 ns hold at the slow corner. The fix step changed 1, 2 and
0 cells in its three rounds (``eco1_10``: 7, 10 and 21, for 0.002 ns), and
the last hold stage put one delay cell in func at the slow corner, on the
``A_DIN[9]`` input of a write-data macro, whose hold the ECO route had
taken to -0.256 ns. ``eco1_11``'s ECO route added 2,358 cells (2,357 in
``eco1_10``, 2,348 in ``eco1_7``).

The release, runs release_16 and eco1_9
---------------------------------------

The base, ``release_16``, gives ``release_14``'s figures: SIGNOFF OPEN with
26 groups passed, ``slack`` and ``electrical`` open on the ``dram_dq``
``tool:`` rows and pad load only, hold +0.031 ns. Its stage checksums
(runs/release_16.checksums) part from ``release_14``'s at
``4_2_cts_func.odb`` and no other output differs; against ``release_13``'s
only ``4_3_cts_shift.odb`` differs. The tree's functional and shift hold
stages thus vary from run to run and every later stage, the final database
and GDS among them, comes out the same.

The ECO, ``eco1_9``, wrote the same ``eco1_2_repair.odb`` as trial
``eco1_11`` (SHA-256 ``47cfe4e8...``); its ``eco1_3_route.odb`` differs
(``b82a14e4...`` against ``fa5d3799...``), and the timing after the route
is the same to the picosecond. Sign-off: SIGNOFF OPEN, 27 groups passed;
open are only the base's rows, the ``dram_dq`` read-setup ``tool:`` rows
(8 of 6,919 endpoints, -4.604 ns slow, -0.298 ns typical) and the
``dram_dq`` pad load (P4).
                                              
============================================  ======================================
item                                          eco1_9
============================================  ======================================
changed registers                             the 176 counter bits and the 2 version payload bits, no clock gate enable
cells added                                   2,356 (sign-off's count; the stage's 2,360): 2,034 patch, 322 repair (one delay cell among them), 4 diodes
cells removed, moved, resized                 564; 0; 0
nets rerouted                                 3,133 after the ECO route, 3,144 at the end (sign-off's count: 3,702)
``frozen``, ``equiv``, ``gatesim``            pass (gatesim 24 of 24: twelve runs on the synthesized and the final netlist)
``drc``, ``lvs``, ``routing``, ``antenna``    pass
``goals``                                     7 of 7 (cells added at most 2,600, none moved, nets rerouted at most 4,650)
bench, coverage, mutants                      18 of 18 items; 28 of 30 and 20 of 20 control mutants (93.3% and 100%)
patched bench, locked bench                   13 of 13; the locked bench fails exactly the version-field checks (11 runs)
insertion                                     2.107 to 3.413 ns rising, 2.301 to 2.418 ns falling (pass)
pass-through with pad delays                  7.92 southbound, 9.05 northbound cycles (pass)
read path, SDRAM's own edge                   setup +4.194 and hold +0.392 ns slow, +5.632 and +0.777 ns fast (pass)
utilization                                   58.86% after repair (pass)
scan flush, four-state                        pass (53,232 checks; outputs known from cycle 4)
power, final ECO netlist                      idle 3.403, quarter 5.137, full load 8.978 mW: 37.9% and 57.2%
workload IR at 1.25 times                     full load 0.282% VDD, 0.347% VSS; quarter 0.206%, 0.144%; idle 0.195%, 0.139% (pass)
scan IR                                       0.137% VDD, 0.115% VSS (pass)
views, pin list                               13 of 13; doc/pins.rst from ``eco1_9``
============================================  ======================================

Worst slack in ns, one corner loaded, before the ECO (the base), after the
ECO route and at the end (``build/eco1/reports/eco1_stage.txt``):

.. code-block:: text

      mode  corner     setup, dram_dq aside          hold
      func  slow     0.328   0.199   0.217    0.052  -0.256   0.049
      func  fast     2.563   2.551   2.551    0.043  -0.082   0.032
      func  typ      2.171   2.157   2.157    0.087  -0.015   0.083
      shift slow     6.668   6.674   6.674    0.031   0.038   0.038
      shift fast    11.490  11.493  11.493    0.043   0.040   0.040
      shift typ      9.856   9.860   9.860    0.087   0.083   0.083

``bist`` reads as ``func``. Every register path meets setup and hold in
every mode at every corner, the counters by +0.217 ns at the slow corner.
The ECO route took the hold of one write-data macro input
(``u_wdata_buf/g_pair[1].u_low/u_macro/A_DIN[9]``, from the deframer's
payload register ``_795_``, which also drives the patch) to -0.256 ns, and
the fix step's repair and the last hold stage brought it back to +0.049 ns.
The last hold stage's log reports one delay cell in func at the slow
corner, while the stage report counts no hold cell (it counts cells named
``ecolast_*``) and one ``sg13g2_dlygate4sd1_1`` among the repair cells; the
difference was not traced. Port skew is unchanged but
``half_clk`` (0.364 to 0.369 ns) and ``nb_rx_clk`` (0.370 to 0.361 ns).

Gate-level counters run
-----------------------

Sign-off's gate-level runs take the twelve runs of the locked bench; the
``counters`` run is a sign-off extra bench. ``make eco1-gate-counters``
runs it on a netlist written from the final ECO database, with the
patched bench and model around it (the power runs' build,
flow/power/power.mk).

Main's commit 39b5d9f, after the release, adds the target and a lost
write-back to the run (a write-back of 0xFFF0 and a read sent in the drop
state; the read must go unanswered and the counter keep 0xFFF0). With
39b5d9f, in a scratch clone on ``eco1_9``'s final database, the run passed
in 760 s of simulation; on ``eco1_7``'s, 741 s; on the base's final
netlist (``release_14``), without the ECO, it failed 25 checks, from the
version field, the busy slot that found no write to meet and the counts
after each subtraction. On the RTL, the new case failed with configuration
writes taken in the drop state (6 failed checks) and with configuration
reads answered in it (1), and the patched bench passed 13 of 13 runs.
Release 1.2.1's own ``make signoff-eco1`` (911c1b4) ran neither.

Failed or unchecked
-------------------

- The power ratios (37.9% and 57.2%), open as in release 1.1; ``make
  signoff-eco1`` ended with status 2 on them.
- The ``dram_dq`` read-setup rows under the tool's port model and the
  ``dram_dq`` pad load, as in the base.
- A saturated counter with an event in a write's cycle is not tested.
- The ECO route is not reproducible byte for byte between runs on an equal
  base (``eco1_9`` and ``eco1_11``), though its timing was equal here; the
  margin before the route is sized from one base (``release_14``'s, equal
  to ``release_16``'s from the tree on).
- The tree's functional and shift hold stages vary between runs of one
  flow (``release_13``, ``release_14``, ``release_16``) for a cause not
  traced, without a change in any later output.
- ``signoff run --release`` was not run: items are open.
