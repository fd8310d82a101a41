Repeatability of the flow and stage checksums
=============================================

Two runs of one commit should write the same database at every stage, so
that an ECO computed on one base applies to the base that its own run
builds (*Fling-AMB design review*, Review of the functional ECO, finding
E5). Runs ``release_9`` and ``release_10`` did not: they wrote the same
databases through the shift stages and parted in the bist stage's first
pass of detailed routing (*Seventh full pass: port skew as sign-off
measures it, release 1.1*, Results). This record adds
a checksum of every stage output, lists what in the flow scripts can change
between runs, and repeats three ECO stages of run ``release_12`` (commit
12f932b, ``make signoff THREADS=8 CPUS=0-7``) to find what varies.

Stage checksums
---------------

``flow/stage_checksums.py write`` writes ``checksums.txt`` in a flow folder
with one line for each stage output, in the order the make rules write
them: ``1_synth.v``, every database, the three SPEF files that the routed
database and each ECO stage's database come with, ``6_final.odb`` and
``6_final.gds``. Each line holds the name, the size and the SHA-256, or
``missing``. The order is read from ``flow/flow.mk`` and from the
``write_db`` lines of the scripts that its recipes run, so a new stage is
listed without editing the script. The thread count of the run is
recorded in a first line (``# THREADS=8``).

.. code-block:: console

    $ python3 flow/stage_checksums.py write build/flow
    $ python3 flow/stage_checksums.py compare other/checksums.txt build/flow/checksums.txt

The first command writes ``build/flow/checksums.txt`` and fails while a
stage output is missing. For a run that has not finished, add
``--partial``, and give ``--out`` to write the file elsewhere. A
comparison names the first stage output that differs, such as ``Runs part
at 4_3_cts_shift.odb`` followed by both digests and sizes, counts the
identical outputs before it and the differing ones after it, and ends with
one of these statuses:

======  ============================================================
status  meaning
======  ============================================================
0       every stage output identical in both runs
1       the runs part; the first stage that differs is named
2       nothing compared: a file is missing or unreadable, a line
        cannot be read, or a file does not list the stages of
        ``flow/flow.mk``
3       identical as far as both runs go, with stage outputs missing
        in both
======  ============================================================

A database read and written again in another session, in another folder
and at another time, is byte-identical to the original (``4_cts.odb``,
SHA-256 ``f5546389...``), and it holds no time, path or user, so databases
and the synthesized netlist are hashed as they are. Two other outputs carry
the time of writing:

- Every SPEF starts with ``*DATE "15:09:04 Tuesday December 22, 2026"``.
  The script hashes a SPEF with that line emptied and records the size of
  the text it hashed, since the date's length varies.
- KLayout stamps the library and every structure of a GDS with the time of
  writing. The script hashes the GDS with those dates set to zero.

The script was seen to fail on each bad input: one digit changed in a
checksum file (status 1, "Runs part at 4_3_cts_shift.odb"), a line with a
doubled space, a missing file, a list without one stage, a stray
``.odb`` in the flow folder and a truncated GDS (status 2), and a run that
stopped after global route checksummed without ``--partial`` (status 1, 66
stage outputs missing). A SPEF with another date gives the same digest and
size, and one with a digit added to one capacitance does not; two GDS files
written 1.5 s apart give one digest, and one with a box 1 dbu taller gives
another.

What in the scripts can vary
----------------------------

Every script of ``flow/`` and its subfolders was read for orders and values
that can change between runs of one commit.

.. list-table::
   :header-rows: 1

   * - where
     - what
     - can it change a stage output
     - fix
   * - ``flow/fill.py`` line 117, ``flow/stream.py`` line 64
     - the GDS is written with the time in its dates
     - the bytes of ``6_final.gds`` on every run, not its content
     - write with ``pya.SaveLayoutOptions`` and
       ``gds2_write_timestamps = False``
   * - ``flow/extract.tcl`` line 18
     - ``write_spef`` writes the wall-clock date
     - the bytes of every SPEF, not its content
     - none in the tool; the checksum leaves the date out
   * - ``flow/setup.tcl`` line 2, ``Makefile`` line 4
     - the thread count comes from ``THREADS``, 4 when it is not given
     - yes, where the routers' result depends on it (not seen in the runs
       below)
     - give ``THREADS`` with every run; the checksum file records it
   * - ``flow/eco_route.tcl`` lines 83 to 107, ``flow/eco.tcl`` line 72
     - the order of ``get_fanin``, ``get_fanout`` and ``all_outputs`` sets
       the order and names of the delay cells and the sum of the mean
     - not today: the timer returns these sorted by name
     - ``lsort`` the register names before the loop
   * - ``flow/eco_route.tcl`` lines 144 to 154, 173 to 181 and 203
     - the order of ``all_registers -clock_pins`` and of
       ``find_timing_paths`` sets the summation order of a mean and the
       order in which ``eco_port_skew_repair`` moves cells
     - not today, as above
     - ``lsort`` the names and sum sorted values
   * - ``flow/cts.tcl`` line 648
     - ``all_registers -clock_pins``
     - no, the arrivals are sorted afterwards
     -
   * - ``flow/eco_route.tcl`` line 315
     - a dict keyed by a net's handle, which holds its address
     - no, a dict iterates in insertion order
     -
   * - ``flow/synth.tcl`` line 33, ``flow/flow.mk`` lines 7 and 8
     - ``glob`` and ``$(wildcard)``
     - no, the list is sorted, and the wildcards only name prerequisites
     -
   * - ``flow/fill.py`` lines 81 and 97
     - the clock
     - no, progress lines only
     -

Every loop over ``getInsts``, ``getNets`` or ``getITerms`` follows the
database's own order, which is the same for the same database. No script
iterates ``array names`` or a Python set into a file, and the only random
numbers (``flow/eco_diff.py``) are seeded from names. To check the timer's
orders, ``all_outputs``, ``all_clocks``, ``get_fanin``, ``get_fanout``,
``all_registers -clock_pins`` and ``find_timing_paths`` (2,000 setup and
2,000 hold paths) were listed on ``4_cts.odb`` in three sessions with
address randomization and two without, and every session listed them in
the same order.

Note that ``flow/insertion.tcl`` writes ``build/flow/reports/insertion.txt``
whatever ``FLOW_DIR`` is, and ``NAME_insertion.spef`` beside the stage
outputs. The checksum script leaves that SPEF out.

Repeated stages
---------------

The inputs of each stage were copied from run ``release_12``. Each run was
pinned to CPUs 10 to 12 and ran as ``flow/flow.mk`` runs the stage, in
``build/determinism/work`` unless the tables name another folder. Runs
marked ``-R`` ran under ``setarch x86_64 -R``, which turns address
randomization off for the stage and for the extractions that it starts. The
counts are the violations after each pass of the detailed router, and
"then" separates one call of the router from the next.

The first functional ECO (``flow/eco.tcl`` on ``5_route.odb``) and the
bist stage (``flow/eco_hold.tcl`` with ``ECO_MODE=bist``, from
``5_eco_shift.odb`` to ``5_eco_bist.odb``) gave the same database in every
run, whatever the thread count, CPUs, address randomization or folder:

.. list-table::
   :header-rows: 1

   * - stage
     - runs
     - threads
     - violations after each pass
     - database
   * - first ECO
     - ``release_12``
     - 8
     - 4183 562 483 0, then 560 13 8 0
     - ``6271c4f9``
   * - first ECO
     - two runs
     - 3
     - the same
     - ``6271c4f9``
   * - bist
     - ``release_12``
     - 8
     - 65 4 4 0
     - ``aefd8df5``
   * - bist
     - three runs, two runs with ``-R``, one run in
       ``build/determinism/work_in_a_longer_folder``
     - 3
     - the same
     - ``aefd8df5``
   * - bist
     - two runs
     - 1
     - the same
     - ``aefd8df5``

Their SPEF files were identical too, apart from the date. On this base the
bist stage adds 5 cells, routes 10 nets again and counts 65 violations
after its first pass, against 126 and 108 in runs ``release_9`` and
``release_10``. It took 4.5 to 5.8 minutes at 3 threads and 13 minutes at
1.

The fix stage (``flow/eco_fix.tcl``, from ``5_eco.odb``) parted. It ran
three times in run ``release_12`` from the same database: twice with the
scripts of commit 4b3ab76, when it stopped in its third round on
``RSZ-0074``, and once with commit 12f932b, which repeats that repair on
placement estimates. The commit adds no step before the third round, and
every log line up to the second round's first detailed route is the same,
yet that pass took another course. The stage was then run from copies of
the scripts in other folders (``build/determinism/tree_*``, ``FLOW_DIR=work``)
up to the database of its second round:

.. list-table::
   :header-rows: 1

   * - scripts
     - folder
     - threads
     - second round, violations after each pass
     - database after the second round
     - result
   * - 4b3ab76, two runs
     - run ``release_12``
     - 8
     - 986 95 92 0, then 77 8 15 0
     - ``c1ac86d7``
     - stopped on ``RSZ-0074``
   * - 12f932b
     - run ``release_12``
     - 8
     - 935 92 91 0, then 77 8 15 0
     -
     - ``78dbb23e``
   * - 12f932b, one run and one with ``-R``
     - ``build/determinism/work``
     - 3
     - 935 92 91 0, then 77 8 15 0
     -
     - ``78dbb23e``
   * - 4b3ab76
     - ``tree_4b3ab76``
     - 3
     - 986 95 92 0, then 77 8 15 0
     - ``c1ac86d7``
     - not run further
   * - 12f932b
     - ``tree_12f932b``
     - 3
     - 986 95 92 0, then 77 8 15 0
     - ``c1ac86d7``
     - not run further
   * - 12f932b with one comment line added at the top of
       ``flow/eco_route.tcl``
     - ``tree_comment``
     - 3
     - 935 92 91 0, then 77 8 15 0
     - ``cd795d71``
     - not run further
   * - 12f932b, with a 300-character variable added to the environment
     - ``tree_12f932b``
     - 3
     - 986 95 92 0, then 77 8 15 0
     - ``c1ac86d7``
     - not run further

The database column gives the first eight digits of the SHA-256. Every run
of the fix stage routed its first round alike (1501 165 146 4 1 1 0, then
218 10 4 0). A run with the scripts of 12f932b in run ``release_12`` went
on to 837 61 45 0 and 316 7 2 0 in its third round and gave ``78dbb23e``,
the same at 3 and at 8 threads, with and without ``-R``.

Conclusion
----------

The detailed router is what varies, and only in some of its calls. In the
fix stage every step before the second round's first pass (the repairs,
placement, global route and the first round's routing) repeated exactly,
and the first ECO and the bist stage repeated in every call. The thread
count does not move it: 1, 3 and 8 threads gave the same databases, on
CPUs 0 to 7 and 10 to 12. Identical runs repeated every time with address
randomization on, and turning it off with ``setarch x86_64 -R`` changed
nothing, so it is not worth pinning. Were it wanted, one line in
``flow/flow.mk`` would do it, and the extractions that the ECO stages start
inherit it::

    OPENROAD := setarch x86_64 -R openroad -no_init -exit

What moves the router is the history of the session's memory. One comment
line at the top of ``flow/eco_route.tcl``, which the stage reads before
its first step, turned the second round's first pass from 986 into 935
violations, and so did running the same scripts from another folder with
another ``FLOW_DIR``. A 300-character environment variable did not. This
fits a router that orders some of its work by the addresses of its
objects: their relative order follows every allocation that the session
made before, not the randomized base of the heap. Runs ``release_9`` and
``release_10`` ran side by side from two clones, so from two folders,
which on this evidence is enough to part them.

No line of make pins that history. A run repeats exactly when it runs the
same scripts from the same folder with the same ``FLOW_DIR`` and
``THREADS``, and any edit of a script that a stage sources, even a comment,
can turn a sensitive stage onto another course. You should therefore
treat every commit that touches ``flow/`` as a new base: compare its
checksums with the last run's to see the first stage that moved, and take
no name or bound of an ECO from another run, as the ECO stage computes
them from the base that its own run builds.

Not run
-------

- No two whole runs of one commit were compared. Run ``release_12`` is
  the only full run with checksums (78 stage outputs, written with
  ``--out`` outside its flow folder).
- The bist stage was not repeated on a base where it parts: on run
  ``release_12`` it edits too little to show the effect.
- Only one folder change, one comment and one environment variable were
  tried, so which changes turn the router and which do not is not known in
  general. The fix stage's second-round database of the 935-violation
  course in run ``release_12`` was overwritten by its third round, so only
  that of the comment run (``cd795d71``) is known.
- No run at 8 threads was made on CPUs 10 to 12. The 8-thread figures are
  run ``release_12``'s own, on CPUs 0 to 7.
- The fixes listed under *What in the scripts can vary* were not applied,
  so ``6_final.gds`` still differs in its dates from run to run.
- ``6_final.def`` and ``6_final.v`` are not checksummed. They are written
  from ``6_final.odb``, which is.
