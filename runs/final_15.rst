Release 1.4.2: antenna diodes at the macros, and the core rings' spacing
=======================================================================

Two faults of the GDS of release 1.4.1 (1869a8a) that sign-off does not
show, with the same RTL and constraints.

Faults
------

Antennas at the macros. Measured on the GDS with the metal and the gates
inside the SRAM macros, two nets into ``u_rdata_buf`` macros had a ratio of
metal area to gate area over the kit's limit of 200, a diode or driver
counted only from the metal that joins it: ``g_pair[0].u_high`` ``A_ADDR[7]``
(236 on Metal3) and ``g_pair[0].u_low`` ``B_BIST_ADDR[0]`` (230 on Metal2).
``check_antennas`` sees a macro only through its abstract, so it passed
both, and the kit's antenna deck passes most such nets, since it counts a
net's diode or driver at every layer once the net has one. An SRAM's own
wire takes up to 41% of the limit (``A_ADDR[7]``: 82.4 of 200, from the
macro's abstract), and the router's way to the pin adds the rest.

TopMetal2 beside the core rings. The two core rings, 10 um wide, ran 4 um
apart on TopMetal2 along the whole core (1648 um), where the kit's rule
TM2.bR asks 5 um beside a line wider than 5 um over a run of more than
50 um: two markers, at (1624.80, 970.36) and (1624.80, 2276.66). The kit's
deck checks TM2.bR with a two-layer separation between TopMetal2 and its
wide part, which finds no pair of two wide lines: the deck's topmetal2 table
passed a layout of the old power grid (``run_drc.py --table=topmetal2``,
with TM2.bR run).

Mends
-----

- ``flow/pdn.tcl``: the rings stand 5 um apart (``ring_spacing``), and the
  pad straps, which stop 5 um short of the outer ring on its own layer, follow
  the outer ring 1 um outwards.
- ``flow/macro_diodes.tcl``: each macro input, and each gate that a macro
  output drives, gets an ``sg13g2_antennanp`` of its own beside it, in the
  first row outside the macro's 40 um halo (2,464 inputs and 256 gates, 2,720
  diodes). The route stage places them before global routing and again for
  the pins that the global-route repair puts on new nets (89 in
  ``release_20``, fanout buffers); every ECO route gives a diode to each pin
  that an ECO cell puts on a new net. A pin claims the nearest diode on its
  net within 300 um (a gate: 50 um), so pins that share a net keep one diode
  each, and a second pass over a legalized database adds none.

- ``flow/eco_clock.tcl`` and ``flow/eco_mend.tcl`` (999d9c6, dcb23da): two
  sign-off items that the diodes' new placement moved, below under Layout
  runs. The clock stage gives a leaf buf_16 whose loads are still more than
  100 um away after its move a second buf_16 on the same input net at the
  centre of those loads, and judges a third round; the mend stages put a
  buf_4 or dlygate4sd1_1 in front of the clock pin of a clock gate whose
  enable misses the setup margin, where the paths from the registers and
  macros behind it keep the margin, its enable keeps hold, each of their
  data pins keeps hold or has 1 ns of setup for a hold cell, and insertion
  stays within 3.40 ns.

In a trial (``trial_20``: the flow of 8c0ecd6 with six threads on cores 0
to 5, stopped in the second ECO stage), the strict deck on a GDS of the
routed database marked three nets over the allowance, at 262, 238 and 233.
The one traced to its pin, ``u_wdata_buf/g_pair[0].u_low`` ``A_ADDR[1]``
(233), was a macro pin that the route stage's repair had put behind a
fanout buffer, on a net without a diode: Metal2 inside the macro, then
175 um of Metal4 and Metal5 to the buffer. Among the pins beside the other
two gates (``u_rdata_buf/g_pair[1].u_low``) are ``B_ADDR[2]`` and
``B_ADDR[3]``, whose nets had no diode either, and ``B_CLK``; those two were
not traced. That led to the second placement in the route stage (291036b).
The bare SRAM macro passes the strict deck (no gate marked).

Checks
------

Two project checks run on the final GDS, beside sign-off in ``make
signoff`` (``make layout-rules``):

- ``make check-antenna`` (``flow/checks/antenna_strict.sh``): the kit's
  antenna deck, changed at run time so that a diode or driver counts only
  from the metal that joins it, and ``flow/checks/antenna_report.py``, which
  takes each marked gate once, at the lowest layer that marks it, and fails
  on a ratio over 220 (up to 220 stands) or any marker of another antenna
  rule. It takes about 15 minutes on the routed chip.
- ``make check-tm2-space`` (``flow/checks/tm2_space.drc``): every TopMetal2
  space under 5.0 um with a run over 50.0 um beside a part wider than 5.0 um.

``make test-layout-rules`` (``tests/antenna/run.sh``, in CI) runs both on
test layouts: three inverters with about 120 um2 of metal on their inputs
(on Metal1 without a diode, on Metal2 with a diode joined on Metal2, and on
Metal2 with a diode joined only through Metal3), where the first and the
last must fail with their gates named and the second alone must pass, and
two 10 um TopMetal2 lines 4 um apart (must fail, one marker) and 5 um apart
(must pass). The kit's deck, unchanged, passes the third inverter. The TM2
check also fails on a GDS of the old power grid (two markers, at the places
above) and passes on the new one.

Layout runs
-----------

Run ``release_20``: ``make signoff THREADS=8 CPUS=7-14 SIGNOFF_ARGS=--record``
on a clean clone of 291036b, started at 19:47 on 25 December. Its route
stage took 1 h 48 min (two detailed routes with antenna repair between),
against about an hour before the diodes; global route had no overflow, and
setup at global route read -0.101 ns with ``dram_dq`` aside (gate -0.6 ns).
The ECO stages gave diodes to 84, then 49, 48 and 34 macro pins that their
buffers had put on new nets (ECO and the fix stage's three rounds), and
none in the hold stages after; each ECO round's detailed route took 6 to 11
minutes. The session stopped the run in the clock stage after 4 h 50 min.
The same command on the same tree went on the next day from the clock
stage; its slow-corner part wrote a database with the same checksum as
before the stop. The clock, mend and final stages took 42 minutes.

Sign-off of that first final GDS: SIGNOFF FAIL on two items besides the
open ones:

- ``clocks``: slew 160.47 ps at the typical corner (limit 150) at five
  ``u_cmd_queue`` flops, in every mode. Their leaf buf_16 drove seven loads,
  two near it and five 280 um away; the clock stage had moved it towards the
  centre of its loads, but the legalizer placed it 128 um from that centre.
- ``slack``: setup -0.136 ns at the slow corner in func and bist at the
  enable of ``u_wdata_buf/g_pair[1].u_write_gate``, from ``u_deframer/_753_``
  (clocked 2.69 ns after the pad) through the command queue's fanout tree
  (13 buffers); the gate's clock arrives 1.46 ns after the pad. The mend
  stages skewed only registers and left clock gates.

The ``dram_dq`` read inputs missed setup by up to 0.363 ns at the typical
corner (six endpoints, 1.042 ns in all) under the tool's port model, as in
release 1.3 (0.200 ns) and not in release 1.4.1 (+0.166 ns); the worst
one's data passes four hold delay cells (dlygate4sd2_1, 1.25 ns at the
typical corner) between its pad and its register. At the slow corner they
missed by up to
4.715 ns (3.880 in release 1.4.1). Every other group passed, drc, lvs,
antenna and routing among them.

Both layout rules on that final GDS, with fill and seal ring (``make
layout-rules`` beside sign-off): ``check-tm2-space`` no marker, and
``check-antenna`` PASS with no gate marked at the rule's 200 (no marker of
any other antenna rule). The project checks of that pass were stopped
before their end, since the mends below replaced its last stages.

Trial ``trial_21``: the clock and mend stages of 999d9c6 on a copy of
``release_20``'s read-stage database, eight threads on cores 7 to 14. The
clock stage's typical-corner part split the two leaves over 0.135 ns in its
second round; its third round read 130.1 ps at worst. The func slow-corner
mend stage put a dlygate4sd1_1 and then a buf_4 in front of the write gate's
clock pin (its two SRAMs' port A alone hang on it; enable hold 2.28 ns), and
a buf_4 in front of ``u_config_regs/u_register_gate`` (215 flops behind it,
their paths out at +0.325 ns before), and ended at +0.119 ns setup. The
last stage's hold read +0.036 ns. Sign-off's parasitics, slack, clocks,
electrical and corners groups on its final GDS: clocks 33 of 33 passed,
setup failed only on the ``dram_dq`` rows, and parasitics failed on the two
new clock nets, each named as its cell, which share one entry of the SPEF
name map. dcb23da names them apart.

Run ``release_20`` at dcb23da: the same tree, pulled to dcb23da, and the same
command, which ran again from the clock stage. 999d9c6 and dcb23da change
the clock and mend stages; c6533c5, on the way, changes a comment of
``flow/macro_diodes.tcl`` alone, whose date was set back so that make kept
the route and ECO stages of 291036b. A first make at 999d9c6 had begun the
route stage again on that comment's date and was stopped within a minute;
it wrote only the route stage's log over the first one.

The clock stage's typical-corner part split the same two leaves as
``trial_21`` (five and three far loads) and read 130.1 ps at worst in its
third round; the func slow-corner mend stage made the same edits as in the
trial: a dlygate4sd1_1 and a buf_4 in front of the ``g_pair[1]`` write
gate's clock pin, a buf_4 in front of the ``g_pair[0]`` write gate's (+0.020
ns before), a buf_4 in front of ``u_config_regs/u_register_gate``'s, and
buf_4s in front of four registers' clock pins. The other mend stages
repaired hold alone. The clock, mend and final stages took an hour, beside
CI on the other cores.

Sign-off of ``release_20``::

    SIGNOFF OPEN amb_chip (not signed off): 26 passed; open: slack,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    OPEN  slack   setup/func and bist/slow_1p08V_125C: -4.7151 ns,
                  dram_dq[7] to u_core/u_dram_io/_2703_/D; 8 of 6994
                  endpoints miss, by 34.31 ns in all
                  setup/func and bist/typ_1p20V_25C: -0.36272 ns, the same
                  path; 6 of 6994 endpoints miss, by 1.042 ns in all
    OPEN  electrical  capacitance: the dram_dq pad pins, 10.36 to 10.39 pF
    PASS  clocks  33 of 33 (clock slew 128.745 ps at worst)

Every register path meets setup (worst +0.119 ns at the slow corner,
``u_config_regs/_5265_`` to ``u_cmd_queue/_5133_``; the ``g_pair[1]`` write
gate's enable +0.161 ns), hold is met in every mode at every corner (+0.032
ns at worst), the parasitics, DRC, LVS, antenna and routing groups pass,
and sign-off's static IR drop is 0.112% (1.339 mV). 25,280 placed cells,
59.31% of the core. The figures equal those of ``trial_21``'s sign-off
after its two new nets were renamed as dcb23da names them.

Both layout rules on the final GDS with fill and seal ring (``make
layout-rules`` beside sign-off)::

    # TM2.bR: ... 3151 TopMetal2 shapes, 134 wide parts
    markers 0
    # gates marked at the rule's ratio of 200: 0; over the allowance of 220: 0;
    # markers of other rules: 0
    antenna_strict PASS

The project's checks of ``make signoff`` ended at 08:47, with the same
figures as the copy below, but the extra gate-level runs' times
(``counters`` in 921 s, the others in 7 to 37 s): every one passes but the
power budget, so ``make signoff`` ended with status 2, as in release 1.4.1.
The bench passed at queue depths 8 and 24 (18 of 18 runs each). The stage
checksums are in runs/release_20.checksums. While they ran, the same checks
ran on the final database in a copy of the run's tree, on cores 0 to 6,
to have their figures earlier: ``make insertion`` PASS, core clock insertion 1.963 to 3.434 ns at
the 2,621 rising-edge sinks and 1.747 to 2.388 ns at the five falling-edge
ones, none over 3.5 ns; ``make check-read-path`` PASS, setup +4.061 ns and
hold +0.263 ns at the slow corner and +5.610 and +0.674 ns at the fast.
In the same copy, ``make project-checks`` passed: utilization 59.31% after
repair, four-state (every output known from cycle 4), the read path, and
pass-through with pad delays at 7.92 cycles southbound and 9.04 northbound
(limit 10), the last after the bench's ``workload`` log of the run was
copied in; ``make views`` wrote and checked 13 of 13 views; ``make
pin-list`` found every pad on its edge; ``make scan-flush`` passed (8
chains, 53,904 checks); ``make power-budget`` missed as in release 1.4.1
(idle 3.470, quarter 5.345 and full load 9.459 mW: 36.7% and 56.5% against
20% and 45%); ``make scan-ir`` passed (0.103% ``VDD``, 0.111% ``VSS`` at
10.83 mW) and ``make workload-ir`` passed (0.359% at worst, ``VSS`` at full
load). ``make gate-extra`` passed the six extra runs on the final netlist
(``counters`` in 883 s, the others in 8 to 40 s).

Two runs of one flow
--------------------

A run of c6533c5 from a clean clone with eight threads (``repeat_21``, on
cores 0 to 6, stopped in the ECO fix stage) and ``release_20`` give
databases whose checksums differ from ``2_floorplan.odb`` on, while the
DEF written from each is the same at ``2_floorplan``, ``3_place``,
``5_route`` and ``5_eco``. The two commits differ there only in a comment.
So a checksum of a stage's database can differ where its layout and
netlist do not; ``flow/stage_checksums.py`` compares the databases' bytes
and may name a stage at which two runs only seem to part.

Not run
-------

- A check that every macro pin's diode joins it on the pin's own metal: the
  router chooses how a diode joins its net, and a diode beside a pin protects
  the pin's lower metal only where the route joins them there.
- A clean ``make signoff`` of one commit from synthesis to the end: the run
  of record went to the read stage at 291036b and on from the clock stage
  at dcb23da.
