// Fling-AMB top-level testbench
`timescale 1ns/1ps

module amb_tb;
  import amb_model_pkg::*;

  // chip pins
  logic        ref_clk = 0;
  logic        rst_n = 0;
  logic [2:0]  module_id = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic        bist_en = 0;
  wire         bist_done;
  wire         bist_fail;
  logic        sb_rx_clk = 0;
  logic [6:0]  sb_rx_data = 0;
  wire         sb_tx_clk;
  wire  [6:0]  sb_tx_data;
  logic        nb_rx_clk = 0;
  logic [6:0]  nb_rx_data = 0;
  wire         nb_tx_clk;
  wire  [6:0]  nb_tx_data;
  wire         dram_clk;
  wire         dram_cke;
  wire  [1:0]  dram_cs_n;
  wire         dram_ras_n;
  wire         dram_cas_n;
  wire         dram_we_n;
  wire  [1:0]  dram_ba;
  wire  [12:0] dram_addr;
  wire         dram_dqm;
  logic        dram_rclk = 0;
  wire  [7:0]  dram_dq;

  amb_chip dut (
    .ref_clk(ref_clk),
    .rst_n(rst_n),
    .module_id(module_id),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_en(bist_en),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .sb_rx_clk(sb_rx_clk),
    .sb_rx_data(sb_rx_data),
    .sb_tx_clk(sb_tx_clk),
    .sb_tx_data(sb_tx_data),
    .nb_rx_clk(nb_rx_clk),
    .nb_rx_data(nb_rx_data),
    .nb_tx_clk(nb_tx_clk),
    .nb_tx_data(nb_tx_data),
    .dram_clk(dram_clk),
    .dram_cke(dram_cke),
    .dram_cs_n(dram_cs_n),
    .dram_ras_n(dram_ras_n),
    .dram_cas_n(dram_cas_n),
    .dram_we_n(dram_we_n),
    .dram_ba(dram_ba),
    .dram_addr(dram_addr),
    .dram_dqm(dram_dqm),
    .dram_rclk(dram_rclk),
    .dram_dq(dram_dq)
  );

  // run settings
  string test_name = "workload";
  real period = 7.27;
  real frame_time;
  real sb_phase = 3.1;
  real nb_phase = 9.7;
  real sb_move = 0;
  real nb_move = 0;
  event sb_moved;
  event nb_moved;
  real sb_delay = 1.0;
  real nb_delay = 1.0;
  int sb_skew[7] = '{default: 0};
  int nb_skew[7] = '{default: 0};
  real return_delay = 4.0;
  bit rx_clocks_stopped = 0;
  bit downstream = 1;
  int dut_id = 2;
  int ds_id = 3;
  real watchdog_us = 400.0;

  int errors = 0;
  int checked_frames = 0;
  int checked_answers = 0;
  int missed_answers = 0;

  amb_model dut_model;
  amb_model ds_model;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %.1f ns: %s", $realtime, message);
  endfunction

  function automatic real now_ns();
    return $realtime;
  endfunction

  //--------------------------------------------------------------------------
  // SDRAM and return path
  //--------------------------------------------------------------------------

  logic sdram_active = 0;
  wire sdram_drive_enable;
  wire [7:0] sdram_drive_data;
  logic return_enable = 0;
  logic [7:0] return_data = 0;

  sdram_model sdram (
    .clk(dram_clk),
    .cke(dram_cke),
    .cs_n(dram_cs_n),
    .ras_n(dram_ras_n),
    .cas_n(dram_cas_n),
    .we_n(dram_we_n),
    .ba(dram_ba),
    .addr(dram_addr),
    .dqm(dram_dqm),
    .dq(dram_dq),
    .active(sdram_active),
    .drive_enable(sdram_drive_enable),
    .drive_data(sdram_drive_data)
  );

  // Delay the SDRAM clock and read data by the board's return delay. The
  // values are queued with their due times, because a delayed assignment
  // would take its value when the delay ends.
  typedef struct {
    realtime due;
    logic clock;
    logic enable;
    logic [7:0] data;
  } return_event_t;
  return_event_t return_events[$];

  always @(dram_clk or sdram_drive_enable or sdram_drive_data) begin
    return_events.push_back('{now_ns() + return_delay, dram_clk, sdram_drive_enable, sdram_drive_data});
  end

  initial forever begin
    return_event_t item;
    wait (return_events.size() > 0);
    if (return_events[0].due > now_ns()) #(return_events[0].due - now_ns());
    item = return_events.pop_front();
    dram_rclk = item.clock;
    return_enable = item.enable;
    return_data = item.data;
  end
  assign dram_dq = return_enable ? return_data : 8'bz;

  //--------------------------------------------------------------------------
  // Link transmitters: host southbound, downstream module northbound
  //--------------------------------------------------------------------------

  typedef enum int {
    SEND_ZERO,
    SEND_TRAINING,
    SEND_IDLE
  } send_mode_e;

  typedef struct {
    int index;
    frame_t frame;
    realtime start;
  } sent_t;

  send_mode_e host_mode = SEND_ZERO;
  frame_t host_queue[$];
  int host_frame = -1;
  int host_ui = 11;
  frame_t host_current = 0;
  logic [6:0] host_history[3] = '{default: 0};
  sent_t host_log[$];
  realtime host_time0 = 0;
  bit dut_listening = 0;
  event host_frame_event;

  send_mode_e ds_mode = SEND_ZERO;
  int ds_training_left = 0;
  frame_t ds_queue[$];
  int ds_frame = -1;
  int ds_ui = 11;
  frame_t ds_current = 0;
  logic [6:0] ds_history[3] = '{default: 0};
  sent_t ds_log[$];
  event ds_frame_event;

  typedef struct {
    realtime due;
    int key;
  } ds_release_t;
  ds_release_t ds_releases[$];

  function automatic int max_skew(int skew[7]);
    int result;
    result = 0;
    foreach (skew[lane]) if (skew[lane] > result) result = skew[lane];
    return result;
  endfunction

  function automatic frame_t next_host_frame();
    if (host_queue.size() > 0) return host_queue.pop_front();
    if (host_mode == SEND_TRAINING) return training_pattern();
    if (host_mode == SEND_IDLE) return idle_frame();
    return '0;
  endfunction

  always @(posedge sb_rx_clk) begin
    host_ui = (host_ui + 1) % 12;
    if (host_ui == 0) begin
      sent_t record;
      host_frame++;
      host_current = next_host_frame();
      record.index = host_frame;
      record.frame = host_current;
      record.start = now_ns() + sb_delay + max_skew(sb_skew) * 2 * period;
      if (host_frame == 0) host_time0 = record.start;
      host_log.push_back(record);
      if (host_log.size() > 64) void'(host_log.pop_front());
      host_sent(host_current, host_frame);
      ->host_frame_event;
    end
    host_history[2] = host_history[1];
    host_history[1] = host_history[0];
    host_history[0] = host_current[7 * host_ui +: 7];
    #(sb_delay);
    for (int lane = 0; lane < 7; lane++) sb_rx_data[lane] = host_history[sb_skew[lane]][lane];
  end

  function automatic frame_t next_ds_frame();
    frame_t frame;
    if (ds_training_left > 0) begin
      ds_training_left--;
      return training_pattern();
    end
    if (ds_queue.size() > 0) return ds_queue.pop_front();
    if (ds_mode != SEND_IDLE) return '0;
    if (ds_releases.size() > 0 && ds_releases[0].due <= now_ns()) begin
      ds_release_t due_answer;
      due_answer = ds_releases.pop_front();
      if (ds_model.answers.exists(due_answer.key)) begin
        frame = ds_model.answer_frame(ds_model.answers[due_answer.key]);
        if (frame[3:0] == HEADER_READ_DATA) begin
          read_answered(ds_id, ds_model.answers[due_answer.key].loc, ds_model.answers[due_answer.key].command_frame);
        end
        ds_model.answers.delete(due_answer.key);
        return frame;
      end
    end
    return idle_frame();
  endfunction

  always @(posedge nb_rx_clk) begin
    ds_ui = (ds_ui + 1) % 12;
    if (ds_ui == 0) begin
      sent_t record;
      ds_frame++;
      ds_current = next_ds_frame();
      record.index = ds_frame;
      record.frame = ds_current;
      record.start = now_ns() + nb_delay + max_skew(nb_skew) * 2 * period;
      ds_log.push_back(record);
      if (ds_log.size() > 64) void'(ds_log.pop_front());
      ->ds_frame_event;
    end
    ds_history[2] = ds_history[1];
    ds_history[1] = ds_history[0];
    ds_history[0] = ds_current[7 * ds_ui +: 7];
    #(nb_delay);
    for (int lane = 0; lane < 7; lane++) nb_rx_data[lane] = ds_history[nb_skew[lane]][lane];
  end

  //--------------------------------------------------------------------------
  // Host contract monitor
  //--------------------------------------------------------------------------

  int contract_exempt_until = -1;
  int window_accesses[$];
  int window_banks[$][$];
  int write_commands[$];
  int write_data[$];
  int host_write_count = 0;

  // Reads not yet answered with data, by module and location (rule 7)
  int unanswered_reads[longint][$];

  // Frames that the model takes later, while the bench cannot yet predict
  // the queue depth
  bit model_deferred = 0;
  frame_t deferred_frames[$];
  int deferred_indices[$];

  function automatic longint read_key(int target, int loc);
    return (longint'(target) << 24) | loc;
  endfunction

  // a read answered with data also answers every earlier copy of it
  function automatic void read_answered(int target, int loc, int command_frame);
    longint key;
    key = read_key(target, loc);
    if (!unanswered_reads.exists(key)) return;
    while (unanswered_reads[key].size() > 0 && unanswered_reads[key][0] <= command_frame) begin
      void'(unanswered_reads[key].pop_front());
    end
    if (unanswered_reads[key].size() == 0) unanswered_reads.delete(key);
  endfunction

  function automatic bit read_unanswered(int target, int loc);
    return unanswered_reads.exists(read_key(target, loc));
  endfunction

  // Rule 3: no access to this bank in the three frames before the next one
  function automatic bit bank_free(int target, int rank, int bank);
    int bank_key;
    bank_key = target * 8 + rank * 4 + bank;
    for (int i = window_banks.size() - 1; i >= 0 && i >= window_banks.size() - 3; i--) begin
      foreach (window_banks[i][k]) if (window_banks[i][k] == bank_key) return 0;
    end
    return 1;
  endfunction

  function automatic void host_sent(frame_t frame, int index);
    int accesses;
    int reads;
    bit exempt_now;
    int banks[$];
    if (!dut_listening) return;
    exempt_now = index <= contract_exempt_until;
    dut_model.contract_relaxed = exempt_now;
    if (model_deferred) begin
      deferred_frames.push_back(frame);
      deferred_indices.push_back(index);
    end else begin
      dut_model.process(frame, index);
      handle_dut_events();
    end
    if (frame == training_pattern()) return;
    accesses = 0;
    reads = 0;
    if (frame_crc_ok(frame) && frame[3:0] == HEADER_COMMAND) begin
      for (int k = 0; k < 2; k++) begin
        logic [31:0] command;
        command = frame[4 + 32 * k +: 32];
        if (command[1:0] == 2'b01 || command[1:0] == 2'b10) begin
          accesses++;
          banks.push_back(command[4:2] * 8 + command[5] * 4 + command[7:6]);
          if (command_location(command) == CALIBRATION_LOCATION) fail("host contract: access to the calibration location");
        end
        if (command[1:0] == 2'b01) begin
          reads++;
          unanswered_reads[read_key(command[4:2], command_location(command))].push_back(index);
        end
        if (command[1:0] == 2'b10) begin
          write_commands.push_back(index);
          if (read_unanswered(command[4:2], command_location(command)) && !exempt_now) begin
            fail($sformatf("host contract: write to %s of module %0d in frame %0d before an earlier read of it returned data",
                           location_name(command_location(command)), command[4:2], index));
          end
        end
      end
    end
    if (frame_crc_ok(frame) && frame[3]) write_data.push_back(index);

    // a resynchronization is a fence: reads before it are done or dropped
    if (frame_crc_ok(frame) && frame[3:0] == HEADER_CONFIG && frame[9:8] == OP_RESYNC) begin
      write_commands.delete();
      write_data.delete();
      unanswered_reads.delete();
    end
    window_accesses.push_back(accesses);
    window_banks.push_back(banks);
    if (window_accesses.size() > 8) void'(window_accesses.pop_front());
    if (window_banks.size() > 4) void'(window_banks.pop_front());
    while (write_commands.size() > 0 && write_data.size() > 0) begin
      int command_index;
      int data_index;
      command_index = write_commands.pop_front();
      data_index = write_data.pop_front();
      if ((command_index - data_index > 4 || data_index - command_index > 4) && !exempt_now) begin
        fail($sformatf("host contract: write data in frame %0d for command in frame %0d", data_index, command_index));
      end
    end
    if (exempt_now) return;
    if (reads > 1) fail($sformatf("host contract: two reads in frame %0d", index));
    if ((write_commands.size() > 0 && index - write_commands[0] > 4) ||
        (write_data.size() > 0 && index - write_data[0] > 4)) begin
      fail($sformatf("host contract: write without its data in frame %0d", index));
      write_commands.delete();
      write_data.delete();
    end
    begin
      int total;
      int per_bank[int];
      total = 0;
      foreach (window_accesses[i]) total += window_accesses[i];
      if (total > 8) fail($sformatf("host contract: %0d accesses in eight frames up to %0d", total, index));
      foreach (window_banks[i]) foreach (window_banks[i][k]) begin
        if (per_bank.exists(window_banks[i][k])) per_bank[window_banks[i][k]]++;
        else per_bank[window_banks[i][k]] = 1;
      end
      foreach (per_bank[key]) begin
        if (per_bank[key] > 1) begin
          fail($sformatf("host contract: two accesses to rank %0d bank %0d of module %0d in four frames up to %0d",
                         (key >> 2) & 1, key & 3, key >> 3, index));
        end
      end
    end
  endfunction

  // Hand the frames held back to the model, with the queue depth now known
  function automatic void release_deferred(int depth);
    model_deferred = 0;
    dut_model.queue_limit = depth;
    dut_model.queue_count = 0;
    while (deferred_frames.size() > 0) begin
      dut_model.process(deferred_frames.pop_front(), deferred_indices.pop_front());
      handle_dut_events();
    end
    dut_model.queue_limit = 0;
  endfunction

  // React to what the module decoded: the last module's northbound training
  int dut_nb_training_request = 0;
  int queued_reads[$];
  int dut_retrain_sb = 0;
  int dut_retrain_nb = 0;
  int dut_return_reset = 0;

  function automatic void handle_dut_events();
    while (dut_model.events.size() > 0) begin
      event_t item;
      item = dut_model.events.pop_front();
      if (item.kind == EVENT_READ) queued_reads.push_back(item.access.loc);
      if (item.kind == EVENT_CONFIG_WRITE && item.address == REG_CONTROL && item.data[1]) dut_nb_training_request++;
      if (item.kind == EVENT_CONFIG_WRITE && item.address == REG_RESET) begin
        if (item.data[0]) dut_retrain_sb++;
        if (item.data[1]) dut_retrain_nb++;
        if (item.data[2]) dut_return_reset++;
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Link receivers: downstream module southbound, host northbound
  //--------------------------------------------------------------------------

  bit sink_locked[2] = '{0, 0};
  int sink_position[2] = '{0, 0};
  int sink_realigned[2] = '{0, 0};
  logic [6:0] sink_window[2][$];
  realtime sink_times[2][$];

  function automatic void sink_ui(int id, logic [6:0] ui, realtime launch);
    bit training;
    frame_t frame;
    sink_window[id].push_back(ui);
    sink_times[id].push_back(launch);
    if (sink_window[id].size() > 12) begin
      void'(sink_window[id].pop_front());
      void'(sink_times[id].pop_front());
    end
    if (sink_window[id].size() < 12) return;
    training = sink_window[id][0] == 7'h7F;
    for (int u = 1; u < 12; u++) if (sink_window[id][u] != 0) training = 0;
    sink_position[id] = (sink_position[id] + 1) % 12;
    if (training && (!sink_locked[id] || sink_position[id] != 11)) begin
      if (sink_locked[id]) sink_realigned[id]++;
      sink_locked[id] = 1;
      sink_position[id] = 11;
    end
    if (!sink_locked[id] || sink_position[id] != 11) return;
    for (int u = 0; u < 12; u++) frame[7 * u +: 7] = sink_window[id][u];
    if (id == 0) downstream_received(frame, sink_times[id][0]);
    else host_received(frame, sink_times[id][0]);
  endfunction

  always @(posedge sb_tx_clk) sink_ui(0, sb_tx_data, now_ns() - 1.5 * period);
  always @(posedge nb_tx_clk) sink_ui(1, nb_tx_data, now_ns() - 1.5 * period);

  //--------------------------------------------------------------------------
  // Southbound pass-through check at the downstream module
  //--------------------------------------------------------------------------

  bit sb_check = 0;
  bit sb_relaxed = 0;
  int sb_lost = 0;
  int sb_first_passed = -1;
  bit sb_watch_first = 0;
  real sb_pass_max = 0;
  real sb_latency = -1;
  real sb_latency_last = -1;
  realtime sb_rebase_after = -1;
  bit sb_gap = 0;
  int ds_last_index = -1;

  function automatic bit find_sent(ref sent_t log[$], realtime arrival, output sent_t found);
    for (int i = log.size() - 1; i >= 0; i--) begin
      if (log[i].start < arrival && log[i].start >= arrival - frame_time + 0.001) begin
        found = log[i];
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void downstream_received(frame_t frame, realtime arrival);
    sent_t sent;
    if (!sb_check) return;
    if (!find_sent(host_log, arrival, sent)) begin
      fail("southbound frame without a host frame in the latency window");
      return;
    end
    if (frame == sent.frame) begin
      real latency;
      latency = (arrival - sent.start) / period;
      if (latency > sb_pass_max) sb_pass_max = latency;
      if (sb_rebase_after >= 0 && sent.start > sb_rebase_after) begin
        sb_latency = -1;
        sb_rebase_after = -1;
      end
      sb_latency_last = latency;
      if (sb_latency < 0) sb_latency = latency;
      else if (latency > sb_latency + 0.01 || latency < sb_latency - 0.01) begin
        fail($sformatf("southbound pass-through latency moved from %.2f to %.2f cycles", sb_latency, latency));
        sb_latency = latency;
      end
      if (sb_watch_first && sb_gap) begin
        sb_first_passed = sent.index;
        sb_watch_first = 0;
      end
      if (downstream && sent.index > ds_last_index) begin
        ds_last_index = sent.index;
        ds_model.process(frame, sent.index);
        handle_ds_events(arrival);
      end
      return;
    end
    if (sb_relaxed && (frame == idle_frame() || frame == 0)) begin
      sb_lost++;
      sb_gap = 1;
      return;
    end
    fail($sformatf("southbound frame %0d passed as %021h, sent %021h", sent.index, frame, sent.frame));
  endfunction

  function automatic void handle_ds_events(realtime arrival);
    while (ds_model.events.size() > 0) begin
      event_t item;
      item = ds_model.events.pop_front();
      if (item.kind == EVENT_CONFIG_WRITE && item.address == REG_CONTROL && item.data[1]) ds_training_left = 64;
      if (item.kind == EVENT_READ || item.kind == EVENT_CONFIG_READ) begin
        ds_release_t due_answer;
        due_answer.key = item.frame + ds_model.read_latency;
        due_answer.due = arrival + (ds_model.read_latency + 1) * frame_time;
        ds_releases.push_back(due_answer);
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Northbound check at the host
  //--------------------------------------------------------------------------

  typedef enum int {
    NB_IGNORE,
    NB_TRAINING,
    NB_CALIBRATING,
    NB_CHECK
  } nb_state_e;

  nb_state_e nb_state = NB_IGNORE;
  bit nb_passing = 0;
  bit nb_relaxed = 0;
  real nb_phase_offset = -1;
  int nb_offset = 0;
  int calibration_key = 0;
  int nb_training_seen = 0;
  int nb_idle_after_training = 0;
  int nb_first_passed = -1;
  bit nb_watch_first = 0;
  real nb_pass_max = 0;
  logic [31:0] config_value[int];
  event config_answer_event;
  bit measure_returns = 0;
  realtime return_times[$];
  int busy_seen = 0;
  int busy_allowed = 0;
  int nb_last_slot = 0;
  int ds_answer_slot = -1;
  bit nb_gap = 0;
  real nb_latency = -1;
  real nb_latency_last = -1;
  realtime nb_rebase_after = -1;

  // outcome of each answer, and what came in some slots, by slot key
  localparam int ANSWER_SEEN_DATA = 1;
  localparam int ANSWER_SEEN_NOT_READY = 2;
  int answer_results[int];
  bit slot_watch[int];
  frame_t slot_frames[int];

  function automatic int slot_of(realtime arrival);
    if (nb_phase_offset < 0) begin
      nb_phase_offset = arrival - host_time0;
      while (nb_phase_offset >= frame_time) nb_phase_offset -= frame_time;
    end
    return $rtoi((arrival - host_time0 - nb_phase_offset) / frame_time + 0.5);
  endfunction

  function automatic void check_answer(int slot, answer_t answer, frame_t frame, realtime arrival);
    bit missed;
    string why;
    checked_answers++;
    if (!dut_model.answer_matches(answer, frame, missed, why)) begin
      fail($sformatf("northbound slot %0d from command frame %0d: %s, got %021h", slot, answer.command_frame, why,
                     frame));
    end
    answer_results[slot - nb_offset] = missed ? ANSWER_SEEN_NOT_READY : ANSWER_SEEN_DATA;
    if (missed) begin
      missed_answers++;
      dut_model.count(REG_NOT_READY);
    end
    if (answer.kind == ANSWER_CONFIG) begin
      config_value[answer.address] = frame[35:4];
      ->config_answer_event;
    end
    if (answer.kind == ANSWER_DATA && !missed) read_answered(dut_id, answer.loc, answer.command_frame);
    if (answer.kind == ANSWER_DATA && !missed && measure_returns) return_times.push_back(arrival);
  endfunction

  function automatic void host_received(frame_t frame, realtime arrival);
    sent_t passing;
    bit has_passing;
    frame_t expected;
    int slot;
    int key;
    if (nb_state == NB_IGNORE) return;
    has_passing = downstream && nb_passing && find_sent(ds_log, arrival, passing);
    expected = has_passing ? passing.frame : idle_frame();
    if (nb_state == NB_TRAINING) begin
      if (frame == training_pattern()) begin
        nb_training_seen++;
        return;
      end
      if (nb_training_seen > 0 && frame == idle_frame()) nb_idle_after_training++;
      else if (nb_training_seen > 0 && frame != 0) fail($sformatf("northbound training followed by %021h", frame));
      return;
    end
    checked_frames++;
    slot = slot_of(arrival);
    nb_last_slot = slot;
    if (nb_state == NB_CALIBRATING) begin
      if (frame == expected || (nb_relaxed && frame == idle_frame())) begin
        note_pass(has_passing, passing, arrival, slot);
        return;
      end
      nb_offset = slot - calibration_key;
      nb_state = NB_CHECK;
      $display("%.1f ns: host slot %0d answers the calibration read, offset %0d frames", now_ns(), slot, nb_offset);
    end
    key = slot - nb_offset;
    if (slot_watch.exists(key)) slot_frames[key] = frame;
    if (dut_model.answers.exists(key)) begin
      answer_t answer;
      answer = dut_model.answers[key];
      dut_model.answers.delete(key);
      if (has_passing && passing.frame[3:0] != HEADER_IDLE) begin
        busy_seen++;
        dut_model.count(REG_BUSY_SLOT);
        if (busy_allowed > 0) busy_allowed--;
        else fail($sformatf("northbound slot %0d unexpectedly busy", slot));
        if (frame != passing.frame) fail($sformatf("northbound slot %0d busy: passing frame replaced", slot));
        return;
      end
      check_answer(slot, answer, frame, arrival);
      return;
    end
    if (frame == expected) begin
      note_pass(has_passing, passing, arrival, slot);
      return;
    end
    if (nb_relaxed && (frame == idle_frame() || frame == training_pattern() || frame == 0)) begin
      nb_gap = 1;
      return;
    end
    fail($sformatf("northbound slot %0d: got %021h, expected %021h", slot, frame, expected));
  endfunction

  function automatic void note_pass(bit has_passing, sent_t passing, realtime arrival, int slot);
    real latency;
    if (!has_passing) return;
    latency = (arrival - passing.start) / period;
    if (latency > nb_pass_max) nb_pass_max = latency;
    if (nb_rebase_after >= 0 && passing.start > nb_rebase_after) begin
      nb_latency = -1;
      nb_rebase_after = -1;
    end
    nb_latency_last = latency;
    if (nb_latency < 0) nb_latency = latency;
    else if (latency > nb_latency + 0.01 || latency < nb_latency - 0.01) begin
      fail($sformatf("northbound pass-through latency moved from %.2f to %.2f cycles", nb_latency, latency));
      nb_latency = latency;
    end
    if (passing.frame[3:0] == HEADER_CONFIG_ANSWER) ds_answer_slot = slot;
    if (nb_watch_first && nb_gap && passing.frame != idle_frame()) begin
      nb_first_passed = passing.index;
      nb_watch_first = 0;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Reset-state outputs and chip-level checks
  //--------------------------------------------------------------------------

  task automatic check_reset_outputs();
    if (sb_tx_data !== 0 || nb_tx_data !== 0) fail("link outputs not low in reset");
    if (dram_cke !== 0 || dram_cs_n !== 2'b11 || dram_ras_n !== 1 || dram_cas_n !== 1 || dram_we_n !== 1) begin
      fail("SDRAM command outputs not at NOP with dram_cke low in reset");
    end
    if (dram_dqm !== 1 || dram_ba !== 0 || dram_addr !== 0) fail("SDRAM address or mask outputs wrong in reset");
    if (bist_done !== 0 || bist_fail !== 0) fail("BIST outputs not low in reset");
    if (test_mode == 0 && (sb_tx_clk !== 0 || nb_tx_clk !== 0 || dram_clk !== 0)) fail("forwarded clocks not low in reset");
  endtask

  // Check that the forwarded clocks stop low within a nanosecond of rst_n
  // falling and stay low, since the core reset clears the divider flops
  // asynchronously. Outside scan mode only, where the resets are held off.
  int forwarded_stops = 0;
  int forwarded_starts = 0;

  always @(negedge rst_n) begin
    #(1.0);
    if (test_mode == 0) begin
      forwarded_stops++;
      while (rst_n == 0 && test_mode == 0) begin
        if (sb_tx_clk !== 0 || nb_tx_clk !== 0 || dram_clk !== 0) begin
          fail($sformatf("forwarded clocks in reset: sb_tx_clk %b nb_tx_clk %b dram_clk %b", sb_tx_clk, nb_tx_clk,
                         dram_clk));
          break;
        end
        @(sb_tx_clk or nb_tx_clk or dram_clk or rst_n or test_mode);
      end
    end
  end

  // Check that each forwarded clock starts again within six ref_clk cycles.
  // A forwarded clock is high for a whole core cycle, so sampling it at
  // every ref_clk edge finds it high.
  always @(posedge rst_n) begin
    if (test_mode == 0) begin
      bit seen[3];
      seen = '{0, 0, 0};
      for (int edge_count = 0; edge_count < 12 && rst_n == 1; edge_count++) begin
        @(ref_clk);
        if (sb_tx_clk === 1) seen[0] = 1;
        if (nb_tx_clk === 1) seen[1] = 1;
        if (dram_clk === 1) seen[2] = 1;
      end
      if (rst_n == 1 && test_mode == 0) begin
        forwarded_starts++;
        if (!seen[0] || !seen[1] || !seen[2]) begin
          fail($sformatf("forwarded clocks not started six ref_clk cycles after reset: sb %0d nb %0d dram %0d",
                         seen[0], seen[1], seen[2]));
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Host procedures
  //--------------------------------------------------------------------------

  task automatic wait_frames(int count);
    repeat (count) @(host_frame_event);
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge ref_clk);
  endtask

  // send frames in order and return the index of the last one
  task automatic send(frame_t frame, output int index);
    host_queue.push_back(frame);
    while (host_queue.size() > 0) @(host_frame_event);
    index = host_frame;
  endtask

  // time at which UI 0 of a recent host frame was at the pins
  function automatic realtime frame_start(int index);
    foreach (host_log[i]) if (host_log[i].index == index) return host_log[i].start;
    fail($sformatf("host frame %0d is no longer in the log", index));
    return now_ns();
  endfunction

  task automatic send_frame(frame_t frame);
    int index;
    send(frame, index);
  endtask

  task automatic config_write(int target, logic [7:0] address, logic [31:0] data);
    send_frame(config_frame(target, 0, OP_WRITE, address, data));
  endtask

  task automatic resync();
    send_frame(config_frame(0, 1, OP_RESYNC, 8'd0, 32'd0));
    host_write_count = 0;
  endtask

  // read one DUT register and return the value that came back
  task automatic config_read(logic [7:0] address, output logic [31:0] value);
    int index;
    config_value.delete(address);
    send(config_frame(dut_id, 0, OP_READ, address, 32'd0), index);
    for (int wait_count = 0; wait_count < 60 && !config_value.exists(address); wait_count++) @(host_frame_event);
    if (!config_value.exists(address)) begin
      fail($sformatf("no answer to the configuration read of register 0x%02h", address));
      value = 0;
    end else begin
      value = config_value[address];
    end
  endtask

  function automatic int next_tag();
    int tag;
    tag = host_write_count & 7;
    host_write_count = (host_write_count + 1) & 511;
    return tag;
  endfunction

  // Send idle frames until an access to this bank keeps rule 3, unless the
  // contract is broken on purpose
  task automatic await_bank(int target, int rank, int bank);
    for (int count = 0; count < 3 && host_frame + 1 > contract_exempt_until && !bank_free(target, rank, bank); count++) begin
      send_frame(idle_frame());
    end
  endtask

  // one write: command frame and data frame in the given order
  task automatic write_burst(int target, int rank, int bank, int row, int column, logic [63:0] data,
                             bit data_first);
    int tag;
    await_bank(target, rank, bank);
    tag = next_tag();
    if (data_first) send_frame(write_data_frame(data, tag));
    send_frame(command_frame(write_command(target, rank, bank, row, column, tag), 32'd0));
    if (!data_first) send_frame(write_data_frame(data, tag));
  endtask

  task automatic read_burst(int target, int rank, int bank, int row, int column);
    await_bank(target, rank, bank);
    send_frame(command_frame(read_command(target, rank, bank, row, column), 32'd0));
  endtask

  // Mixed traffic within the host contract. Rank and bank go round in turn,
  // skipping banks that the last three frames used (rule 3), and a write
  // avoids an address whose read has not returned data yet (rule 7).
  int traffic_turn = 0;
  int written_rows[8][$];

  task automatic traffic(int frames, int read_percent, int write_percent, bit to_downstream);
    int sent;
    sent = 0;
    while (sent < frames) begin
      int choice;
      int target;
      int rank_bank;
      int row;
      int column;
      choice = $urandom_range(99);
      target = (to_downstream && $urandom_range(3) == 0) ? ds_id : dut_id;
      rank_bank = traffic_turn % 8;
      for (int step = 0; step < 8 && !bank_free(target, rank_bank >> 2, rank_bank & 3); step++) begin
        traffic_turn++;
        rank_bank = traffic_turn % 8;
      end
      traffic_turn++;
      row = $urandom_range(8190);
      column = $urandom_range(127);
      if (written_rows[rank_bank].size() > 0 && $urandom_range(1) == 0) begin
        int pick;
        pick = written_rows[rank_bank][$urandom_range(written_rows[rank_bank].size() - 1)];
        row = pick >> 7;
        column = pick & 127;
      end
      if (choice < write_percent && read_unanswered(target, location(rank_bank >> 2, rank_bank & 3, row, column))) begin
        row = $urandom_range(8190);
      end
      if (!bank_free(target, rank_bank >> 2, rank_bank & 3)) begin
        send_frame(idle_frame());
        sent++;
      end else if (choice < write_percent && sent + 2 <= frames &&
                   !read_unanswered(target, location(rank_bank >> 2, rank_bank & 3, row, column))) begin
        logic [63:0] data;
        data = {$urandom, $urandom};
        if (target == dut_id) written_rows[rank_bank].push_back((row << 7) | column);
        write_burst(target, rank_bank >> 2, rank_bank & 3, row, column, data, $urandom_range(1));
        sent += 2;
      end else if (choice < write_percent + read_percent) begin
        read_burst(target, rank_bank >> 2, rank_bank & 3, row, column);
        sent++;
      end else begin
        send_frame(idle_frame());
        sent++;
      end
    end
  endtask

  task automatic drain(int frames);
    repeat (frames) send_frame(idle_frame());
  endtask

  // wait for the northbound path to show a training pattern and idle frames
  task automatic await_nb_training(bit exact);
    nb_training_seen = 0;
    nb_idle_after_training = 0;
    nb_state = NB_TRAINING;
    for (int count = 0; count < 200 && nb_idle_after_training < 4; count++) @(host_frame_event);
    if (nb_idle_after_training < 4) fail("northbound training never completed");
    if (exact && nb_training_seen != 64) fail($sformatf("%0d northbound training patterns, expected 64", nb_training_seen));
    $display("%.1f ns: northbound trained after %0d patterns", now_ns(), nb_training_seen);
  endtask

  // Training read: find the slot offset of the module's answers
  task automatic calibrate_dut();
    int index;
    nb_state = NB_CALIBRATING;
    send(config_frame(dut_id, 0, OP_READ, REG_IDENTITY, 32'd0), index);
    calibration_key = index + dut_model.read_latency;
    for (int count = 0; count < 60 && nb_state != NB_CHECK; count++) @(host_frame_event);
    if (nb_state != NB_CHECK) fail("no answer to the training read");
  endtask

  // Training read of the downstream module, then its latency to match ours
  task automatic calibrate_downstream();
    int index;
    int ds_total;
    int dut_total;
    ds_answer_slot = -1;
    send(config_frame(ds_id, 0, OP_READ, REG_IDENTITY, 32'd0), index);
    for (int count = 0; count < 60 && ds_answer_slot < 0; count++) @(host_frame_event);
    if (ds_answer_slot < 0) begin
      fail("no answer from the downstream module");
      return;
    end
    ds_total = ds_answer_slot - index;
    dut_total = nb_offset + dut_model.read_latency;
    config_write(ds_id, REG_READ_LATENCY, ds_model.read_latency + dut_total - ds_total);
    $display("%.1f ns: downstream answers after %0d frames, latency set to %0d", now_ns(), ds_total,
             ds_model.read_latency);
  endtask

  // Read the status register until the SDRAM is initialized and calibrated
  task automatic await_sdram_ready();
    logic [31:0] status;
    for (int poll = 0; poll < 80; poll++) begin
      config_read(REG_STATUS, status);
      if (status[3:2] == 2'b11) begin
        dut_model.sdram_ready = 1;
        dut_model.sdram_ready_known = 1;
        $display("%.1f ns: SDRAM initialized and calibrated", now_ns());
        return;
      end
      wait_frames(8);
    end
    fail("SDRAM never reported ready");
  endtask

  // Reset, link training and latency calibration, as the host does at power-up
  task automatic bring_up();
    nb_state = NB_IGNORE;
    nb_passing = 0;
    nb_phase_offset = -1;
    nb_latency = -1;
    sb_latency = -1;
    sb_check = 0;
    dut_listening = 0;
    host_mode = SEND_ZERO;
    rst_n = 0;
    wait_core_cycles(8);
    check_reset_outputs();
    sram_model_pkg::check_collisions = 1;
    rst_n = 1;
    dut_model.reset();
    unanswered_reads.delete();
    host_write_count = 0;
    $display("%.1f ns: reset released, training southbound", now_ns());

    // southbound training
    wait_frames(1);
    host_mode = SEND_TRAINING;
    dut_listening = 1;
    wait_frames(66);
    host_mode = SEND_IDLE;
    wait_frames(2);
    sb_check = 1;
    dut_model.sb_trained = 1;
    resync();

    // northbound training from the last module
    if (downstream) begin
      if (!sink_locked[0]) fail("downstream module saw no training pattern");
      config_write(ds_id, REG_CONTROL, 32'd1);
      config_write(ds_id, REG_CONTROL, 32'd3);
      ds_mode = SEND_IDLE;
      nb_passing = 1;
      await_nb_training(0);
      dut_model.nb_trained = 1;
      dut_model.nb_trained_known = 1;
    end else begin
      config_write(dut_id, REG_CONTROL, 32'd1);
      config_write(dut_id, REG_CONTROL, 32'd3);
      await_nb_training(1);
    end

    calibrate_dut();
    if (downstream) calibrate_downstream();
  endtask

  //--------------------------------------------------------------------------
  // End of run
  //--------------------------------------------------------------------------

  // Registers read back at the end of a run; one read is outstanding at a time
  logic [7:0] final_registers[$] = '{REG_STATUS, REG_IDLE_CRC, REG_NOT_READY, REG_BUSY_SLOT, REG_ALIGNMENT};

  task automatic check_counters();
    logic [31:0] value;
    foreach (final_registers[i]) config_read(final_registers[i], value);
  endtask

  task automatic check_all_counters();
    logic [31:0] value;
    for (int address = REG_IDLE_CRC; address <= REG_ALIGNMENT; address++) config_read(address[7:0], value);
  endtask

  // Reads that the SDRAM saw in another order than the queue (other rank
  // taken during a refresh)
  function automatic int reads_out_of_order();
    int position[int];
    int used[int];
    int last;
    int count;
    foreach (queued_reads[i]) if (!position.exists(queued_reads[i])) position[queued_reads[i]] = i;
    last = -1;
    count = 0;
    foreach (sdram.log[i]) begin
      int loc;
      loc = sdram.log[i].loc;
      if (sdram.log[i].name != "READ" || !position.exists(loc) || used.exists(loc)) continue;
      used[loc] = 1;
      if (position[loc] < last) count++;
      last = position[loc];
    end
    return count;
  endfunction

  task automatic finish_run();
    string report;
    int memory_errors;
    if (!functional_checks) begin
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
    drain(dut_model.read_latency + nb_offset + 4);
    check_counters();
    drain(4);
    memory_errors = dut_model.check_memory(sdram.memory, report);
    if (memory_errors > 0) fail($sformatf("%0d SDRAM locations differ from the model\n%s", memory_errors, report));
    errors += sdram.final_check();
    foreach (dut_model.answers[key]) begin
      if (key + nb_offset < nb_last_slot - 2) fail($sformatf("answer for slot %0d never checked", key + nb_offset));
    end
    $display("%.1f ns: %0d northbound frames checked, %0d answers (%0d not ready), %0d reads and %0d writes at the SDRAM",
             now_ns(), checked_frames, checked_answers, missed_answers, sdram.read_count, sdram.write_count);
    $display("refreshes rank 0 %0d rank 1 %0d, reads out of queue order %0d, southbound frames lost in retrains %0d",
             sdram.refresh_count[0], sdram.refresh_count[1], reads_out_of_order(), sb_lost);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  `include "amb_tb_runs.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period));
    frame_time = 24 * period;
    configure(test_name);
    dut_model = new(dut_id);
    ds_model = new(ds_id);
    ds_model.sdram_ready = 1;
    module_id = dut_id[2:0];
    $display("run %s, ref_clk period %.3f ns", test_name, period);
    fork
      forever #(period / 2) ref_clk = ~ref_clk;
      begin
        #(sb_phase);
        forever begin
          real shift;
          wait (!rx_clocks_stopped);
          sb_rx_clk = 1;
          shift = sb_move;
          sb_move = 0;
          #(period);
          sb_rx_clk = 0;
          #(period + shift);
          if (shift != 0) ->sb_moved;
        end
      end
      begin
        if (downstream) begin
          #(nb_phase);
          forever begin
            real shift;
            wait (!rx_clocks_stopped);
            nb_rx_clk = 1;
            shift = nb_move;
            nb_move = 0;
            #(period);
            nb_rx_clk = 0;
            #(period + shift);
            if (shift != 0) ->nb_moved;
          end
        end
      end
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog after %.0f us", watchdog_us);
        $finish;
      end
    join_none
    wait_core_cycles(4);
    sdram_active = 1;
    run(test_name);
    finish_run();
  end

endmodule
