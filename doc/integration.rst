Fling-AMB integration notes
===========================

Fling-AMB is the buffer chip of one SDRAM module in a daisy chain of eight.
It repeats link frames in both directions, drives two ranks of x8 SDR SDRAM,
and returns read data in empty northbound frames at a programmed latency.
It is one flat chip in IHP SG13G2, 3250 um square with its seal ring, with 94
pads. These notes tell you what the chip expects from the board and the host,
and what the hand-off contains. Pins and registers are specified in
*Fling-AMB interface*, behaviour in *Fling-AMB specification*, and every pad
with its edge, clock and budget is listed in *Fling-AMB pin list*.

The chip is not signed off. The figures below are those of run
``release_20``, the layout of release 1.4.2, unless a row names another run.
Every register path meets setup and hold in every mode at every corner
(worst setup +0.119 ns at the slow corner and worst hold +0.032 ns),
and the misses that still stand are listed under *Open items*.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/views``
and then checks that every view is present and agrees with the database on
the port names, the directions and the 94 pads. ``make signoff`` builds them
too. ``make pin-list`` writes *Fling-AMB pin list* from the same database and
fails if a pad is not on the edge that the floorplan gives it.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``amb_chip.gds``
     - the final layout with seal ring and fill
   * - abstract
     - ``amb_chip.lef``
     - the die outline, pins on the bond pads and obstructions
   * - netlist
     - ``amb_chip.v``, ``amb_chip_pg.v``
     - the final netlist, without and with the supply pins
   * - parasitics
     - ``amb_chip_slow_1p08V_125C.spef``, ``amb_chip_typ_1p20V_25C.spef``,
       ``amb_chip_fast_1p32V_m40C.spef``
     - extracted wires at maximum, nominal and minimum RC
   * - timing models
     - ``amb_chip_slow_1p08V_125C.lib``, ``amb_chip_typ_1p20V_25C.lib``,
       ``amb_chip_fast_1p32V_m40C.lib``
     - functional mode, each on its own corner's libraries and parasitics,
       without the board's driver
   * - constraints
     - ``amb_chip_func.sdc``, ``amb_chip_shift.sdc``, ``amb_chip_bist.sdc``
     - each mode's constraints as sign-off reads them, with every query
       resolved to names

Maximum and minimum RC are the nominal extraction with every capacitance
scaled by 1.12 and 0.88, because the kit's extraction rules hold a single
nominal model. Sign-off uses the same scaling.

The timing models have arcs for the pins that are timed against a clock
entering at an input pin, as listed below. Each clock input also carries its
insertion delay, to the registers, as minimum and maximum clock tree paths.

.. list-table::
   :header-rows: 1

   * - pins
     - arcs
   * - ``sb_rx_data``, ``nb_rx_data``
     - setup and hold to the rising edge of ``sb_rx_clk`` and ``nb_rx_clk``
   * - ``rst_n``, ``module_id``
     - setup to the rising edge of ``ref_clk`` (``rst_n`` also to the
       receive and return clocks)
   * - ``bist_done``, ``bist_fail``
     - from the rising edge of ``ref_clk``
   * - ``sb_tx_clk``, ``nb_tx_clk``, ``dram_clk``
     - from the falling edge of ``ref_clk``, rising and falling

The link data and SDRAM outputs are launched by the half-rate clock gate
inside the chip, which a model cannot name, so the models carry no arcs for
them or for ``dram_dq``. Time those pins against the forwarded clocks from
the constraints and the pin list.

Every input of a model has the transition that the board's ``sg13g2_buf_8``
gives at that corner (0.206 ns rising and 0.165 ns falling at the slow
corner, 20 to 80%), but not the driver's delay, so add your own driver in
front of the model. The sign-off constraints keep the driver. Compared with
views written with the driver, the clock arcs of run ``release_4`` are
shorter by 0.145 ns rising and 0.127 ns falling at the slow corner, 0.092
and 0.078 ns at the typical corner and 0.059 and 0.052 ns at the fast
corner.

Note that the forwarded clocks are modelled as outputs clocked by the
falling edge of ``ref_clk``, not as the generated clocks of the constraints.
The timing-model writer turns a clock generated on an output port into an arc
from the port to itself, and gives each edge a delay for the transition that
the port never makes on that edge, read from an unset value. That is the INF
delay on the falling edge of ``dram_clk`` of an earlier trial without the
driver, and the -17.9 ns of the views of run ``release_4``, written with the
driver. ``make views`` fails on an arc that does not start at an input
port and on a table value that is not finite.

Supplies and pads
-----------------

The core runs at 1.2 V (1.08 to 1.32 V over the corners) and the pad ring at
3.3 V (3.0 to 3.6 V). Every signal has its own pad cell, and the supply pads
have no signal port.

.. list-table::
   :header-rows: 1

   * - supply
     - pad cell
     - pads
     - placement
   * - ``VDD``, core
     - ``sg13g2_IOPadVdd``
     - 5
     - one on each edge, two on the south edge
   * - ``VSS``, core
     - ``sg13g2_IOPadVss``
     - 5
     - one on each edge, two on the south edge
   * - ``IOVDD``, pad ring
     - ``sg13g2_IOPadIOVdd``
     - 5
     - one on each edge, two on the south edge
   * - ``IOVSS``, pad ring
     - ``sg13g2_IOPadIOVss``
     - 5
     - one on each edge, two on the south edge

Bond every supply pad. The static IR drop figures below assume that current
enters the core grid at all ten core supply pads.

Board model
-----------

The sign-off timing assumes the board below at every pin. Design the board
to it, and tell the chip team if the board differs, because the port budgets
and the pads' edges depend on it.

.. list-table::
   :header-rows: 1

   * - pins
     - board
   * - every input, ``ref_clk`` included
     - driven by a ``sg13g2_buf_8`` model
   * - every pin that drives the SDRAM (``dram_clk``, ``dram_cke``,
       ``dram_cs_n``, ``dram_ras_n``, ``dram_cas_n``, ``dram_we_n``,
       ``dram_ba``, ``dram_addr``, ``dram_dqm``, ``dram_dq``)
     - 10 pF
   * - link outputs (``sb_tx_*``, ``nb_tx_*``) and ``bist_done``, ``bist_fail``
     - 5 pF
   * - ``dram_rclk``
     - an input without load
   * - read data on ``dram_dq``
     - valid 1.0 ns (minimum) to 8.0 ns (maximum) after the rising edge of
       ``dram_rclk``, both at the chip's pins

The 8.0 ns of read data delay already contains the SDRAM's output delay and
the board. The read capture is designed for the edge that the SDRAM itself
gives at the pins. Sign-off models a port with one driver and one load, so
it times the read direction of ``dram_dq`` as the ``sg13g2_buf_8`` charging
the write direction's 10 pF after the 8.0 ns, which adds about 5 ns of delay
and a 6.5 ns edge that no SDRAM gives. A capture delayed to meet that model
would take the next beat on a real board, so those sign-off items stay open
(see *Open items*), and a timing check of the read path with the SDRAM's own
edge stands in for them. Route ``dram_rclk`` so that the read data window
above holds at the pins. A further delay of the return clock of up to 26 ns
between ``dram_clk`` and ``dram_rclk`` at the pins, over a whole SDRAM cycle
too, is absorbed by calibration, which measures the whole round trip. Past
one SDRAM cycle of delay, set a read latency of at least 12 with CL 3
(*Fling-AMB specification*, Sizes and margins).

Note that every bidirectional pad of the kit is characterized to 10 pF, and
the ``dram_dq`` pad pin carries up to 10.39 pF with its own capacitance and
wire (runs ``release_4`` and ``release_10``).
Keep the board load of ``dram_dq`` at or below the 10 pF of the model.

Clocks along the chain
----------------------

Every module of the chain takes ``ref_clk`` from one shared reference, and
every other clock of the chain is derived from it, so no clock has a
frequency offset against another. The phases are unknown and may wander
slowly, and the chip treats every crossing as asynchronous. Do not clock two
modules from different oscillators, because the pass-through FIFOs have no
slip.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - relation
   * - ``core_clk``
     - ``ref_clk`` (in, south mid-edge)
     - 137.5 MHz (7.27 ns)
     - the shared reference of the chain. In scan it is ``scan_clk``, 20 MHz
   * - ``sb_tx_clk``, ``nb_tx_clk``
     - out
     - 68.75 MHz
     - forwarded with the link data, divided by two from ``core_clk``. Data
       changes about 3 ns after the rising edge, and the next module captures
       it on the following rising edge
   * - ``sb_rx_clk``, ``nb_rx_clk``
     - in
     - 68.75 MHz
     - the neighbours' forwarded clocks. Data must be valid 1.0 to 6.5 ns
       after their rising edge
   * - ``dram_clk``
     - out
     - 68.75 MHz
     - the SDRAM clock, divided by two from ``core_clk``. Commands, address
       and write data are timed 6.5 ns (maximum) and -1.0 ns (minimum) to it
   * - ``dram_rclk``
     - in
     - 68.75 MHz
     - the SDRAM return clock, at any phase. Read data is captured on it

The forwarded clocks are low while the core reset is asserted and start about
two ``ref_clk`` cycles after ``rst_n`` rises. They keep running through BIST,
link retrains and return-path resets. ``ref_clk`` must run while ``rst_n`` is
low, so that the reset synchronizers can release.

Reset and start-up
------------------

``rst_n`` asserts every domain's reset at once and is released through a
synchronizer in each of the four clock domains (core, southbound receive,
northbound receive and SDRAM return). ``module_id`` is a board strap and is
sampled once in the first core cycle after reset. Keep it fixed while the
module is powered.

After ``rst_n`` rises in functional mode, the sequence is:

1. The chip raises ``dram_cke``, waits 7,000 SDRAM cycles (101.8 us at
   137.5 MHz, at least 100 us up to 140 MHz), and initializes both ranks.
2. It writes and reads back its calibration pattern, which sets the return
   path against the command counter. No queued access is issued before
   calibration ends, so send the module no access until a read of its
   status register shows ``calibrated`` (*Fling-AMB specification*, Host
   contract).
3. The host sends the training pattern southbound for at least 64 frames,
   then idle frames. Every module locks its southbound link in turn.
4. The host sets ``last_module`` in the last module, then its ``nb_train``
   bit. The last module sends 64 training patterns northbound, and every
   other module locks its northbound link on them.
5. The host calibrates each module's read latency with a training read and
   writes its read latency register.

The exact steps and timing are in *Fling-AMB specification*, Initialization
and Training sequence.

One domain can also be reset alone through the reset register (*Fling-AMB
interface*, Registers). While a domain is in reset, its port accepts
nothing.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
     - what you see meanwhile
   * - southbound retrain
     - resets the southbound receive domain at the next frame boundary, and
       the link trains again on the host's pattern
     - ``sb_rx_data`` is ignored and ``sb_tx`` sends whole idle frames
   * - northbound retrain
     - the same on the northbound side, training on the last module's pattern
     - ``nb_rx_data`` is ignored and ``nb_tx`` sends idle frames, or this
       module's own frames in their slots
   * - return-path reset
     - resets the ``dram_rclk`` domain, stops queued accesses, and
       calibrates again after 32 SDRAM cycles
     - reads in flight are answered not ready
   * - ``rst_n``
     - resets every domain, and the SDRAM is initialized and the links
       trained again
     - every output at its reset value (*Fling-AMB specification*, Resets)

The first access after any of these resets ends is handled normally.

Host rate contract
------------------

Flow control is by rate, not by credit, so the host must keep the rate itself.
It sends at most one SDRAM access per frame time, averaged over eight frames
(at most eight accesses in any eight consecutive frames), and at most one read
per command frame. Within this contract the command queue never holds more
than eight accesses. A
command that finds the queue full, or a second read in one command frame, is
dropped and counted. The full list of rules, with those on banks, write data,
configuration reads and the accesses after a core or return-path reset, is in
*Fling-AMB specification*, Host contract.

Error counters
--------------

Since release 1.2 a write acts on the eleven error counters as *Fling-AMB
interface*, Error counter writes, gives, so that you can keep exact totals
without losing the events between a read and its clear.

To tell the chips apart, read the identity register (address 0x00) of each
module. Its bits 15:8 read 0x04 on release 1.4, 0x03 on release 1.3, 0x02 on
releases 1.2 and 1.2.1 and 0x01 on every earlier release. A channel can hold modules of
each.

To collect a counter on release 1.2 or later:

1. Read the counter with a configuration read to its module.
2. Add the reading *r* to your total for that counter.
3. Write *r* back to the same address of the same module with bit 16 set
   (data 0x10000 + *r*).

The counter is sampled when the answer frame is built, and the write-back
subtracts only *r*, so every later event stays in the counter for the next
read. A reading of 0xFFFF means that the counter saturated and events were
lost, and its write-back of 0xFFFF returns it to zero. If the counter
saturates between your read and your write-back, it ignores the write-back
and reads 0xFFFF next time.

On release 1.1 bit 16 is ignored and every write clears, so the same steps
work there but lose the events between the read and the write-back. To
clear the counters of every module, on both releases, send a broadcast
write with bit 16 clear. Do not broadcast a write-back, because it subtracts
the same value from the counter of every module.

Note that a configuration write has no answer. A module in the drop state
discards it, and stays in the drop state until the next resynchronization,
so the next read of that module that is answered shows that the write-back
was taken. If a resynchronization comes first, you cannot tell whether it
was, and if it was not, the next reading counts *r* a second time. Never
send a write-back again after a resynchronization, because a second
subtraction removes events that came after the first. Read the counter
again instead.

Test modes
----------

``test_mode`` and ``bist_en`` select the mode. Change them only while
``rst_n`` is low, and hold ``rst_n`` low for at least four ``ref_clk`` cycles
around every change, on entry to a test mode and on exit from it. Otherwise a
macro access can fall in the cycle next to a change of its BIST enable.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - ``bist_en``
     - mode
   * - 0
     - 0
     - functional
   * - 1
     - x
     - scan, with ``scan_en`` selecting shift
   * - 0
     - 1
     - memory BIST

Memory BIST starts when ``rst_n`` rises with ``bist_en`` high. ``bist_done``
rises 2,566 core cycles (18.7 us) after ``rst_n`` rises, and ``bist_fail``
rises with it or earlier if a macro failed. Both stay until the next reset.
To leave BIST, drive ``rst_n`` low, clear ``bist_en`` and release ``rst_n``.

In scan mode every domain is clocked from ``ref_clk`` at 20 MHz and the
resets are held off. The eight chains use the lane pins, so the links carry
no traffic in scan.

.. list-table::
   :header-rows: 1

   * - chains
     - scan in
     - scan out
   * - 0 to 3
     - ``sb_rx_data[3:0]``
     - ``nb_tx_data[3:0]``
   * - 4 to 7
     - ``nb_rx_data[3:0]``
     - ``sb_tx_data[3:0]``

The chains hold 373 or 374 flops each, 2,987 in all. In shift every input is timed 1.0 to
10.0 ns and every output -1.0 to 10.0 ns against ``scan_clk``. To leave scan,
drive ``rst_n`` low, clear ``test_mode`` and release ``rst_n``.

Power and IR drop
-----------------

The table gives run ``release_20`` at the typical corner on the final
netlist with extracted parasitics, from the testbench's workload runs. Core
power is that of ``make power-budget``: cells, macros and the input pads'
drive of core nets, with the pad cells left out. The static IR drop of each
rail is that of ``make workload-ir``, with 1.25 times the power of the cells
and macros (4.27, 6.61 and 11.75 mW) on the core grid. The SRAM power comes
from the macro's typical Liberty view only, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - workload
     - core power
     - ratio to full load (limit)
     - IR drop at 1.25 times, ``VDD`` and ``VSS`` (limit 2%)
   * - full load (``workload``, a read return in every northbound frame)
     - 9.46 mW
     - 100%
     - 0.244% and 0.359%
   * - one read frame in four (``quarter``)
     - 5.35 mW
     - 56.5% (45%)
     - 0.220% and 0.336%
   * - idle (``idle``, idle frames both ways, refresh running)
     - 3.47 mW
     - 36.7% (20%)
     - 0.208% and 0.326%
   * - scan shift, every chain flushed
     - 10.83 mW
     -
     - 0.103% and 0.111% at its own power

Releases 1.2.1 and 1.1 drew 8.98 and 8.95 mW at full load, 57.2% and 37.9%
of it at quarter load and idle; release 1.3 (run ``release_17``) drew
9.19 mW, 58.0% and 38.9%, and release 1.4.1 (run ``release_19``) 9.58 mW,
56.5% and 36.7%. Sign-off's own IR check gives 0.112% (1.34 mV) at
the workload's power. Its method spreads the power over the
grid, while ``make workload-ir`` puts each instance's power on its own pins,
so the two differ; both are far under the limit.

Open items
----------

These misses stand after run ``release_20``, each with its figure. Every
other item of sign-off passes, and ``signoff/pending`` lists each open item
with its cause.

.. list-table::
   :header-rows: 1

   * - item
     - figure, run ``release_20``
     - cause
   * - read-data setup under the sign-off's port model
     - up to -4.715 ns on the eight ``dram_dq`` inputs at the slow corner
       (34.31 ns in all), up to -0.363 ns on six at the typical corner
       (1.042 ns in all)
     - the model drives the read data from a ``sg13g2_buf_8`` into the write
       direction's 10 pF after the 8.0 ns that already contain the board.
       With the SDRAM's own edge the read path meets setup by 4.061 ns and
       hold by 0.263 ns at the slow corner (5.610 and 0.674 ns at the fast)
   * - pad loads
     - 10.36 to 10.39 pF on the ``dram_dq`` pad pins against the pads'
       10 pF tables
     - the SDRAM's 10 pF with the pad's own capacitance and wire
   * - idle and quarter-load power
     - 36.7% and 56.5% of full load (limits 20% and 45%)
     - the logic that must run at idle, and the clock tree
