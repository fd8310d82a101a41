Fling-AMB microarchitecture
===========================

This document gives the units of ``amb_core`` and the signals between them.
The behaviour they implement is in *Fling-AMB specification*. Every unit is
one module in its own file under ``rtl/``. Clock gates, synchronizers, clock
multiplexers and SRAMs are used only through the wrappers listed last.

Signals are on ``core_clk`` and active high unless the table says otherwise.
``phase`` is the phase flop's output: a register on ``half_clk`` captures on
the core edge at the end of a cycle in which ``phase`` is high, so core logic
that hands data to ``half_clk`` registers updates it when ``phase`` is low. A
register on ``repeat_clk`` captures on the other core edges, at the end of a
cycle in which ``phase`` is low.

Clock and reset structure
-------------------------

``amb_core`` itself holds the clock and reset structure, built from the
wrappers:

* the phase flop and the two half-rate root gates, ``u_half_gate``
  (``half_clk``, enabled by ``phase`` or an asserted core reset) and
  ``u_repeat_gate`` (``repeat_clk``, enabled by ``~phase`` or an asserted
  core reset). Both are open at idle, and a gate that a unit hangs on either
  of them is the second and last gating level,
* branch gates for the north band (``u_north_gate``, clocking ``wdata_buf``,
  open for a write-data buffer write or read and the two cycles after a read),
  the south band (``u_south_gate``, clocking ``rdata_buf`` port B and
  ``nb_framer``, open for ``framer_busy``, ``release_push`` and
  ``done_valid``) and the scheduler (``u_sched_gate``, clocking
  ``cmd_queue`` and the ``clk`` input of ``dram_sched``, open for
  ``sched_busy``, ``queue_push`` and ``queue_flush``). The north and south
  gates are also open while BIST runs. ``framer_busy`` includes
  ``nb_frame_boundary`` only while the release list holds an entry,
* the retrain gate (``u_retrain_gate``), open for a retrain request and
  while a retrain is pending or holds its receive domain in reset,
* scan clock multiplexers that give ``sb_rx_clk``, ``nb_rx_clk`` and
  ``dram_rclk`` the ``ref_clk`` in scan mode,
* the read-return port A clock multiplexer (``return_gated_clk``, the
  output of the return clock gate in ``dram_io``, in functional mode, and
  ``core_clk`` in BIST mode),
* one reset synchronizer per domain, each bypassed (held inactive) in scan
  mode, and the register that loads ``bist_en`` during reset (on
  ``half_clk``, which follows every core edge while the core reset is
  asserted),
* the retrain control of each direction, which stops the FIFO read
  (``read_enable``) at the next frame boundary and holds the receive domain
  in reset for eight core cycles.

The resets are ``core_rst_n`` (the core synchronizer output, for the phase
flop, the divider flops, the buffers and ``mbist``), ``func_rst_n``
(``core_rst_n`` held while BIST runs, for the functional units),
``sb_rst_n``, ``nb_rst_n`` and ``return_rst_n``. The return domain reset is
asserted from ``return_hold`` on a ``dram_rclk`` edge.

``amb_core`` forms ``scan_shift`` (``test_mode & scan_en``). It is the test
enable of every clock gate in ``amb_core``, and it goes to the
``test_enable`` input of each unit with gates of its own: ``link_rx``,
``deframer``, ``nb_framer``, ``nb_merge``, ``config_regs``, ``mbist``,
``dram_sched`` and ``dram_io``. The scan flow drives the ``SCE`` pin of every
scan flop and register-bank gate from the same net. The buffers form the same
term from ``test_mode`` and ``scan_en`` for their ``DOUT`` register gates and
to hold the macro enables low. Their macro clock gates have the test enable
tied low, so the macro clocks stop in shift.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - clocks
   * - ``link_rx``
     - ``u_sb_rx``, ``u_nb_rx``
     - receive clock (capture, FIFO write), ``core_clk`` (pointer
       synchronizer), ``half_clk`` (FIFO read), ``repeat_clk``
       (``reading`` and ``started``)
   * - ``link_tx``
     - ``u_sb_tx``, ``u_nb_tx``
     - ``half_clk`` (transmit registers), ``core_clk`` falling edge (divider)
   * - ``sb_repeat``
     - ``u_sb_repeat``
     - ``repeat_clk``
   * - ``nb_merge``
     - ``u_nb_merge``
     - ``repeat_clk`` (repeat register, frame counter, alignment flag),
       ``half_clk`` (frame-boundary and local-frame gates), ``core_clk``
       (training gate)
   * - ``deframer``
     - ``u_deframer``
     - ``core_clk`` (check stage), ``half_clk`` (frame registers)
   * - ``cmd_queue``
     - ``u_cmd_queue``
     - ``core_clk`` behind the scheduler gate
   * - ``dram_sched``
     - ``u_dram_sched``
     - ``clk`` (``core_clk`` behind the scheduler gate), ``repeat_clk``
       (command counter and refresh prescaler)
   * - ``dram_io``
     - ``u_dram_io``
     - ``half_clk`` (command and write data), ``core_clk`` (divider on the
       falling edge, core side of both return FIFOs, ``return_hold``),
       ``dram_rclk`` after the scan multiplexer (slot counter, post pointer
       synchronizer, return clock gate), ``return_gated_clk`` (read
       capture, beat assembly, completion FIFO write side). Resets
       ``clock_rst_n``, ``core_rst_n`` and ``return_rst_n``
   * - ``wdata_buf``
     - ``u_wdata_buf``
     - ``clk``, ``core_clk`` behind the north gate
   * - ``rdata_buf``
     - ``u_rdata_buf``
     - ``write_clk`` (port A clock multiplexer output), ``clk`` (port B,
       ``core_clk`` behind the south gate)
   * - ``nb_framer``
     - ``u_nb_framer``
     - ``core_clk`` behind the south gate
   * - ``config_regs``
     - ``u_config_regs``
     - ``core_clk`` behind its own gate
   * - ``mbist``
     - ``u_mbist``
     - ``core_clk`` behind its own gate, open only in BIST
   * - ``crc16``
     - inside ``deframer`` and ``nb_framer``
     - combinational

Gates inside the units
~~~~~~~~~~~~~~~~~~~~~~

Each gate below is an ``amb_clock_gate`` with ``test_enable`` as its test
enable.

.. list-table::
   :header-rows: 1

   * - unit
     - gate
     - clock
     - open for
   * - ``link_rx``
     - ``u_entry_gate`` (one per FIFO entry)
     - receive clock
     - the write of that entry
   * - ``link_rx``
     - ``u_train_gate``, ``u_delay_one_gate``, ``u_delay_two_gate``
     - receive clock
     - every cycle before lock, and after it a deskew stage that a lane uses
   * - ``link_rx``
     - ``u_sync_check_gate``
     - ``core_clk``
     - until the synchronized write pointer has moved after the core reset
   * - ``deframer``
     - ``u_crc_gate``
     - ``half_clk``
     - a UI that changes the running CRC, which is held as its difference
       from the CRC of an idle frame at the same bit
   * - ``deframer``
     - ``u_status_gate``
     - ``half_clk``
     - a UI that changes the CRC result or the training match, the last UI
       of a frame that needs the check stage, and the edge after it
   * - ``deframer``
     - ``u_header_gate``
     - ``half_clk``
     - UI 0, unless both it and the stored header are idle
   * - ``deframer``
     - ``u_slot_gate`` (one per payload UI, UIs 1 to 9)
     - ``half_clk``
     - the UI of that slot in a command, configuration or write-data frame
   * - ``deframer``
     - ``u_check_gate``
     - ``core_clk``
     - from the end of a frame that needs the check stage until its commands
       and write data are taken. Training patterns and idle frames with a
       good CRC do not need it.
   * - ``nb_framer``
     - ``u_entry_gate`` (32 in the release list, 32 in the completion table)
     - south gate output
     - a ``release_push`` into that entry, or a clear or set of that flag
   * - ``nb_merge``
     - ``u_boundary_gate``
     - ``half_clk``
     - ``nb_frame_boundary``
   * - ``nb_merge``
     - ``u_local_gate``
     - ``half_clk``
     - ``nb_frame_boundary`` with a local frame chosen for the slot
   * - ``nb_merge``
     - ``u_train_gate``
     - ``core_clk``
     - ``nb_train``, the last module's training patterns and the
       last-module bit cleared
   * - ``dram_sched``
     - ``u_init_gate``, ``u_access_gate``
     - scheduler gate output
     - initialization, calibration and return-path reset, and an access or
       refresh with its bank and bus timers
   * - ``dram_io``
     - ``u_pin_gate``
     - ``half_clk``
     - a change of the command, a write burst, and the core reset
   * - ``dram_io``
     - ``u_fifo_gate``
     - ``core_clk``
     - ``return_reset``, ``return_hold``, a post, a completion, and a change of
       the synchronized calibration flag
   * - ``dram_io``
     - ``u_return_gate``
     - ``dram_rclk`` after the scan multiplexer
     - a valid post FIFO head, a burst in progress and the buffer write
       (``head_valid | burst_active | rbuf_write``). Its output
       ``return_gated_clk`` clocks the beat assembly and completion
       registers directly, and the capture gate and the read-return buffer's
       port A write gates as the second level
   * - ``dram_io``
     - ``u_capture_gate``
     - ``return_gated_clk``
     - eight edges from the one that brings the slot counter to the start
       slot at the post FIFO head, and a calibration post at the head
   * - ``config_regs``
     - ``u_register_gate``
     - ``core_clk``
     - a configuration write, an error event, the strap sample and the end of
       a pulse
   * - ``mbist``
     - ``u_bist_gate``
     - ``core_clk``
     - BIST mode

Signals between units
---------------------

Command queue
~~~~~~~~~~~~~

``deframer`` to ``cmd_queue``:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``queue_push``
     - 1
     - one access to append this cycle
   * - ``queue_write``
     - 1
     - write (1) or read (0)
   * - ``queue_rank``
     - 1
     - rank
   * - ``queue_bank``
     - 2
     - bank
   * - ``queue_row``
     - 13
     - row
   * - ``queue_column``
     - 7
     - burst-aligned column
   * - ``queue_index``
     - 9
     - write sequence number, or read-return entry
   * - ``queue_flush``
     - 1
     - resynchronization: empty the queue
   * - ``queue_full``
     - 1
     - from the queue: a push now would be dropped

``cmd_queue`` to ``dram_sched``: ``head_valid``, ``head`` (the fields above
packed as one 33-bit entry ``{write, rank, bank, row, column, index}``),
``second_valid`` and ``second``, with ``head_data`` and ``second_data``, the
data marks of the two entries. From ``dram_sched``: ``pop_head`` and
``pop_second`` (at most one per cycle, driven in the core cycle with ``phase``
low).

``deframer`` to ``cmd_queue``: ``data_count`` (9 bits, *D*, which increments
the cycle after the write-data buffer write, so the entry is complete when
the queue sees it). Each queue entry keeps a data mark, set at the push or
in any later cycle in which (*D* - *n*) mod 512 lies in 1 to 255 for a write,
and moved with the entry. ``cmd_queue`` also drives ``data_entry_held``, high
while a marked write in the queue has *D* mod 512 = *n*, which blocks the
write-data buffer write of that frame. ``deframer`` to ``dram_sched``:
``data_count_clear`` with the resynchronization, which blocks write issue in
its cycle.

``dram_sched`` to ``amb_core``: ``sched_busy``, for the scheduler gate. It is
high whenever the scheduler has work (initialization, calibration,
``return_reset``, a valid head, an access, refresh or command in progress, a
post or a write-data read) and in the core cycle of each refresh tick, once every
eight SDRAM cycles. It has no ``phase`` term, because the command counter
and the refresh prescaler, which advance in every core cycle with ``phase``
low, are clocked by ``repeat_clk``.

Write-data buffer
~~~~~~~~~~~~~~~~~

``deframer`` writes: ``wbuf_write``, ``wbuf_write_entry`` (9), ``wbuf_write_data``
(64). ``dram_sched`` reads: ``wbuf_read``, ``wbuf_read_entry`` (9).
``wbuf_read`` is a one-cycle pulse in the core cycle after the write's
ACTIVATE issue. ``wdata_buf`` returns ``wbuf_read_data`` (64) from its
``DOUT`` registers two cycles after ``wbuf_read``, held until the next read.
``dram_io`` takes it. Macro *m* holds entry bit 8 = *m* / 2 and the high word
when *m* is odd.

SDRAM commands
~~~~~~~~~~~~~~

``dram_sched`` drives, for the next ``half_clk`` edge (changing only when
``phase`` is low): ``sd_cs_n`` (2), ``sd_ras_n``, ``sd_cas_n``, ``sd_we_n``,
``sd_ba`` (2), ``sd_addr`` (13), ``sd_dqm``, ``sd_cke``, ``sd_write_start``,
which marks a WRITE command, and ``sd_write_calibration``, which marks the
calibration WRITE. ``dram_io`` registers them on ``half_clk`` onto the pads.
At ``sd_write_start`` it copies ``wbuf_read_data``, or the calibration
pattern with ``sd_write_calibration``, into its beat register and drives the
eight beats on ``dram_dq_out`` with ``dram_dq_oe`` high, beat 0 with the
WRITE command.

Read posts and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~

``dram_sched`` to ``dram_io`` (core side of the post FIFO): ``post_valid``,
``post_slot`` (6), ``post_entry`` (9) and ``post_calibration`` (1), a
one-cycle pulse in the core cycle after the read's ACTIVATE issue.
``dram_io`` to the core: ``done_valid``, ``done_entry`` (9), out of the
completion FIFO, and ``calibrated`` (synchronized level, cleared by a
return-path reset), which goes to ``dram_sched`` and the status register.
``dram_sched`` keeps the command counter (6 bits, SDRAM cycles), and
``post_slot`` is the counter value at the ACTIVATE plus 1 + tRCD + CL.

``config_regs`` sends the ``return_reset`` pulse to both ``dram_sched``, which
stops issuing and recalibrates, and ``dram_io``, which stretches it into
``return_hold`` (sixteen core cycles). ``u_return_reset_sync``, clocked from
the ungated return clock, takes ``return_hold`` into its first stage, so it
asserts and releases the return domain reset on ``dram_rclk`` edges, and the
domain leaves reset while the return clock gate is closed. ``rst_n`` and the
BIST select assert it at once.

``dram_io`` also synchronizes the return domain's calibration flag on the
falling core edge and gives ``calibrated_lead``, set with ``calibrated``
when the flag arrived in the first half of the core cycle. ``dram_sched``
counts core cycles from the calibration read's ACTIVATE to ``calibrated``,
and with ``calibrated_lead`` sets ``long_return`` when the count exceeds
4 × (tRCD + CL) + 50 half cycles. ``long_return`` adds one cycle to the
READ-to-WRITE spacing.

``nb_framer`` owns the completion table. It clears a flag on a
``release_push`` of a read, with ``release_entry``, and sets one on
``done_valid`` with ``done_entry``.

Read-return buffer
~~~~~~~~~~~~~~~~~~

``dram_io`` writes port A on ``return_gated_clk``: ``rbuf_write``, ``rbuf_write_high``
(0 for the low word of beats 0 to 3, 1 for the high word), ``rbuf_write_entry``
(9) and ``rbuf_write_data`` (32). ``nb_framer`` reads port B with
``rbuf_read`` and ``rbuf_read_entry`` (9), and ``rdata_buf`` returns
``rbuf_read_data`` (64) from its ``DOUT`` registers two cycles later.

Memory BIST
~~~~~~~~~~~

``mbist`` drives both buffers with ``bist_write``, ``bist_read``,
``bist_address`` (8) and ``bist_pattern`` (1, copied to all 32 bits at each
macro). ``bist_active`` (the loaded ``bist_en``, low in scan mode) goes to
every macro's ``A_BIST_EN`` and ``B_BIST_EN`` as ``bist_mode``. Each buffer
returns its four ``DOUT`` registers to ``mbist`` as ``wbuf_macro_data`` and
``rbuf_macro_data`` (128), macro *m* at bits 32\ *m* + 31 to 32\ *m*.

Releases
~~~~~~~~

``deframer`` to ``nb_framer``: ``release_push``, ``release_config`` (1 for a
configuration read), ``release_entry`` (9) and ``release_address`` (8, the
register of a configuration read). ``nb_framer`` computes the release frame
from the northbound frame number (``nb_frame``, 6 bits, and
``nb_frame_boundary`` from ``nb_merge``) and ``read_latency``. It answers
configuration reads through ``config_read_address`` and
``config_read_data`` of ``config_regs``. It reports ``read_not_ready``. Its
``busy`` output opens the south gate and is high while a frame is being built
or waits for its boundary, and at ``nb_frame_boundary`` while the release
list holds an entry.

``nb_framer`` to ``nb_merge``: ``local_valid`` (a frame is ready for the
boundary that comes next) and ``local_frame`` (84 bits). ``nb_merge`` returns
``local_taken`` at that boundary and reports ``busy_slot``.

Link path
~~~~~~~~~

Each ``link_rx`` gives the core side ``ui_valid``, ``ui_data`` (7),
``ui_start`` (the frame-start flag of the head entry), ``first_start`` (the
first start after a core reset), ``started`` and ``reading``, and takes
``read_enable`` from the retrain control and ``boundary_next`` from its
repeat stage. ``reading`` is the ``sb_trained`` or ``nb_trained`` status.

``sb_repeat`` gives ``repeat_data`` (7), ``repeat_index`` (4) and
``repeat_strobe`` to ``deframer``, ``repeat_data`` to ``u_sb_tx``, and
``index_next`` and ``frame_next`` to ``nb_merge``, which follows them as the
last module. ``nb_merge`` gives ``next_data`` (7) to ``u_nb_tx``. Both report
``alignment_error``, and ``amb_core`` combines the two into one event. Each
unit holds its alignment flag on ``repeat_clk`` for two core cycles and
drives ``alignment_error`` as that flag and ``phase``, so the event lasts one
core cycle.

Configuration
~~~~~~~~~~~~~

``deframer`` to ``config_regs``: ``config_write``, ``config_address`` (8) and
``config_data`` (32). ``config_regs`` samples ``module_id`` into
``module_number`` and outputs the register fields by name (``last_module``,
``read_latency``, ``cas_latency``, ``t_rcd``, ``t_rp``, ``t_wr``, ``t_rfc``,
``refresh_interval``), and one-cycle pulses ``nb_train``, ``retrain_sb``,
``retrain_nb`` and ``return_reset``. Error events arrive as one-cycle pulses
named after their counters (*Fling-AMB interface*, Registers). The status
inputs are ``sb_trained``, ``nb_trained``, ``sdram_ready``, ``calibrated`` and
``drop_state``.

The eleven counters share one 16-bit saturating subtractor, because only one
address is written per cycle. Its operand is the counter that
``config_address`` selects (the address less 0x08), and it takes
``config_data[15:0]`` from it. With ``config_data[16]`` low the result is 0.
Otherwise it is the difference, held at 0 on a borrow and at 0xFFFF when the
operand is 0xFFFF and the value is not. On ``config_write`` the addressed
counter loads that result, plus one if its own event is high in the cycle
and the result is below 0xFFFF. Without a write a counter counts its event
up to 0xFFFF as before. The subtractor is combinational, so no register is
added, and the counters stay behind ``u_register_gate``, which opens for a
configuration write and for an error event.

The subtractor is two 17-bit adders side by side after the counter select:
one adds the negated value (the difference, whose bit 16 is the borrow),
the other the negated value plus one (the difference plus one, for an event
in the write cycle). Both addends come from ``config_data`` alone, in
parallel with the select, so no increment follows the subtraction. A
difference of 0xFFFF needs a count of 0xFFFF and a value of 0, which the
saturation case takes, so the difference plus one never wraps. The first
form, an increment after the saturated difference, was about 30 gates deep
and missed setup by 2.8 ns on the base's layout before routing.

The version field of the identity register is a constant of the read
multiplexer. It reaches the payload register of ``nb_framer`` when a
configuration answer is built, so a change of the version changes registers
outside ``config_regs`` too.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - contents
   * - ``amb_clock_gate``
     - ``sg13g2_slgcp_1`` (enable, test enable)
   * - ``amb_clock_mux``
     - ``sg13g2_mux2_2`` on a clock
   * - ``amb_sync``
     - two-flop synchronizer
   * - ``amb_reset_sync``
     - reset synchronizer, asynchronous assertion, two-flop release, scan bypass
   * - ``amb_sram``
     - one ``RM_IHPSG13_2P_256x32_c2_bm_bist``, port A writing only and port
       B reading only in both modes, ``A_DLY`` and ``B_DLY`` tied high, each
       port's ``CLK`` and ``BIST_CLK`` on one net
