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

Layout run
----------

Run ``release_20``: ``make signoff THREADS=8 CPUS=7-14 SIGNOFF_ARGS=--record``
on a clean clone of 291036b, started at 19:47. Its route stage took
1 h 48 min (two detailed routes with antenna repair between), against about
an hour before the diodes; global route had no overflow, and setup at
global route read -0.101 ns with ``dram_dq`` aside (gate -0.6 ns). The ECO
stages gave diodes to 84, then 49, 48 and 34 macro pins that their buffers
had put on new nets (ECO and the fix stage's three rounds), and none in the
hold stages after; each ECO round's detailed route took 6 to 11 minutes.
The hold stages, the read stage and the clock stage's slow-corner part
went faster (the last hold database at 00:15, the read stage's at 00:31).
After 4 h 50 min the run was in the clock stage's typical-corner part, with
the six mend stages and the final stage to go: it had not finished when this
record was written, and sign-off and the project's checks of its final GDS
were not run.

Both layout rules were measured on two of the run's databases, each written
to DEF and streamed with ``flow/stream.py`` (no fill, no seal ring):

- After the hold stage of mode ``shift`` at the slow corner
  (``5_eco_shift_slow.odb``): ``flow/checks/tm2_space.drc`` no marker;
  ``flow/checks/antenna_strict.sh`` (12 min) PASS, with one net at the rule's
  200 that stands within the allowance: ``u_wdata_buf/g_pair[1].u_low``
  ``A_DIN[22]`` at 201.6 from Metal3 (its route leaves the pin on Metal2 and
  runs 179 um of Metal3 along the macro's edge before it meets its diode or
  driver).
- After the last hold stage (``5_eco_hold.odb``): ``tm2_space.drc`` no
  marker; ``antenna_strict.sh`` (12 min) PASS with no gate marked.

Release 1.4.1's two nets are marked in neither.

Not run
-------

- The rest of ``release_20``: the clock stage's typical-corner part, the
  six mend stages, the final stage, sign-off and the project's checks, with
  both layout rules on the final GDS with fill and seal ring.
- A check that every macro pin's diode joins it on the pin's own metal: the
  router chooses how a diode joins its net, and a diode beside a pin protects
  the pin's lower metal only where the route joins them there.
