Tenth full pass: release 1.2, runs release_14 and eco1_7
========================================================

This pass makes release 1.2, the functional ECO of the error counters
(*Fling-AMB specification*, Error counters) on the layout of release 1.1.1,
by one clean ``make signoff-eco1`` of commit 1caa1eb. It also tries three
fix steps on the route of run ``eco1_2`` and repeats the clean run with one
of them. Every figure below names its run:

- ``release_14`` and ``eco1_7``: a clean clone of 1caa1eb,
  ``make signoff-eco1 THREADS=8 CPUS=0-7 SIGNOFF_ARGS=--record``: the base
  as ``make signoff`` builds it (``release_14``), then the ECO, its
  sign-off, the benches, the checks and the views (``eco1_7``). 4 h 0 min
  (14,428 s), with other runs on the remaining cores for most of it; status
  2, from the power budget of the base and of the ECO (the ratios, open).
- ``eco1_4``, ``eco1_5``, ``eco1_6``: fix-step trials, each from
  ``eco1_2``'s ECO route (``eco1_3_route`` of ``release_13``'s clone) through
  the last hold stage, in scratch clones, on seven cores.
- ``release_15`` and ``eco1_8``: a clean clone of 83f7ff8 (the fix step of
  ``eco1_5``), ``make signoff-eco1 THREADS=8 CPUS=7-14
  SIGNOFF_ARGS=--record``, started while ``release_14`` ran. 83f7ff8 is
  reverted (eba2305), below.

The base, runs release_14 and release_15
----------------------------------------

Both give ``release_13``'s figures: setup -4.604 ns at the eight ``dram_dq``
read inputs (35.96 ns in all), -0.298 ns at the typical corner, hold
+0.031 ns, every register path met; sign-off OPEN with 26 groups passed
(``slack`` and ``electrical`` open: the ``dram_dq`` tool rows and pad
load), ``record`` renewed by ``--record``. The stage checksums of
``release_14`` (runs/release_14.checksums) and ``release_15`` are equal in
all 78 stage outputs, on CPUs 0-7 and 7-14. Against ``release_13``
(runs/release_13.checksums) only ``4_2_cts_func.odb`` and
``4_3_cts_shift.odb`` differ, at equal sizes; every later output, the
routed, final and GDS files among them, is equal. The runs thus part at the
tree's functional hold stage and join again at the BIST hold stage. The
cause of the two differing files was not traced; the run's results do not
depend on it.

``release_11`` predates the stage checksums, so the base's checksums are
compared with ``release_13``'s, whose sign-off figures equal
``release_11``'s.

The ``tool:`` rows were tried again with signoff 1.6d: ``signoff run --only
parasitics,slack,electrical`` on ``release_13``'s databases, and the full
sign-off of ``release_14``, give the same eight ``dram_dq`` endpoints at the
same figures. The hand-off views are written one corner to a session
(``flow/views.mk``), as the corrected guidance on timing views asks.

The ECO, run eco1_7
-------------------

============================================  ======================================
item                                          eco1_7
============================================  ======================================
changed registers                             the 176 counter bits and the 2 version payload bits, no clock gate enable (``flow/eco_diff.py``)
cells added                                   2,346 (sign-off's count): 2,034 patch, 312 repair, 2 diodes, no hold cell
cells removed                                 564 (561 gates and 3 diodes)
start cells moved or resized                  0
nets rerouted                                 3,077 after the ECO route, 3,171 at the end (sign-off's count: 3,730)
``frozen``, ``equiv``, ``gatesim``            pass (gatesim of the final ECO netlist with BIST, 24 of 24)
``drc``, ``lvs``, ``routing``, ``antenna``    pass
``goals``                                     7 of 7 (cells added at most 2,600, none moved, nets rerouted at most 4,650)
bench, coverage, mutants                      18 of 18 items; 28 of 30 and 19 of 20 control mutants (93.3% and 95.0%)
patched bench, locked bench                   13 of 13; the locked bench fails exactly the version-field checks (11 runs)
insertion                                     2.093 to 3.417 ns rising, 2.305 to 2.423 ns falling (pass)
pass-through with pad delays                  7.92 southbound, 9.05 northbound cycles (pass)
read path, SDRAM's own edge                   pass at the slow and fast corners
utilization                                   58.83% after repair (pass)
scan flush, four-state                        pass (53,232 checks; outputs known from cycle 4)
power, final ECO netlist                      idle 3.402, quarter 5.136, full load 8.978 mW: 37.9% and 57.2% (base 3.392, 5.121, 8.950 mW)
workload IR at 1.25 times                     full load 0.282% VDD, 0.347% VSS; quarter 0.203%, 0.144%; idle 0.193%, 0.139% (pass)
scan IR                                       0.137% VDD, 0.114% VSS (pass)
views                                         13 of 13
sign-off                                      SIGNOFF OPEN, 27 groups passed; ``slack`` and ``electrical`` open
============================================  ======================================

Worst slack in ns, one corner loaded, before the ECO (the base), after the
ECO route and at the end (``build/eco1/reports/eco1_stage.txt``):

.. code-block:: text

      mode  corner     setup, dram_dq aside          hold
      func  slow     0.328  -0.531  -0.030    0.052  -0.150   0.062
      func  fast     2.563   2.556   2.553    0.043  -0.051   0.040
      func  typ      2.171   2.163   2.160    0.087   0.039   0.084
      shift slow     6.668   6.674   6.669    0.031   0.038   0.032
      shift fast    11.490  11.493  11.491    0.043   0.039   0.040
      shift typ      9.856   9.860   9.857    0.087   0.082   0.084

``bist`` reads as ``func``. Six counter registers miss setup at the slow
corner in func and bist, by up to 0.030 ns (0.070 ns in all), on the paths
from ``u_core/u_deframer/_803_`` (``config_data[1]``) to
``u_core/u_config_regs/_2245_`` and its neighbours; ``signoff/pending``
lists the miss as the ECO's own. The same scripts gave -0.085 ns at 30
registers in ``eco1_2`` on an equal base: the ECO's databases are equal
through ``eco1_2_repair.odb`` and part at ``eco1_3_route.odb``, the apply
session's detailed route, and the fix step then goes another way.

Fix-step trials on eco1_2's route
---------------------------------

On ``eco1_2``'s route the counters stood at -0.531 ns. ``repair_timing``
sets its parasitics source to ``detailed_routing`` wherever
``design_is_routed`` holds, and then builds its buffer trees from the
incremental global route, which reaches only some pins of the ECO's nets:
that is the RSZ-0074 of every round. Two quick attempts did not change it:
an ``estimate_parasitics -placement`` before reading the SPEF again (the
wrapper set the source back; the same RSZ-0074 at the same net), and
holding each RSZ-0074 net dont_touch and repairing on (stopped on ODB-0372,
a pin swap on a dont_touch net).

=========  ===============================================================  ==========
trial      fix step                                                         counters at the end
=========  ===============================================================  ==========
eco1_2     cff3522: margins 0.1, 0.3, 0.5 ns; buffering stops on RSZ-0074   -0.085 ns
eco1_4     ``design_is_routed`` answers no for the call, so edits are       -0.489 ns
           estimated from Steiner trees; margins 0.1, 0.3, 0.5 ns
eco1_5     as eco1_4 with 0.1 ns every round, no repair once met:           +0.032 ns, hold +0.035 ns
           -0.264, -0.126 ns after rounds 1 and 2
eco1_6     cff3522 with the loads of slow start-cell outputs                +0.038 ns
           (``_796_``, ``_802_``, ``_803_``) with spare slack put behind
           a buffer
=========  ===============================================================  ==========

``eco1_5``'s script (83f7ff8) was run clean as ``release_15`` and
``eco1_8``. Its base equals ``release_14``'s, but its ECO route parts from
``eco1_2``'s as ``eco1_7``'s does, and after the fix step the counters missed
by 0.21 ns (-0.213 ns at ``u_config_regs/_2321_``, read on
``eco1_4_fix`` with its extraction, and -0.213 ns after the last hold stage
in the stage's own report; its sign-off was still running when this
record was written). One trial's gain on one route is
smaller than the spread that the route gives, so 83f7ff8 is reverted and
release 1.2 keeps the fix step of cff3522. ``eco1_6``'s split was not run
clean.

Failed or unchecked
-------------------

- Setup of six counter registers, by up to 0.030 ns at the slow corner
  (above), in release 1.2.
- The ECO route is not reproducible from run to run on an equal base
  (``eco1_2`` and ``eco1_7`` part at ``eco1_3_route.odb``), and the counters'
  slack after the fix step spread from -0.21 to +0.04 ns over the runs and
  trials above.
- The counters run is a sign-off extra bench, so the gate-level runs of
  the final ECO netlist run the twelve locked runs, not it; a saturated
  counter with an event in a write's cycle and a lost write-back are not
  tested.
- The base's and the ECO's power ratios (37.9% and 57.2%), open as in
  release 1.1; ``make signoff-eco1`` ended with status 2 on them.
- ``signoff run --release`` was not run: items are open.
