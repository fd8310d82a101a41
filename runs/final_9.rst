Eighth full pass: base run release_12 and the first try of the counter ECO
==========================================================================

This pass rebuilds the base of release 1.1.1 from a clean clone and tries
the functional ECO of the error counters (*Fling-AMB specification*, Error
counters) on its final database. Release 1.2 is not made: the ECO stage
placed and routed the patch with no start cell moved, but its timing repair
did not finish. Every figure below names its run:

- ``release_12``: a clean clone of commit ba95f7d with the lock copied in
  (the same flow as ``release_11``), ``make signoff THREADS=8 CPUS=0-7``.
  The fix stage stopped twice on RSZ-0074 from the same ``5_eco.odb``;
  commit 12f932b repeats the slew repair on placement estimates when that
  happens, and the run went on from ``5_eco.odb`` (the route and first ECO
  databases kept, their logs show no RSZ-0074). ``SIGNOFF_ARGS=--record``
  was not given.
- ``eco1_1``: ``make eco1-stage THREADS=8 CPUS=0-7`` in the same clone,
  on ``release_12``'s ``6_final.odb``, with the ECO scripts of commit
  04384a0.

The base, run release_12
------------------------

The fix stage's third round stopped on

.. code-block:: text

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_core/u_cmd_queue/fanout101/X' and net 'u_core/u_cmd_queue/net101' at
    grid (874800, 1976400): found route to 1 pins, expected 8

twice, with the same second-round database (``c1ac86d7...``). With the
repeat on placement estimates the stage finished, and the run ended at
17:13 after 1 h 32 min from the fix stage (2 h 42 min in all with the two
stopped tries). Sign-off gives SIGNOFF FAIL on ``record`` alone:
``runs/signoff.csv`` holds setup -4.617 ns and the run measured -4.086 ns.
Open as before are the eight ``dram_dq`` read-setup endpoints at the slow
corner (``tool:``, -4.086 ns, 31.83 ns in all) and the ``dram_dq`` pad loads
(10.36 to 10.39 pF). The typical corner meets setup, +0.014 ns.

================================  ==========================================
item                              release_12
================================  ==========================================
hold, worst of every mode/corner  +0.038 ns (shift, slow corner)
register-path setup               met in every mode and corner
insertion                         2.072 to 3.431 ns rising, 2.253 to 2.391 ns falling
pass-through with pad delays      7.91 southbound, 9.03 northbound cycles
read path, SDRAM's own edge       setup +4.709 ns, hold -0.018 ns at the slow corner (FAIL); +5.840 and +0.542 ns fast
scan flush, four-state, views     pass (53,232 checks; outputs known from cycle 4; 13 of 13 views)
power, final netlist              idle 3.375, quarter 5.106, full load 8.937 mW: 37.8% and 57.1%
workload and scan IR              pass
gatesim, mutants, rtl, drc, lvs   pass
================================  ==========================================

The read path misses hold by 0.018 ns at ``dram_dq[0]`` into
``u_core/u_dram_io/_2770_``, which ``release_10`` met by +0.393 ns. The
read stage left it at +0.013 ns in its own timing, and the last hold stage
does not time the read data with the SDRAM's edge. It stands as a miss of
this run.

The stage checksums of ``release_12`` are in ``runs/release_12.checksums``
(78 stage outputs, written by ``flow/stage_checksums.py``); the earlier
runs recorded none, so the base cannot be compared with ``release_11``
stage by stage. The
repeated stages are in *Repeatability of the flow and stage checksums*.

The ECO, run eco1_1
-------------------

``flow/eco_diff.py`` found exactly the 176 counter bits and two version
payload bits (``u_core/u_nb_framer/payload[8]`` and ``[9]``) changed, no
clock gate enable and no other register, with 2,601 z3 queries besides
structure and simulation. Four unchanged modules came out of the second
synthesis in another structure (``amb_core``, ``cmd_queue``,
``dram_sched``, ``u_sb_rx``); each was proved equal at its outputs and
registers, so the patch is confined to ``config_regs``. The patched base
netlist was proved equal to the new one at all 3,215 points. Synthesis of
the patched RTL gives 13,979 logic cells against the base's 12,822.

The apply step placed the patch and routed it:

=====================  ========
cells added            1,918 (1,911 of the patch, 7 antenna diodes)
cells removed          564 (listed in ``build/eco1/frozen_except.toml``)
start cells moved      0
nets routed            2,325
nets rerouted          2,649
detailed-route errors  0 after three routes
antenna nets           0
=====================  ========

Three tries were needed. Placing each new cell at the centre of all the
pins on its nets put a third of the patch into the channel between the
north macros, and detailed routing went from 9,581 violations to 4,937 in
three passes. Placed at the loads that it drives, with a free site on
either side, the patch started at 4,117 and routed clean, but the
incremental global route crashed (signal 11 in ``updateDirtyRoutes``) while
nets destroyed inside it were still in its list; the stage now destroys
empty nets after ``global_route -end_incremental``. The antenna repair then
turned the FIRM register clock gate to PLACED in its place; the stage gives
start cells their start status back and checks places, orientations and
masters.

Timing after the route is far from met, in func:

==========  =========  ========
corner      setup      hold
==========  =========  ========
slow        -26.201    -0.721
fast        -5.368     -3.212
==========  =========  ========

The patch was copied without the new netlist's buffers, so nets such as
``u_core/u_config_regs/eco1_n0369`` carry up to 155 loads. The fix step's
slew repair buffered them and left -15.81 ns at
``u_core/u_config_regs/_2377_/D``; its setup repair then stopped on

.. code-block:: text

    [ERROR ODB-0372] Attempt to disconnect iterm u_core/u_deframer/_658_/A1
    of dont_touch net u_core/u_deframer/_277_

because the step holds every net that the ECO did not route as
dont_touch. Nothing after the fix step ran: the base's last hold stage,
fill and GDS, the ECO's sign-off and the project's checks on the ECO.

Not run or unchecked
--------------------

- The ECO's fix, hold, final, sign-off and checks (above); release 1.2.
- ``signoff run --record`` on a release run.
- A whole second run of one commit, to compare stage checksums end to end.
- ``[frozen]`` of the ECO configuration, including whether filler cells,
  which the ECO removes and places again, need an entry.
