Clocks at idle
==============

The return clock domain is gated at its root (``u_return_gate`` in
``dram_io``, enabled by ``return_enable``), and the deframer's registers sit
on gates below ``half_clk``. Every register below these gates has its own
load enable, so a gate held open changes no output and only costs power. The
mutant check's survivor "``u_core.u_dram_io.u_return_gate.enable`` stuck at 1"
is of that kind. ``make check-idle-clocks`` tests the power intent instead.
It builds the locked bench with ``rtl/files.f`` and a checker that is bound
into ``amb_core`` (``tests/idle_clocks/``), runs the ``idle`` entry once to
read its ``idle_start_ns`` and ``idle_end_ns`` figures, and runs it again to
count the rising edges of each clock in that window.

The window holds the 180 idle frames that the run sends after the SDRAM
reports ready and 24 more idle frames have passed. The read that follows is
sent only after ``idle_end_ns``. The checker also decodes the SDRAM commands
at the pins, and the window must hold no activate, read or write, or the check
fails as not idle. The table gives the counts on the RTL of commit a96255a
(``make check-idle-clocks THREADS=2``, window 108355 ns to 139762 ns, 4320
core cycles, 8 refreshes, no access at the pins).

.. list-table::
   :header-rows: 1

   * - clock
     - edges in the window
     - edges expected
   * - ``return_gated_clk``
     - 0
     - 0
   * - deframer ``header_clk``
     - 0
     - 0
   * - deframer ``slot_clk``, 9 slots together
     - 0
     - 0
   * - deframer ``crc_clk``
     - 0
     - 0
   * - deframer ``status_clk``
     - 0
     - 0
   * - deframer ``check_clk``
     - 0
     - 0
   * - ``north_clk``
     - 0
     - 0
   * - ``south_clk`` (framer clock)
     - 0
     - 0
   * - framer release list entry clocks, 32 together
     - 0
     - 0
   * - framer completion entry clocks, 32 together
     - 0
     - 0
   * - ``sched_clk``
     - 390
     - at most 398
   * - ``core_clk``
     - 4320
     - reported, 1 per core cycle
   * - ``half_clk``, ``repeat_clk``
     - 2160 each
     - reported, 0.5 per core cycle
   * - ``sb_clk``, ``nb_clk``, ``return_clk`` (receive clocks)
     - 2161, 2160, 2160
     - reported, 0.5 per core cycle

The scheduler gate is open at idle by design. It passes one edge for each
refresh tick (one every 16 core cycles once the SDRAM is ready, 270 in the
window) and holds open for each refresh from its due flag through the tRFC
count of the bank timers. The run shows exactly 15 edges per refresh
(270 + 8 x 15 = 390). The check allows 2 x (``t_rfc`` + 1) edges per
refresh, 16 at the reset value ``t_rfc`` = 7, because the tRFC count lasts
``t_rfc`` SDRAM cycles of two core cycles and the issue adds one cycle. A
scheduler gate held open would give 4320 edges.

``make check-idle-clocks-mutant`` applies the survivor to a copy of
``dram_io`` in ``build/idle_clocks/mutant/`` (``u_return_gate`` enabled by
``1'b1``), builds the bench on a files list that names the copy, and passes
only when the check fails there. On the same commit the bench's ``idle``
entry still ends in ``BENCH PASS`` on the mutant, while the check fails with
``return_gated_clk`` at 2160 edges (every ``dram_rclk`` edge) and every other
row as in the table above::

  return_gated_clk                       2160       <= 0  FAIL
  idle clocks: FAIL running at idle: return_gated_clk

The check took 4 min 31 s and 4 min 51 s at ``THREADS=2`` on a shared
15-core machine, almost all of it the Verilator build, and the two idle runs
take about 3 s. It is therefore part of ``make ci``. The mutant target took
5 min 16 s in both of its runs and is run on demand.
