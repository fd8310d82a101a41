// Fling-AMB core
module amb_core #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic        ref_clk,
  input  logic        rst_n,
  input  logic [2:0]  module_id,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_en,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic        sb_rx_clk,
  input  logic [6:0]  sb_rx_data,
  output logic        sb_tx_clk,
  output logic [6:0]  sb_tx_data,
  input  logic        nb_rx_clk,
  input  logic [6:0]  nb_rx_data,
  output logic        nb_tx_clk,
  output logic [6:0]  nb_tx_data,
  output logic        dram_clk,
  output logic        dram_cke,
  output logic [1:0]  dram_cs_n,
  output logic        dram_ras_n,
  output logic        dram_cas_n,
  output logic        dram_we_n,
  output logic [1:0]  dram_ba,
  output logic [12:0] dram_addr,
  output logic        dram_dqm,
  input  logic        dram_rclk,
  input  logic [7:0]  dram_dq_in,
  output logic [7:0]  dram_dq_out,
  output logic        dram_dq_oe
);

  localparam logic [2:0] RETRAIN_HOLD_CYCLES = 3'd7;

  // Clocks and resets
  logic         core_clk;
  logic         half_clk;
  logic         repeat_clk;
  logic         north_clk;
  logic         south_clk;
  logic         sched_clk;
  logic         sb_clk;
  logic         nb_clk;
  logic         return_clk;
  logic         return_gated_clk;
  logic         rbuf_write_clk;
  logic         phase;
  logic         half_enable;
  logic         repeat_enable;
  logic         scan_shift;
  logic         north_enable;
  logic         south_enable;
  logic         sched_enable;
  logic         sched_busy;
  logic         wbuf_read_q1;
  logic         wbuf_read_q2;
  logic         core_rst_n;
  logic         func_rst_n;
  logic         sb_rst_n;
  logic         nb_rst_n;
  logic         return_rst_n;
  logic         bist_mode;
  logic         bist_active;

  // Retrain control
  logic         retrain_clk;
  logic         retrain_enable;
  logic         sb_retrain_pending;
  logic         sb_retrain_hold;
  logic [2:0]   sb_retrain_count;
  logic         sb_stop_now;
  logic         sb_read_enable;
  logic         nb_retrain_pending;
  logic         nb_retrain_hold;
  logic [2:0]   nb_retrain_count;
  logic         nb_stop_now;
  logic         nb_read_enable;

  // Southbound path
  logic         sb_ui_valid;
  logic [6:0]   sb_ui_data;
  logic         sb_ui_start;
  logic         sb_first_start;
  logic         sb_started;
  logic         sb_reading;
  logic         sb_boundary_next;
  logic [3:0]   sb_index_next;
  logic [5:0]   sb_frame_next;
  logic [6:0]   sb_repeat_data;
  logic [3:0]   sb_repeat_index;
  logic         sb_repeat_strobe;
  logic         sb_alignment_error;

  // Northbound path
  logic         nb_ui_valid;
  logic [6:0]   nb_ui_data;
  logic         nb_ui_start;
  logic         nb_first_start;
  logic         nb_started;
  logic         nb_reading;
  logic         nb_boundary_next;
  logic [6:0]   nb_next_data;
  logic [5:0]   nb_frame;
  logic         nb_frame_boundary;
  logic         nb_alignment_error;
  logic         local_valid;
  logic [83:0]  local_frame;
  logic         local_taken;
  logic         busy_slot;

  // Command queue
  logic         queue_push;
  logic         queue_write;
  logic         queue_rank;
  logic [1:0]   queue_bank;
  logic [12:0]  queue_row;
  logic [6:0]   queue_column;
  logic [8:0]   queue_index;
  logic         queue_flush;
  logic         command_check;
  logic         data_check;
  logic         queue_full;
  logic         head_valid;
  logic [32:0]  head;
  logic         second_valid;
  logic [32:0]  second;
  logic         pop_head;
  logic         pop_second;
  logic [8:0]   data_count;
  logic         data_count_clear;

  // Write-data buffer
  logic         wbuf_write;
  logic [8:0]   wbuf_write_entry;
  logic [63:0]  wbuf_write_data;
  logic         wbuf_read;
  logic [8:0]   wbuf_read_entry;
  logic [63:0]  wbuf_read_data;
  logic [127:0] wbuf_macro_data;

  // SDRAM commands
  logic [1:0]   sd_cs_n;
  logic         sd_ras_n;
  logic         sd_cas_n;
  logic         sd_we_n;
  logic [1:0]   sd_ba;
  logic [12:0]  sd_addr;
  logic         sd_dqm;
  logic         sd_cke;
  logic         sd_write_start;
  logic         sd_write_calibration;

  // Read posts, completions and the read-return buffer
  logic         post_valid;
  logic [5:0]   post_slot;
  logic [8:0]   post_entry;
  logic         post_calibration;
  logic         done_valid;
  logic [8:0]   done_entry;
  logic         calibrated;
  logic         return_hold;
  logic         rbuf_write;
  logic         rbuf_write_high;
  logic [8:0]   rbuf_write_entry;
  logic [31:0]  rbuf_write_data;
  logic         rbuf_read;
  logic [8:0]   rbuf_read_entry;
  logic [63:0]  rbuf_read_data;
  logic [127:0] rbuf_macro_data;

  // Releases and configuration
  logic         release_push;
  logic         release_config;
  logic [8:0]   release_entry;
  logic [7:0]   release_address;
  logic         framer_busy;
  logic         config_write;
  logic [7:0]   config_address;
  logic [31:0]  config_data;
  logic [7:0]   config_read_address;
  logic [31:0]  config_read_data;
  logic [2:0]   module_number;
  logic         last_module;
  logic         nb_train;
  logic [4:0]   read_latency;
  logic [1:0]   cas_latency;
  logic [2:0]   t_rcd;
  logic [2:0]   t_rp;
  logic [2:0]   t_wr;
  logic [3:0]   t_rfc;
  logic [9:0]   refresh_interval;
  logic         retrain_sb;
  logic         retrain_nb;
  logic         return_reset;
  logic         sdram_ready;
  logic         drop_state;

  // Error events
  logic         idle_crc_error;
  logic         command_crc_error;
  logic         write_data_crc_error;
  logic         config_crc_error;
  logic         unknown_frame;
  logic         tag_mismatch;
  logic         queue_full_drop;
  logic         second_read_drop;
  logic         read_not_ready;
  logic         alignment_error;

  // BIST
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_address;
  logic         bist_pattern;

  assign core_clk = ref_clk;
  assign scan_shift = test_mode & scan_en;

  // Give every domain ref_clk in scan mode
  amb_clock_mux u_sb_clock_mux (
    .clk0    (sb_rx_clk),
    .clk1    (ref_clk),
    .select  (test_mode),
    .clk_out (sb_clk)
  );

  amb_clock_mux u_nb_clock_mux (
    .clk0    (nb_rx_clk),
    .clk1    (ref_clk),
    .select  (test_mode),
    .clk_out (nb_clk)
  );

  amb_clock_mux u_return_clock_mux (
    .clk0    (dram_rclk),
    .clk1    (ref_clk),
    .select  (test_mode),
    .clk_out (return_clk)
  );

  // Clock the read-return buffer's port A from the core clock in BIST and
  // from the gated return clock of dram_io otherwise
  amb_clock_mux u_rbuf_clock_mux (
    .clk0    (return_gated_clk),
    .clk1    (core_clk),
    .select  (bist_active),
    .clk_out (rbuf_write_clk)
  );

  // Release the core reset through its synchronizer
  amb_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  // Load the BIST mode only during reset. The register has no reset of its
  // own, because it must capture bist_en while every reset is asserted.
  // half_clk runs on every core edge during the core reset, so it gives the
  // register every edge on which it loads.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge half_clk) begin
    if (!core_rst_n) begin
      bist_mode <= bist_en;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  assign bist_active = bist_mode & ~test_mode;

  // Hold the functional logic in reset while BIST runs
  assign func_rst_n = core_rst_n & ~bist_active;

  // Release each receive and return domain through its own synchronizer
  amb_reset_sync u_sb_reset_sync (
    .clk         (sb_clk),
    .async_rst_n (rst_n & ~sb_retrain_hold & ~bist_active),
    .test_mode   (test_mode),
    .sync_rst_n  (sb_rst_n)
  );

  amb_reset_sync u_nb_reset_sync (
    .clk         (nb_clk),
    .async_rst_n (rst_n & ~nb_retrain_hold & ~bist_active),
    .test_mode   (test_mode),
    .sync_rst_n  (nb_rst_n)
  );

  amb_reset_sync u_return_reset_sync (
    .clk         (return_clk),
    .async_rst_n (rst_n & ~return_hold & ~bist_active),
    .test_mode   (test_mode),
    .sync_rst_n  (return_rst_n)
  );

  // Toggle the phase flop that enables half_clk
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Run half_clk on every core edge during reset, so that its registers
  // take their reset values even where a simulator sees no reset edge
  assign half_enable = phase | ~core_rst_n;

  amb_clock_gate u_half_gate (
    .clk         (core_clk),
    .enable      (half_enable),
    .test_enable (scan_shift),
    .gated_clk   (half_clk)
  );

  // Run repeat_clk on the other core edges, and on every edge during reset
  assign repeat_enable = ~phase | ~core_rst_n;

  amb_clock_gate u_repeat_gate (
    .clk         (core_clk),
    .enable      (repeat_enable),
    .test_enable (scan_shift),
    .gated_clk   (repeat_clk)
  );

  // Keep the write-data buffer clocked until its read data is registered
  always_ff @(posedge north_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wbuf_read_q1 <= 1'b0;
      wbuf_read_q2 <= 1'b0;
    end else begin
      wbuf_read_q1 <= wbuf_read;
      wbuf_read_q2 <= wbuf_read_q1;
    end
  end

  // Open the branch gates from the deframer's check-stage registers rather
  // than from its push, release and write strobes. A branch gate is clocked
  // about 2 ns before the deframer, and the strobes, which pass the command
  // decode and the queue state, missed that window. Each check flag is high
  // in every cycle of the strobes that it replaces.
  assign north_enable = bist_active | data_check | wbuf_read | wbuf_read_q1 | wbuf_read_q2;
  assign south_enable = bist_active | framer_busy | command_check | done_valid;
  assign sched_enable = sched_busy | command_check;

  // Gate the north band, the south band and the scheduler
  amb_clock_gate u_north_gate (
    .clk         (core_clk),
    .enable      (north_enable),
    .test_enable (scan_shift),
    .gated_clk   (north_clk)
  );

  amb_clock_gate u_south_gate (
    .clk         (core_clk),
    .enable      (south_enable),
    .test_enable (scan_shift),
    .gated_clk   (south_clk)
  );

  amb_clock_gate u_sched_gate (
    .clk         (core_clk),
    .enable      (sched_enable),
    .test_enable (scan_shift),
    .gated_clk   (sched_clk)
  );

  // Retrain: stop reading at the next frame boundary, send idle frames, hold
  // the receive domain in reset for eight cycles, then let it train again
  // Clock the retrain state only for a request or a retrain in progress
  assign retrain_enable = retrain_sb | sb_retrain_pending | sb_retrain_hold
                        | retrain_nb | nb_retrain_pending | nb_retrain_hold;

  amb_clock_gate u_retrain_gate (
    .clk         (core_clk),
    .enable      (retrain_enable),
    .test_enable (scan_shift),
    .gated_clk   (retrain_clk)
  );

  assign sb_stop_now = sb_retrain_pending & sb_boundary_next & ~phase;
  assign sb_read_enable = ~(sb_retrain_hold | sb_stop_now);

  always_ff @(posedge retrain_clk or negedge func_rst_n) begin
    if (!func_rst_n) begin
      sb_retrain_pending <= 1'b0;
      sb_retrain_hold <= 1'b0;
      sb_retrain_count <= '0;
    end else if (sb_stop_now) begin
      sb_retrain_pending <= 1'b0;
      sb_retrain_hold <= 1'b1;
      sb_retrain_count <= RETRAIN_HOLD_CYCLES;
    end else if (sb_retrain_hold) begin
      if (sb_retrain_count == '0) begin
        sb_retrain_hold <= 1'b0;
      end else begin
        sb_retrain_count <= sb_retrain_count - 3'd1;
      end
    end else if (retrain_sb) begin
      sb_retrain_pending <= 1'b1;
    end
  end

  assign nb_stop_now = nb_retrain_pending & nb_boundary_next & ~phase;
  assign nb_read_enable = ~(nb_retrain_hold | nb_stop_now);

  always_ff @(posedge retrain_clk or negedge func_rst_n) begin
    if (!func_rst_n) begin
      nb_retrain_pending <= 1'b0;
      nb_retrain_hold <= 1'b0;
      nb_retrain_count <= '0;
    end else if (nb_stop_now) begin
      nb_retrain_pending <= 1'b0;
      nb_retrain_hold <= 1'b1;
      nb_retrain_count <= RETRAIN_HOLD_CYCLES;
    end else if (nb_retrain_hold) begin
      if (nb_retrain_count == '0) begin
        nb_retrain_hold <= 1'b0;
      end else begin
        nb_retrain_count <= nb_retrain_count - 3'd1;
      end
    end else if (retrain_nb) begin
      nb_retrain_pending <= 1'b1;
    end
  end

  // Southbound receive, repeat and transmit
  link_rx u_sb_rx (
    .rx_clk        (sb_clk),
    .rx_rst_n      (sb_rst_n),
    .rx_data       (sb_rx_data),
    .test_enable   (scan_shift),
    .core_clk      (core_clk),
    .half_clk      (half_clk),
    .repeat_clk    (repeat_clk),
    .core_rst_n    (func_rst_n),
    .phase         (phase),
    .read_enable   (sb_read_enable),
    .boundary_next (sb_boundary_next),
    .ui_valid      (sb_ui_valid),
    .ui_data       (sb_ui_data),
    .ui_start      (sb_ui_start),
    .first_start   (sb_first_start),
    .started       (sb_started),
    .reading       (sb_reading)
  );

  sb_repeat u_sb_repeat (
    .repeat_clk      (repeat_clk),
    .core_rst_n      (func_rst_n),
    .phase           (phase),
    .ui_valid        (sb_ui_valid),
    .ui_data         (sb_ui_data),
    .ui_start        (sb_ui_start),
    .first_start     (sb_first_start),
    .started         (sb_started),
    .boundary_next   (sb_boundary_next),
    .index_next      (sb_index_next),
    .frame_next      (sb_frame_next),
    .repeat_data     (sb_repeat_data),
    .repeat_index    (sb_repeat_index),
    .repeat_strobe   (sb_repeat_strobe),
    .alignment_error (sb_alignment_error)
  );

  link_tx u_sb_tx (
    .core_clk    (core_clk),
    .half_clk    (half_clk),
    .clock_rst_n (core_rst_n),
    .core_rst_n  (func_rst_n),
    .phase       (phase),
    .next_data   (sb_repeat_data),
    .tx_clk      (sb_tx_clk),
    .tx_data     (sb_tx_data)
  );

  // Northbound receive, merge and transmit
  link_rx u_nb_rx (
    .rx_clk        (nb_clk),
    .rx_rst_n      (nb_rst_n),
    .rx_data       (nb_rx_data),
    .test_enable   (scan_shift),
    .core_clk      (core_clk),
    .half_clk      (half_clk),
    .repeat_clk    (repeat_clk),
    .core_rst_n    (func_rst_n),
    .phase         (phase),
    .read_enable   (nb_read_enable),
    .boundary_next (nb_boundary_next),
    .ui_valid      (nb_ui_valid),
    .ui_data       (nb_ui_data),
    .ui_start      (nb_ui_start),
    .first_start   (nb_first_start),
    .started       (nb_started),
    .reading       (nb_reading)
  );

  nb_merge u_nb_merge (
    .core_clk          (core_clk),
    .half_clk          (half_clk),
    .repeat_clk        (repeat_clk),
    .core_rst_n        (func_rst_n),
    .test_enable       (scan_shift),
    .phase             (phase),
    .ui_valid          (nb_ui_valid),
    .ui_data           (nb_ui_data),
    .ui_start          (nb_ui_start),
    .first_start       (nb_first_start),
    .started           (nb_started),
    .last_module       (last_module),
    .nb_train          (nb_train),
    .sb_index_next     (sb_index_next),
    .sb_frame_next     (sb_frame_next),
    .local_valid       (local_valid),
    .local_frame       (local_frame),
    .local_taken       (local_taken),
    .boundary_next     (nb_boundary_next),
    .next_data         (nb_next_data),
    .nb_frame          (nb_frame),
    .nb_frame_boundary (nb_frame_boundary),
    .busy_slot         (busy_slot),
    .alignment_error   (nb_alignment_error)
  );

  link_tx u_nb_tx (
    .core_clk    (core_clk),
    .half_clk    (half_clk),
    .clock_rst_n (core_rst_n),
    .core_rst_n  (func_rst_n),
    .phase       (phase),
    .next_data   (nb_next_data),
    .tx_clk      (nb_tx_clk),
    .tx_data     (nb_tx_data)
  );

  assign alignment_error = sb_alignment_error | nb_alignment_error;

  // Frame check and command decode
  deframer u_deframer (
    .clk                  (core_clk),
    .half_clk             (half_clk),
    .rst_n                (func_rst_n),
    .test_enable          (scan_shift),
    .module_id            (module_number),
    .ui_data              (sb_repeat_data),
    .ui_index             (sb_repeat_index),
    .ui_strobe            (sb_repeat_strobe),
    .queue_push           (queue_push),
    .queue_write          (queue_write),
    .queue_rank           (queue_rank),
    .queue_bank           (queue_bank),
    .queue_row            (queue_row),
    .queue_column         (queue_column),
    .queue_index          (queue_index),
    .queue_flush          (queue_flush),
    .queue_full           (queue_full),
    .command_check        (command_check),
    .data_check           (data_check),
    .data_count           (data_count),
    .data_count_clear     (data_count_clear),
    .wbuf_write           (wbuf_write),
    .wbuf_write_entry     (wbuf_write_entry),
    .wbuf_write_data      (wbuf_write_data),
    .release_push         (release_push),
    .release_config       (release_config),
    .release_entry        (release_entry),
    .release_address      (release_address),
    .config_write         (config_write),
    .config_address       (config_address),
    .config_data          (config_data),
    .drop_state           (drop_state),
    .idle_crc_error       (idle_crc_error),
    .command_crc_error    (command_crc_error),
    .write_data_crc_error (write_data_crc_error),
    .config_crc_error     (config_crc_error),
    .unknown_frame        (unknown_frame),
    .tag_mismatch         (tag_mismatch),
    .queue_full_drop      (queue_full_drop),
    .second_read_drop     (second_read_drop)
  );

  // Command queue and scheduler behind the scheduler gate
  cmd_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_cmd_queue (
    .clk          (sched_clk),
    .rst_n        (func_rst_n),
    .queue_push   (queue_push),
    .queue_write  (queue_write),
    .queue_rank   (queue_rank),
    .queue_bank   (queue_bank),
    .queue_row    (queue_row),
    .queue_column (queue_column),
    .queue_index  (queue_index),
    .queue_flush  (queue_flush),
    .queue_full   (queue_full),
    .head_valid   (head_valid),
    .head         (head),
    .second_valid (second_valid),
    .second       (second),
    .pop_head     (pop_head),
    .pop_second   (pop_second)
  );

  dram_sched u_dram_sched (
    .clk                  (sched_clk),
    .repeat_clk           (repeat_clk),
    .rst_n                (func_rst_n),
    .test_enable          (scan_shift),
    .phase                (phase),
    .head_valid           (head_valid),
    .head                 (head),
    .second_valid         (second_valid),
    .second               (second),
    .pop_head             (pop_head),
    .pop_second           (pop_second),
    .data_count           (data_count),
    .data_count_clear     (data_count_clear),
    .cas_latency          (cas_latency),
    .t_rcd                (t_rcd),
    .t_rp                 (t_rp),
    .t_wr                 (t_wr),
    .t_rfc                (t_rfc),
    .refresh_interval     (refresh_interval),
    .return_reset         (return_reset),
    .wbuf_read            (wbuf_read),
    .wbuf_read_entry      (wbuf_read_entry),
    .sd_cs_n              (sd_cs_n),
    .sd_ras_n             (sd_ras_n),
    .sd_cas_n             (sd_cas_n),
    .sd_we_n              (sd_we_n),
    .sd_ba                (sd_ba),
    .sd_addr              (sd_addr),
    .sd_dqm               (sd_dqm),
    .sd_cke               (sd_cke),
    .sd_write_start       (sd_write_start),
    .sd_write_calibration (sd_write_calibration),
    .post_valid           (post_valid),
    .post_slot            (post_slot),
    .post_entry           (post_entry),
    .post_calibration     (post_calibration),
    .calibrated           (calibrated),
    .sdram_ready          (sdram_ready),
    .sched_busy           (sched_busy)
  );

  // SDRAM pins and read return
  dram_io u_dram_io (
    .core_clk             (core_clk),
    .half_clk             (half_clk),
    .dram_rclk            (return_clk),
    .clock_rst_n          (core_rst_n),
    .core_rst_n           (func_rst_n),
    .return_rst_n         (return_rst_n),
    .test_enable          (scan_shift),
    .phase                (phase),
    .sd_cs_n              (sd_cs_n),
    .sd_ras_n             (sd_ras_n),
    .sd_cas_n             (sd_cas_n),
    .sd_we_n              (sd_we_n),
    .sd_ba                (sd_ba),
    .sd_addr              (sd_addr),
    .sd_dqm               (sd_dqm),
    .sd_cke               (sd_cke),
    .sd_write_start       (sd_write_start),
    .sd_write_calibration (sd_write_calibration),
    .wbuf_read_data       (wbuf_read_data),
    .dram_clk             (dram_clk),
    .dram_cke             (dram_cke),
    .dram_cs_n            (dram_cs_n),
    .dram_ras_n           (dram_ras_n),
    .dram_cas_n           (dram_cas_n),
    .dram_we_n            (dram_we_n),
    .dram_ba              (dram_ba),
    .dram_addr            (dram_addr),
    .dram_dqm             (dram_dqm),
    .dram_dq_in           (dram_dq_in),
    .dram_dq_out          (dram_dq_out),
    .dram_dq_oe           (dram_dq_oe),
    .post_valid           (post_valid),
    .post_slot            (post_slot),
    .post_entry           (post_entry),
    .post_calibration     (post_calibration),
    .done_valid           (done_valid),
    .done_entry           (done_entry),
    .calibrated           (calibrated),
    .return_reset         (return_reset),
    .return_hold          (return_hold),
    .return_gated_clk     (return_gated_clk),
    .rbuf_write           (rbuf_write),
    .rbuf_write_high      (rbuf_write_high),
    .rbuf_write_entry     (rbuf_write_entry),
    .rbuf_write_data      (rbuf_write_data)
  );

  // Write-data buffer in the north band
  wdata_buf u_wdata_buf (
    .clk              (north_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .wbuf_write       (wbuf_write),
    .wbuf_write_entry (wbuf_write_entry),
    .wbuf_write_data  (wbuf_write_data),
    .wbuf_read        (wbuf_read),
    .wbuf_read_entry  (wbuf_read_entry),
    .wbuf_read_data   (wbuf_read_data),
    .bist_mode        (bist_active),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_pattern     (bist_pattern),
    .wbuf_macro_data  (wbuf_macro_data)
  );

  // Read-return buffer in the south band
  rdata_buf u_rdata_buf (
    .write_clk        (rbuf_write_clk),
    .clk              (south_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .rbuf_write       (rbuf_write),
    .rbuf_write_high  (rbuf_write_high),
    .rbuf_write_entry (rbuf_write_entry),
    .rbuf_write_data  (rbuf_write_data),
    .rbuf_read        (rbuf_read),
    .rbuf_read_entry  (rbuf_read_entry),
    .rbuf_read_data   (rbuf_read_data),
    .bist_mode        (bist_active),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_pattern     (bist_pattern),
    .rbuf_macro_data  (rbuf_macro_data)
  );

  nb_framer u_nb_framer (
    .clk                 (south_clk),
    .rst_n               (func_rst_n),
    .test_enable         (scan_shift),
    .module_number       (module_number),
    .read_latency        (read_latency),
    .release_push        (release_push),
    .release_config      (release_config),
    .release_entry       (release_entry),
    .release_address     (release_address),
    .done_valid          (done_valid),
    .done_entry          (done_entry),
    .rbuf_read           (rbuf_read),
    .rbuf_read_entry     (rbuf_read_entry),
    .rbuf_read_data      (rbuf_read_data),
    .config_read_address (config_read_address),
    .config_read_data    (config_read_data),
    .nb_frame            (nb_frame),
    .nb_frame_boundary   (nb_frame_boundary),
    .local_valid         (local_valid),
    .local_frame         (local_frame),
    .local_taken         (local_taken),
    .read_not_ready      (read_not_ready),
    .busy                (framer_busy)
  );

  // Registers
  config_regs u_config_regs (
    .clk                  (core_clk),
    .rst_n                (func_rst_n),
    .test_enable          (scan_shift),
    .module_id            (module_id),
    .config_write         (config_write),
    .config_address       (config_address),
    .config_data          (config_data),
    .config_read_address  (config_read_address),
    .config_read_data     (config_read_data),
    .module_number        (module_number),
    .last_module          (last_module),
    .nb_train             (nb_train),
    .read_latency         (read_latency),
    .cas_latency          (cas_latency),
    .t_rcd                (t_rcd),
    .t_rp                 (t_rp),
    .t_wr                 (t_wr),
    .t_rfc                (t_rfc),
    .refresh_interval     (refresh_interval),
    .retrain_sb           (retrain_sb),
    .retrain_nb           (retrain_nb),
    .return_reset         (return_reset),
    .sb_trained           (sb_reading),
    .nb_trained           (nb_reading),
    .sdram_ready          (sdram_ready),
    .calibrated           (calibrated),
    .drop_state           (drop_state),
    .idle_crc_error       (idle_crc_error),
    .command_crc_error    (command_crc_error),
    .write_data_crc_error (write_data_crc_error),
    .config_crc_error     (config_crc_error),
    .unknown_frame        (unknown_frame),
    .tag_mismatch         (tag_mismatch),
    .queue_full_drop      (queue_full_drop),
    .second_read_drop     (second_read_drop),
    .read_not_ready       (read_not_ready),
    .busy_slot            (busy_slot),
    .alignment_error      (alignment_error)
  );

  // Memory BIST
  mbist u_mbist (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_shift),
    .bist_mode       (bist_active),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_pattern    (bist_pattern),
    .wbuf_macro_data (wbuf_macro_data),
    .rbuf_macro_data (rbuf_macro_data),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

endmodule
