Hand-off views without the board driver
=======================================

Run ``views_release_4`` wrote the hand-off views with ``make views`` at
commit 35b149e from the final database of run ``release_4``, which was
linked into ``build/flow`` and not rebuilt (``make -o
build/flow/6_final.gds views``). Each step ran in its own OpenROAD session
with one corner, on two CPUs, in 77 s. The views of commit deb11f0, written
the same way from the same database, are the reference. They are identical
to the views of run ``release_4`` itself, but for the order of the two
``sb_tx_clk`` arcs at the typical corner.

Cause of the INF arc
--------------------

The INF arc was not caused by the missing driver. In every view that
``release_4`` handed off, ``dram_clk``, ``sb_tx_clk`` and ``nb_tx_clk``
each have two arcs from the port to itself, one for each edge of the
generated clock on that port, and on each of them one transition is
undefined. The timer's arrivals at the ``dram_clk`` port show why, in the
sign-off constraints at the slow corner::

    (dram_clk ^) r 18.46:19.28 f ---:---
    (dram_clk v) r ---:--- f 25.38:26.17

The port rises only on the rising edge of its clock and falls only on the
falling edge. ``write_timing_model`` still makes both transitions for every
edge, and takes the missing one from a value that was never set. On the
falling edge of ``dram_clk`` that value was 0 here, so the arc reads 0 less
the edge at 18.175 ns (-17.88 ns at 2 pF). The other missing transitions
read other left-over values (-0.36, -3.32 and -4.63 ns on the falling edge
of ``sb_tx_clk`` at the three corners), and an INF in the earlier trial. The
generated clocks on the ports also gave the negative unate minimum clock
tree path of ``ref_clk`` a delay of -1.585 ns at the slow corner.

Removing the driver alone did not bring the INF back on the ``release_4``
database. The slow corner was run with no driver, with a zero input
transition, with a zero drive resistance and with ideal clocks, and all three
corners with no driver in one session each and in one session together.
Every one of these models had the same undefined arcs and no INF.

Change
------

#. The timing models are written with ``board_transition_corner`` set, and
   the constraints then give every input the transition of the board's
   ``sg13g2_buf_8`` at that corner in place of the driver. The sign-off
   constraints and the SDC views keep the driver, and the three SDC views
   are byte for byte those of the reference.
#. The model's session deletes the forwarded clocks, so that each of them is
   an output clocked by the falling edge of ``core_clk``, with one arc from
   ``ref_clk`` and both transitions timed.
#. The views check fails on an arc that starts at a port which is not an
   input, and on a table value that is not finite.

.. list-table::
   :header-rows: 1

   * - corner
     - driver's transition, rising and falling (20 to 80%)
     - clock arcs shorter than with the driver, rising and falling
   * - slow
     - 0.206 and 0.165 ns
     - 0.145 and 0.127 ns
   * - typical
     - 0.132 and 0.101 ns
     - 0.092 and 0.078 ns
   * - fast
     - 0.085 and 0.069 ns
     - 0.059 and 0.052 ns

The difference is less than the driver's delay (0.16 to 0.18 ns at the slow
corner) because the pad still sees the driver's edge. At the fast corner the
slow corner's transition would lengthen the ``dram_clk`` arc by 58 ps, so
each corner takes its own.

Before and after
----------------

``amb_chip_slow_1p08V_125C.lib`` before, ``dram_clk`` (index 2 to 30 pF)::

    related_pin : "dram_clk";
    timing_type : falling_edge;
    cell_rise(template_1) {
      values("-17.88498,-17.30495,-16.45753,-16.07690,-15.52302,-14.97963");
    cell_fall(template_1) {
      values("6.82324,7.25622,7.97232,8.30687,8.80601,9.30483");
    ...
    related_pin : "dram_clk";
    timing_type : rising_edge;
    cell_rise(template_1) {
      values("6.97491,7.55494,8.40237,8.78300,9.33688,9.88027");
    cell_fall(template_1) {
      values("-4.26980,-3.83682,-3.12072,-2.78617,-2.28703,-1.78821");

After::

    related_pin : "ref_clk";
    timing_type : falling_edge;
    cell_rise(template_1) {
      values("6.84754,7.42757,8.27500,8.65563,9.20951,9.75290");
    cell_fall(template_1) {
      values("6.69587,7.12885,7.84495,8.17950,8.67864,9.17746");

Maximum clock tree path of ``ref_clk`` at the slow corner, rising and
falling: 3.108 and 3.667 ns before, 2.963 and 3.539 ns after. Its negative
unate minimum path is 1.946 ns after, against -1.585 ns before.

Checks
------

``make views`` ended with ``views check passed``: 13 of 13 views present,
the ports of every view agreeing with the database, 94 pads, and for each
Liberty view the line ``every arc starts at an input port and every table
is finite``. On the reference views the check fails with 6 arcs not from an
input port in each of the three Liberty views. On a copy of the new views
with one slow-corner value replaced by ``inf`` it fails with ``tables that
are not finite on dram_clk``.

The Liberty step reports 731 drivers without parasitics, before and after
the change. They were not examined in this run.
