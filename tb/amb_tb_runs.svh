// Fling-AMB testbench runs

bit functional_checks = 1;
bit traffic_stop = 0;

function automatic void configure(string name);
  case (name)
    "idle": begin
      dut_id = 1;
      ds_id = 2;
    end
    "quarter": begin
      dut_id = 2;
      ds_id = 3;
    end
    "bist": begin
      downstream = 0;
      watchdog_us = 300.0;
    end
    "retrain": begin
      dut_id = 4;
      ds_id = 5;
      // Receive clock edges 0.15 ns before a core_clk edge, so that moving them 0.3 ns later makes the
      // FIFO write pointer miss the core edge that it met at training.
      sb_phase = 10.755;
      nb_phase = 3.485;
      sb_delay = 3.0;
      nb_delay = 5.0;
    end
    "skew": begin
      dut_id = 0;
      ds_id = 1;
      sb_phase = 11.3;
      nb_phase = 0.7;
      sb_delay = 6.5;
      nb_delay = 2.0;
      sb_skew = '{0, 1, 2, 0, 2, 1, 1};
      nb_skew = '{2, 0, 1, 1, 0, 2, 0};
      return_delay = 9.0;
    end
    "errors": begin
      dut_id = 6;
      ds_id = 7;
      sb_phase = 5.5;
      nb_phase = 13.0;
    end
    "collisions": begin
      dut_id = 3;
      ds_id = 4;
      sb_phase = 0.4;
      nb_phase = 6.6;
      sb_delay = 4.0;
      return_delay = 12.0;
    end
    "refresh": begin
      dut_id = 5;
      ds_id = 6;
      sb_phase = 7.7;
      nb_phase = 11.1;
      return_delay = 6.0;
      watchdog_us = 500.0;
    end
    "return_clock": begin
      downstream = 0;
      dut_id = 7;
      sb_phase = 8.8;
    end
    "core_reset": begin
      dut_id = 3;
      ds_id = 4;
      sb_phase = 1.9;
      nb_phase = 4.4;
      watchdog_us = 500.0;
    end
    "modes": begin
      dut_id = 1;
      ds_id = 2;
      sb_phase = 10.1;
      nb_phase = 7.5;
      watchdog_us = 700.0;
    end
    default: ;
  endcase
endfunction

//----------------------------------------------------------------------------
// Procedures shared by the runs
//----------------------------------------------------------------------------

// Traffic that stops at once when a reset is applied in the middle of it
task automatic background_traffic(int frames);
  traffic_stop = 0;
  for (int i = 0; i < frames && !traffic_stop; i++) traffic(1, 45, 35, 1);
endtask

// Reads queued before calibration ends must start right after it. The bound
// counts from the calibration READ: CL and eight beats, the return path (four
// cycles and the return delay in whole SDRAM cycles), at most three half_clk
// edges to the ACTIVATE, and tRCD. A refresh between the two READs may hold
// the rank for a bank time and tRFC more.
task automatic check_prompt_read(int since_cycle, realtime read_sent);
  int calibration_cycle;
  realtime calibration_time;
  int next_cycle;
  int refreshes;
  int bound;
  calibration_cycle = -1;
  next_cycle = -1;
  refreshes = 0;
  foreach (sdram.log[i]) begin
    if (sdram.log[i].cycle < since_cycle) continue;
    if (calibration_cycle >= 0 && next_cycle < 0 && sdram.log[i].name == "REFRESH") refreshes++;
    if (sdram.log[i].name != "READ") continue;
    if (calibration_cycle < 0) begin
      if (sdram.log[i].loc == CALIBRATION_LOCATION) begin
        calibration_cycle = sdram.log[i].cycle;
        calibration_time = sdram.log[i].time_ns;
      end
    end else if (next_cycle < 0) begin
      next_cycle = sdram.log[i].cycle;
    end
  end
  if (calibration_cycle < 0) begin
    fail("no calibration read at the SDRAM");
    return;
  end
  if (next_cycle < 0) begin
    fail("no read after the calibration read");
    return;
  end

  // queued before the calibration read: one frame after its last UI at the latest
  if (read_sent + frame_time > calibration_time) begin
    fail($sformatf("read frame ended %.1f ns before the calibration read, too late to be queued before it",
                   calibration_time - read_sent));
  end
  bound = sdram.cas_latency + 8 + 4 + $rtoi($ceil(return_delay / (2 * period))) + 3 +
          (dut_model.t_rcd > 0 ? dut_model.t_rcd : 1);
  if (refreshes > 0) bound += 13 + dut_model.t_rfc;
  $display("%.1f ns: first read %0d SDRAM cycles after the calibration read, bound %0d", now_ns(),
           next_cycle - calibration_cycle, bound);
  if (next_cycle - calibration_cycle > bound) fail("queued read not issued soon after calibration");
endtask

task automatic await_mode_register(int since_cycle);
  for (int count = 0; count < 800; count++) begin
    foreach (sdram.log[i]) begin
      if (sdram.log[i].cycle >= since_cycle && sdram.log[i].name == "MODE") return;
    end
    @(host_frame_event);
  end
  fail("no MODE REGISTER SET after reset");
endtask

// (b) Fill the command queue while the SDRAM initialization wait holds every
// access: 26 writes with their data sent first, two per command frame. The
// queue takes as many as it holds, the next one finds it full and puts the
// module in the drop state, and the rest are discarded. The depth is not
// known to the bench, so it is taken from the writes performed once
// calibration ends, which must be the first ones sent, each in its order
// within its rank. The model then takes the frames with that depth.
localparam int FILL_WRITES = 26;

task automatic fill_queue_at_init(output int depth);
  int since;
  int locs[FILL_WRITES];
  int tags[FILL_WRITES];
  int performed[$];
  int position;
  int last[2];
  logic [31:0] value;
  since = sdram.cycle;
  $display("%.1f ns: %0d writes sent while the SDRAM initialization wait holds the queue", now_ns(), FILL_WRITES);
  exempt(FILL_WRITES * 3 / 2 + 4);
  model_deferred = 1;
  for (int k = 0; k < FILL_WRITES; k++) begin
    tags[k] = next_tag();
    send_frame(write_data_frame({$urandom, 24'hF111_00, 8'(k)}, tags[k]));
  end
  for (int k = 0; k < FILL_WRITES; k += 2) begin
    logic [31:0] commands[2];
    for (int j = 0; j < 2; j++) begin
      int row;
      int column;
      row = $urandom_range(8190);
      column = $urandom_range(127);
      locs[k + j] = location((k + j) & 1, ((k + j) >> 1) & 3, row, column);
      commands[j] = write_command(dut_id, (k + j) & 1, ((k + j) >> 1) & 3, row, column, tags[k + j]);
    end
    send_frame(command_frame(commands[0], commands[1]));
  end
  await_mode_register(since);
  drain(48);

  // the writes performed, in the order sent within each rank
  foreach (sdram.log[i]) begin
    if (sdram.log[i].cycle >= since && sdram.log[i].name == "WRITE" && sdram.log[i].loc != CALIBRATION_LOCATION) begin
      performed.push_back(sdram.log[i].loc);
    end
  end
  depth = performed.size();
  last = '{-1, -1};
  foreach (performed[i]) begin
    position = -1;
    for (int k = 0; k < FILL_WRITES; k++) if (locs[k] == performed[i]) position = k;
    if (position < 0 || position >= depth) begin
      fail($sformatf("queued write %0d went to %s, not sent among the first %0d", i, location_name(performed[i]), depth));
    end else if (position <= last[position & 1]) begin
      fail($sformatf("queued write %0d performed out of its rank's order", position));
    end else begin
      last[position & 1] = position;
    end
  end
  $display("%.1f ns: %0d of %0d queued writes performed, queue depth %0d", now_ns(), depth, FILL_WRITES, depth);
  if (depth < 8 || depth > 24) fail($sformatf("queue depth %0d outside 8 to 24", depth));
  release_deferred(depth);
  resync();
  await_sdram_ready();
  config_read(REG_QUEUE_FULL, value);
  if (value != 1) fail($sformatf("queue-full counter %0d after filling the queue, expected 1", value));
  config_write(dut_id, REG_QUEUE_FULL, 32'd0);
endtask

// B6 (C6): break the host contract on purpose. A write of rank 0 waits at
// the head for a data frame that is held back, reads of rank 0 fill the
// queue behind it, a status read follows, and then W(A) finds the queue
// full. The module enters the drop state, which the status answer shows,
// and drops R(A) without an answer. After the resynchronization the host
// replays from the waiting write on, within the contract, and R(A) returns
// W(A)'s data.
task automatic queue_full_write(int depth);
  int tag;
  int index;
  int read_index;
  logic [63:0] head_data;
  logic [63:0] data;
  logic [31:0] value;
  head_data = 64'hB6B6_0000_0000_0000;
  data = 64'hB6B6_AAAA_0000_0001;
  $display("%.1f ns: B6, a write finds the queue of %0d full", now_ns(), depth);
  drain(dut_model.read_latency + nb_offset + 3);
  exempt(depth + dut_model.read_latency + nb_offset + 12);
  dut_model.queue_limit = depth;
  dut_model.queue_count = 0;
  tag = next_tag();
  send_frame(command_frame(write_command(dut_id, 0, 0, 4600, 0, tag), 32'd0));
  for (int k = 1; k < depth; k++) read_burst(dut_id, 0, k & 3, 4600 + k, k);
  config_value.delete(REG_STATUS);
  send_frame(config_frame(dut_id, 0, OP_READ, REG_STATUS, 32'd0));
  tag = next_tag();
  send_frame(command_frame(write_command(dut_id, 1, 1, 4700, 47, tag), 32'd0));
  send_frame(write_data_frame(data, tag));
  send(command_frame(read_command(dut_id, 1, 1, 4700, 47), 32'd0), read_index);
  slot_watch[read_index + dut_model.read_latency] = 1;
  drain(dut_model.read_latency + nb_offset + 3);
  if (!config_value.exists(REG_STATUS) || config_value[REG_STATUS][4] != 1) begin
    fail("B6: the status answer built after the queue-full drop does not show the drop state");
  end
  if (!slot_frames.exists(read_index + dut_model.read_latency) ||
      slot_frames[read_index + dut_model.read_latency][3:0] != HEADER_IDLE) begin
    fail("B6: R(A) after the queue-full drop was answered");
  end

  // resynchronize and replay from the waiting write
  resync();
  dut_model.queue_limit = 0;
  contract_exempt_until = host_frame;
  config_read(REG_QUEUE_FULL, value);
  if (value != 1) fail($sformatf("B6: queue-full counter %0d, expected 1", value));
  tag = next_tag();
  send_frame(write_data_frame(head_data, tag));
  send_frame(command_frame(write_command(dut_id, 0, 0, 4600, 0, tag), 32'd0));
  for (int k = 1; k < depth; k++) read_burst(dut_id, 0, k & 3, 4600 + k, k);
  tag = next_tag();
  send_frame(write_data_frame(data, tag));
  send_frame(command_frame(write_command(dut_id, 1, 1, 4700, 47, tag), 32'd0));
  drain(3);
  send(command_frame(read_command(dut_id, 1, 1, 4700, 47), 32'd0), read_index);
  slot_watch[read_index + dut_model.read_latency] = 1;
  drain(dut_model.read_latency + nb_offset + 3);
  if (!slot_frames.exists(read_index + dut_model.read_latency) ||
      slot_frames[read_index + dut_model.read_latency][67:4] != data) begin
    fail("B6: R(A) after the replay did not return W(A)'s data");
  end else begin
    $display("%.1f ns: B6 R(A) after the replay returned W(A)'s data", now_ns());
  end
endtask

// (g) Bypass at a full queue: a write of rank 0 waits at the head for its
// data while accesses of rank 1 fill every other entry, with a read of rank 1
// in second place. When rank 0 falls due for refresh, that read is taken with
// the queue full, and every entry behind it must move up, so each access is
// performed exactly once. The read latency is the longest, so that the read
// taken early still meets its slot; the reads behind the waiting writes of
// rank 1 may miss theirs.
task automatic bypass_full_queue(int depth);
  int latency;
  int frames;
  int first;
  int index;
  int since;
  int ranks[$];
  int banks[$];
  int locs[$];
  int tags[$];
  bit writes[$];
  logic [63:0] data[$];
  realtime due;
  realtime filled;
  realtime bypass_time;
  latency = dut_model.read_latency;
  frames = (depth + 1) / 2;
  $display("%.1f ns: (g) bypass of the second entry with all %0d entries queued", now_ns(), depth);
  config_write(dut_id, REG_READ_LATENCY, 32'd31);
  drain(4);
  next_refresh_due(0, due);
  first = frame_before(due, frames + 3.0);
  while (host_frame < first - 1) send_frame(idle_frame());
  exempt(3 * frames + 12);
  since = sdram.cycle;

  // the waiting write and the read of rank 1 behind it, then a write and a
  // read of rank 1 in each frame
  for (int k = 0; k < depth; k++) begin
    ranks.push_back(k == 0 ? 0 : 1);
    banks.push_back((k >> 1) & 3);
    writes.push_back(k % 2 == 0);
    locs.push_back(location(ranks[k], banks[k], 5400 + k, k));
    tags.push_back(writes[k] ? next_tag() : 0);
    data.push_back({32'hF0F0_0000 + k, $urandom});
  end
  for (int frame = 0; frame < frames; frame++) begin
    logic [31:0] commands[2];
    commands = '{32'd0, 32'd0};
    for (int k = 2 * frame; k < 2 * frame + 2 && k < depth; k++) begin
      if (writes[k]) commands[k % 2] = write_command(dut_id, ranks[k], banks[k], 5400 + k, k, tags[k]);
      else commands[k % 2] = read_command(dut_id, ranks[k], banks[k], 5400 + k, k);
    end
    send(command_frame(commands[0], commands[1]), index);
  end
  filled = frame_start(index) + frame_time;

  // send the data once rank 0 has been refreshed
  for (int count = 0; count < 60 && sdram.last_refresh[0] < due - 1.0; count++) @(host_frame_event);
  if (sdram.last_refresh[0] < due - 1.0) fail("(g) rank 0 not refreshed when due");
  drain(1);
  foreach (writes[k]) if (writes[k]) send_frame(write_data_frame(data[k], tags[k]));
  drain(31 + nb_offset + 3);
  config_write(dut_id, REG_READ_LATENCY, latency);

  // check the bypass with every entry queued, and each access once
  bypass_time = sdram_command_time("ACTIVATE", location(ranks[1], banks[1], 5401, 0));
  if (sdram_command_cycle("READ", locs[1]) < 0 ||
      sdram_command_cycle("READ", locs[1]) > sdram_command_cycle("WRITE", locs[0])) begin
    fail("(g) the read of rank 1 was not taken ahead of the waiting write");
  end else if (bypass_time < filled + frame_time) begin
    fail($sformatf("(g) the read of rank 1 was taken %.1f ns after the last command frame, before the queue was full",
                   bypass_time - filled));
  end else begin
    $display("%.1f ns: (g) read of rank 1 taken %.1f ns after the last command frame", now_ns(), bypass_time - filled);
  end
  foreach (locs[k]) begin
    int count;
    string command;
    command = writes[k] ? "WRITE" : "READ";
    count = 0;
    foreach (sdram.log[i]) begin
      if (sdram.log[i].cycle >= since && sdram.log[i].loc == locs[k] && sdram.log[i].name == command) count++;
    end
    if (count != 1) fail($sformatf("(g) queue entry %0d, %s of %s, performed %0d times", k, command, location_name(locs[k]), count));
  end
endtask

// Bring the chip up and queue two reads about eight frames before the SDRAM
// initialization wait ends, so both wait in the queue for the calibration
task automatic bring_up_with_first_access();
  int since;
  int index;
  realtime read_sent;
  since = sdram.cycle;
  bring_up();
  while (sdram.cke_cycles < sdram.INIT_CYCLES - 96) @(host_frame_event);
  read_burst(dut_id, 0, 1, 77, 5);
  send(command_frame(read_command(dut_id, 1, 2, 78, 6), 32'd0), index);
  read_sent = frame_start(index) + frame_time;
  await_mode_register(since);
  await_sdram_ready();
  check_prompt_read(since, read_sent);
endtask

// rst_n in the middle of traffic, after the given number of core cycles and
// while the forwarded clocks are high, so that they must fall with it
task automatic reset_in_traffic(int traffic_frames, int cycles_before);
  fork
    background_traffic(traffic_frames);
    begin
      wait_core_cycles(cycles_before);
      @(posedge sb_tx_clk);
      #(1.0);
      rst_n = 0;
      traffic_stop = 1;
    end
  join
  host_queue.delete();
  unanswered_reads.delete();
  dut_listening = 0;
  host_mode = SEND_ZERO;
  sb_check = 0;
  nb_state = NB_IGNORE;
  dut_model.reset_in_traffic(host_frame);
  $display("%.1f ns: rst_n asserted in traffic", now_ns());
  wait_core_cycles(8);
  check_reset_outputs();
endtask

//----------------------------------------------------------------------------
// Retrain and return-path reset
//----------------------------------------------------------------------------

// Move a receive clock and its data by a fraction of a nanosecond, later if
// positive. The pass-through latency is measured afresh from the first frame
// sent after the move.
task automatic move_phase(bit northbound, real ns);
  if (northbound) begin
    nb_move = ns;
    @(nb_moved);
    nb_rebase_after = now_ns();
  end else begin
    sb_move = ns;
    @(sb_moved);
    sb_rebase_after = now_ns();
  end
  $display("%.1f ns: %s receive clock and data moved by %.2f ns", now_ns(), northbound ? "northbound" : "southbound",
           ns);
endtask

// A relock must restart on the retained frame boundary, so the latency stays
function automatic void check_relock_latency(string direction, real earlier, real later);
  $display("%.1f ns: %s pass-through latency %.2f cycles before the retrain, %.2f after", now_ns(), direction,
           earlier, later);
  if (earlier < 0 || later < 0) fail($sformatf("%s pass-through latency not measured around the retrain", direction));
  else if (later > earlier + 1.99 || later < earlier - 1.99) begin
    fail($sformatf("%s pass-through latency moved by a UI or more in the retrain", direction));
  end
endfunction

// Southbound retrain. The first one measures how many patterns the relock
// swallows; the second sends exactly that many, so a read is the first frame
// read after the restart.
int sb_patterns_lost = -1;

task automatic retrain_southbound();
  int request;
  real earlier;
  earlier = sb_latency;
  sb_relaxed = 1;
  sb_gap = 0;
  sb_watch_first = 1;
  sb_first_passed = -1;
  send(config_frame(dut_id, 0, OP_WRITE, REG_RESET, 32'd1), request);
  if (sb_patterns_lost < 0) begin
    host_mode = SEND_TRAINING;
    wait_frames(24);
    host_mode = SEND_IDLE;
    wait_frames(4);
    if (sb_first_passed < 0) begin
      fail("southbound link did not restart after the retrain");
      return;
    end
    sb_patterns_lost = sb_first_passed - request - 1;
    $display("%.1f ns: southbound retrain restarted after %0d patterns", now_ns(), sb_patterns_lost);
  end else begin
    int read_index;
    repeat (sb_patterns_lost) host_queue.push_back(training_pattern());
    send(command_frame(read_command(dut_id, 1, 3, 4242, 17), 32'd0), read_index);
    wait_frames(4);
    if (sb_first_passed != read_index) begin
      fail($sformatf("first frame after the southbound retrain was %0d, expected the read in %0d", sb_first_passed,
                     read_index));
    end else begin
      $display("%.1f ns: read in the first frame after the southbound retrain", now_ns());
    end
  end
  check_relock_latency("southbound", earlier, sb_latency_last);
  sb_relaxed = 0;
endtask

int nb_patterns_lost = -1;

task automatic retrain_northbound();
  int start;
  real earlier;
  earlier = nb_latency;
  nb_relaxed = 1;
  nb_gap = 0;
  nb_watch_first = 1;
  nb_first_passed = -1;
  drain(dut_model.read_latency + nb_offset + 2);
  config_write(dut_id, REG_RESET, 32'd2);
  wait_frames(2);
  start = ds_frame + 1;
  if (nb_patterns_lost < 0) begin
    ds_training_left = 64;
    wait_frames(72);
    if (nb_first_passed < 0) begin
      fail("northbound link did not restart after the retrain");
      return;
    end
    nb_patterns_lost = nb_first_passed - start;
    $display("%.1f ns: northbound retrain restarted after %0d patterns", now_ns(), nb_patterns_lost);
  end else begin
    int marked;
    ds_training_left = nb_patterns_lost;
    ds_queue.push_back(read_data_frame(64'hA5A5_0000_5A5A_FFFF));
    marked = start + nb_patterns_lost;
    wait_frames(nb_patterns_lost + 6);
    if (nb_first_passed != marked) begin
      fail($sformatf("first northbound frame after the retrain was %0d, expected %0d", nb_first_passed, marked));
    end else begin
      $display("%.1f ns: downstream frame passed in the first frame after the northbound retrain", now_ns());
    end
  end
  check_relock_latency("northbound", earlier, nb_latency_last);
  nb_relaxed = 0;
endtask

// Return-path reset with reads waiting for the recalibration
task automatic return_path_reset();
  int since;
  int index;
  realtime read_sent;
  since = sdram.cycle;
  config_write(dut_id, REG_RESET, 32'd4);
  send(command_frame(read_command(dut_id, 0, 2, 1000, 9), 32'd0), index);
  read_sent = frame_start(index) + frame_time;
  traffic(2, 0, 100, 0);
  read_burst(dut_id, 1, 0, 1001, 10);
  traffic(16, 45, 35, 0);
  check_prompt_read(since, read_sent);
endtask

//----------------------------------------------------------------------------
// Error injection
//----------------------------------------------------------------------------

function automatic frame_t damage(frame_t frame, int bit_index);
  frame[bit_index] = ~frame[bit_index];
  return frame;
endfunction

task automatic exempt(int frames);
  contract_exempt_until = host_frame + frames;
endtask

task automatic crc_cases();
  logic [31:0] command;
  int tag;
  int dropped_read;
  int dropped_key;

  // idle frame hit in its CRC
  $display("%.1f ns: CRC error on an idle frame", now_ns());
  exempt(12);
  send_frame(damage(idle_frame(), 75));
  read_burst(dut_id, 0, 0, 11, 1);
  send_frame(config_frame(dut_id, 0, OP_READ, REG_STATUS, 32'd0));
  drain(3);
  resync();
  read_burst(dut_id, 0, 0, 11, 1);
  traffic(12, 45, 35, 1);

  // command frame hit in its payload, its data frame then discarded
  $display("%.1f ns: CRC error on a command frame", now_ns());
  exempt(12);
  tag = next_tag();
  command = write_command(dut_id, 1, 1, 300, 3, tag);
  send_frame(damage(command_frame(command, read_command(dut_id, 0, 1, 301, 4)), 20));
  send_frame(write_data_frame(64'h1111_2222_3333_4444, tag));
  drain(2);
  resync();
  write_burst(dut_id, 1, 1, 300, 3, 64'h1111_2222_3333_4444, 0);
  read_burst(dut_id, 0, 1, 301, 4);
  read_burst(dut_id, 1, 1, 300, 3);
  traffic(12, 45, 35, 1);

  // write data lost: the write waits, a read of its rank waits behind it
  $display("%.1f ns: CRC error on a write-data frame", now_ns());
  exempt(12);
  tag = next_tag();
  send_frame(command_frame(write_command(dut_id, 0, 2, 400, 5, tag), 32'd0));
  read_burst(dut_id, 0, 3, 401, 6);
  send_frame(damage(write_data_frame(64'h5555_6666_7777_8888, tag), 40));
  drain(3);
  resync();
  write_burst(dut_id, 0, 2, 400, 5, 64'h5555_6666_7777_8888, 1);
  read_burst(dut_id, 0, 3, 401, 6);
  read_burst(dut_id, 0, 2, 400, 5);
  traffic(12, 45, 35, 1);

  // command header hit into the idle code
  $display("%.1f ns: command header damaged into idle", now_ns());
  exempt(12);
  send_frame(damage(command_frame(read_command(dut_id, 1, 2, 402, 7), 32'd0), 0));
  drain(2);
  resync();
  read_burst(dut_id, 1, 2, 402, 7);
  traffic(12, 45, 35, 1);

  // R3: a write whose command header is hit into idle, then a read of its
  // address before the resynchronization. The read must be dropped and its
  // slot left to the passing frame, not answered with the old data.
  $display("%.1f ns: write command header damaged into idle, then a read of its address", now_ns());
  write_burst(dut_id, 0, 3, 404, 12, 64'h0123_4567_0000_0404, 0);
  drain(2);
  read_burst(dut_id, 0, 3, 404, 12);
  drain(4);
  exempt(12);
  tag = next_tag();
  send_frame(damage(command_frame(write_command(dut_id, 0, 3, 404, 12, tag), 32'd0), 0));
  send_frame(write_data_frame(64'h89AB_CDEF_0000_0404, tag));
  send(command_frame(read_command(dut_id, 0, 3, 404, 12), 32'd0), dropped_read);
  dropped_key = dropped_read + dut_model.read_latency;
  slot_watch[dropped_key] = 1;
  drain(2);
  resync();
  write_burst(dut_id, 0, 3, 404, 12, 64'h89AB_CDEF_0000_0404, 0);
  read_burst(dut_id, 0, 3, 404, 12);
  traffic(12, 45, 35, 1);

  // configuration frame hit
  $display("%.1f ns: CRC error on a configuration frame", now_ns());
  exempt(12);
  send_frame(damage(config_frame(dut_id, 0, OP_WRITE, REG_READ_LATENCY, 32'd20), 30));
  drain(2);
  resync();
  traffic(8, 45, 35, 1);

  // reserved and northbound kinds, good and damaged
  $display("%.1f ns: unknown frame kinds", now_ns());
  exempt(12);
  send_frame(make_frame(4'b0110, 64'h0123_4567_89AB_CDEF));
  send_frame(make_frame(HEADER_READ_DATA, 64'hFEDC_BA98_7654_3210));
  read_burst(dut_id, 1, 3, 403, 8);
  send_frame(damage(make_frame(4'b0111, 64'd0), 50));
  drain(2);
  resync();
  traffic(8, 45, 35, 1);

  // tag mismatch on a command, then on a data frame
  $display("%.1f ns: tag mismatches", now_ns());
  exempt(12);
  tag = next_tag();
  send_frame(command_frame(write_command(dut_id, 1, 0, 500, 9, tag + 1), read_command(dut_id, 0, 0, 501, 10)));
  send_frame(write_data_frame(64'h9999_AAAA_BBBB_CCCC, tag + 1));
  drain(2);
  resync();
  traffic(8, 45, 35, 1);
  exempt(12);
  tag = next_tag();
  send_frame(command_frame(write_command(dut_id, 1, 0, 502, 11, tag), 32'd0));
  send_frame(write_data_frame(64'hDDDD_EEEE_FFFF_0000, tag + 3));
  drain(2);
  resync();
  write_burst(dut_id, 1, 0, 502, 11, 64'hDDDD_EEEE_FFFF_0000, 0);
  read_burst(dut_id, 1, 0, 502, 11);
  traffic(12, 45, 35, 1);

  // R3: the slot of the dropped read has long passed
  if (!slot_frames.exists(dropped_key)) begin
    fail("slot of the read after the damaged write command never seen");
  end else if (slot_frames[dropped_key][3:0] == HEADER_READ_DATA ||
               slot_frames[dropped_key][3:0] == HEADER_NOT_READY) begin
    fail($sformatf("read after the damaged write command answered with %021h", slot_frames[dropped_key]));
  end else begin
    $display("%.1f ns: read after the damaged write command dropped, its slot carried the passing frame", now_ns());
  end
endtask

// Slot result of the read sent in a frame, at the latency it was sent with
function automatic int slot_result(int index, int latency);
  return answer_results.exists(index + latency) ? answer_results[index + latency] : 0;
endfunction

// B4 (C4): a read that misses its slot holds a later write of its address
// until the replayed read has returned data (rule 7, which the contract
// monitor checks). A host without the rule is shown too: the write follows
// the missed read at once, and the replayed read returns the newer data.
task automatic write_after_missed_read();
  int index;
  int replay;
  int latency;
  logic [63:0] first;
  logic [63:0] second;
  logic [63:0] third;
  latency = dut_model.read_latency;
  first = 64'hB4B4_0001_0000_0001;
  second = 64'hB4B4_0002_0000_0002;
  third = 64'hB4B4_0003_0000_0003;
  $display("%.1f ns: B4, write after a read that missed its slot", now_ns());
  write_burst(dut_id, 1, 3, 4400, 44, first, 0);
  drain(3);
  read_burst(dut_id, 1, 3, 4400, 44);
  drain(latency + nb_offset + 3);

  // read made to miss with a latency of one frame
  config_write(dut_id, REG_READ_LATENCY, 32'd1);
  send(command_frame(read_command(dut_id, 1, 3, 4400, 44), 32'd0), index);
  drain(nb_offset + 4);
  config_write(dut_id, REG_READ_LATENCY, latency);
  if (slot_result(index, 1) != ANSWER_SEEN_NOT_READY) fail("B4: the short-latency read did not miss its slot");

  // the host resynchronizes and replays the read before the write
  resync();
  send(command_frame(read_command(dut_id, 1, 3, 4400, 44), 32'd0), replay);
  drain(latency + nb_offset + 3);
  if (slot_result(replay, latency) != ANSWER_SEEN_DATA) fail("B4: replayed read returned no data");
  write_burst(dut_id, 1, 3, 4400, 44, second, 0);
  drain(3);
  read_burst(dut_id, 1, 3, 4400, 44);
  drain(latency + nb_offset + 3);

  // without rule 7 the replayed read returns the write that followed it
  exempt(40);
  config_write(dut_id, REG_READ_LATENCY, 32'd1);
  read_burst(dut_id, 1, 3, 4400, 44);
  write_burst(dut_id, 1, 3, 4400, 44, third, 0);
  drain(nb_offset + 4);
  config_write(dut_id, REG_READ_LATENCY, latency);
  resync();
  send(command_frame(read_command(dut_id, 1, 3, 4400, 44), 32'd0), replay);
  slot_watch[replay + latency] = 1;
  drain(latency + nb_offset + 3);
  if (!slot_frames.exists(replay + latency) || slot_frames[replay + latency][67:4] != third) begin
    fail("B4: the replayed read without rule 7 did not return the newer data");
  end else begin
    $display("%.1f ns: without rule 7 the replayed read returned the newer data %016h", now_ns(), third);
  end
endtask

// B7 (C7): W0(A) = 1, W1(A) = 2, R2(A), R3(A). W0's data frame is damaged,
// so the module drops the rest. The replay is cut by a second damaged frame
// after W0 is performed again, and the host replays again from its oldest
// unconfirmed access, W0, since no read after it returned data. Both reads
// then return 2.
task automatic replay_after_two_resyncs();
  int latency;
  int reads[2];
  int tags[2];
  int write_seen;
  logic [63:0] values[2];
  latency = dut_model.read_latency;
  values[0] = 64'hB7B7_0000_0000_0001;
  values[1] = 64'hB7B7_0000_0000_0002;
  $display("%.1f ns: B7, replay after two resynchronizations", now_ns());
  exempt(60);

  // first copy: W0's data damaged, the rest dropped
  foreach (tags[k]) tags[k] = next_tag();
  send_frame(damage(write_data_frame(values[0], tags[0]), 33));
  send_frame(command_frame(write_command(dut_id, 0, 2, 4500, 45, tags[0]), 32'd0));
  send_frame(write_data_frame(values[1], tags[1]));
  send_frame(command_frame(write_command(dut_id, 0, 2, 4500, 45, tags[1]), 32'd0));
  send(command_frame(read_command(dut_id, 0, 2, 4500, 45), 32'd0), reads[0]);
  send(command_frame(read_command(dut_id, 0, 2, 4500, 45), 32'd0), reads[1]);
  drain(latency + nb_offset + 2);
  if (slot_result(reads[0], latency) != 0) fail("B7: R2 answered although the module was dropping");

  // first replay, cut after W0 by a damaged data frame
  resync();
  write_seen = sdram.write_count;
  foreach (tags[k]) tags[k] = next_tag();
  send_frame(write_data_frame(values[0], tags[0]));
  send_frame(command_frame(write_command(dut_id, 0, 2, 4500, 45, tags[0]), 32'd0));
  drain(2);
  if (sdram.write_count == write_seen) fail("B7: replayed W0 not performed before the second damaged frame");
  send_frame(damage(write_data_frame(values[1], tags[1]), 61));
  send_frame(command_frame(write_command(dut_id, 0, 2, 4500, 45, tags[1]), 32'd0));
  send(command_frame(read_command(dut_id, 0, 2, 4500, 45), 32'd0), reads[0]);
  send(command_frame(read_command(dut_id, 0, 2, 4500, 45), 32'd0), reads[1]);
  drain(latency + nb_offset + 2);
  if (slot_result(reads[0], latency) != 0) fail("B7: R2 answered although the module was dropping");

  // second replay from W0, within the host contract
  resync();
  contract_exempt_until = host_frame;
  foreach (tags[k]) begin
    tags[k] = next_tag();
    send_frame(write_data_frame(values[k], tags[k]));
    send_frame(command_frame(write_command(dut_id, 0, 2, 4500, 45, tags[k]), 32'd0));
    drain(3);
  end
  foreach (reads[k]) begin
    send(command_frame(read_command(dut_id, 0, 2, 4500, 45), 32'd0), reads[k]);
    slot_watch[reads[k] + latency] = 1;
    drain(3);
  end
  drain(latency + nb_offset);
  foreach (reads[k]) begin
    if (!slot_frames.exists(reads[k] + latency) || slot_frames[reads[k] + latency][3:0] != HEADER_READ_DATA ||
        slot_frames[reads[k] + latency][67:4] != values[1]) begin
      fail($sformatf("B7: R%0d after the final replay did not return 2", k + 2));
    end
  end
  $display("%.1f ns: B7 reads after the final replay returned %016h", now_ns(), values[1]);
endtask

// R1: writes to modules 2 and 5 ahead of one of ours. A module that gave
// each write the next data frame or the data frame with its tag would take
// module 2's data. With equal tags, six more writes put module 2's write
// eight writes before ours.
task automatic foreign_writes(bit equal_tags, bit data_first, int number);
  int rank;
  int bank;
  int row;
  int column;
  int tags[3];
  logic [63:0] data[3];
  logic [31:0] commands[3];
  string tag_kind;
  string data_order;
  rank = number & 1;
  bank = number;
  row = 1700 + number;
  column = 20 + number;
  data[0] = {32'hD2D2_0000 + number, $urandom};
  data[1] = {32'hD5D5_0000 + number, $urandom};
  data[2] = {32'h0000_0000 + number, $urandom};
  if (equal_tags) tag_kind = "equal";
  else tag_kind = "differing";
  if (data_first) data_order = "before";
  else data_order = "after";
  $display("%.1f ns: writes to modules 2 and 5 before ours, %s tags, data %s the commands", now_ns(), tag_kind,
           data_order);
  if (equal_tags) begin
    write_burst(2, rank, bank, row, column, data[0], data_first);
    for (int i = 0; i < 6; i++) write_burst(i & 1 ? 2 : 5, 1 - rank, i & 3, 1800 + i, i, {$urandom, $urandom}, i & 1);
    tags[1] = next_tag();
    tags[2] = next_tag();
    commands[1] = write_command(5, rank, bank, row, column, tags[1]);
    commands[2] = write_command(dut_id, rank, bank, row, column, tags[2]);
    if (data_first) begin
      send_frame(write_data_frame(data[1], tags[1]));
      send_frame(write_data_frame(data[2], tags[2]));
    end
    send_frame(command_frame(commands[1], commands[2]));
    if (!data_first) begin
      send_frame(write_data_frame(data[1], tags[1]));
      send_frame(write_data_frame(data[2], tags[2]));
    end
  end else begin
    foreach (tags[k]) tags[k] = next_tag();
    commands[0] = write_command(2, rank, bank, row, column, tags[0]);
    commands[1] = write_command(5, rank, bank, row, column, tags[1]);
    commands[2] = write_command(dut_id, rank, bank, row, column, tags[2]);
    if (data_first) foreach (tags[k]) send_frame(write_data_frame(data[k], tags[k]));
    send_frame(command_frame(commands[0], commands[1]));
    send_frame(command_frame(commands[2], 32'd0));
    if (!data_first) foreach (tags[k]) send_frame(write_data_frame(data[k], tags[k]));
  end
  drain(3);
  read_burst(dut_id, rank, bank, row, column);
  drain(4);
endtask

//----------------------------------------------------------------------------
// Orders and collisions
//----------------------------------------------------------------------------

// B1 (C1): two writes in one command frame with their data already in, every
// beat distinct. The second ACTIVATE comes six cycles after the first WRITE
// and changes the write-data buffer output under the first write's beat 7.
// The second write goes to rank 0, then to rank 1.
task automatic back_to_back_writes();
  for (int second_rank = 0; second_rank < 2; second_rank++) begin
    int tags[2];
    int locs[2];
    int writes[2];
    logic [63:0] data[2];
    bit refreshed;
    $display("%.1f ns: two writes back to back, the second to rank %0d", now_ns(), second_rank);
    foreach (data[k]) begin
      for (int beat = 0; beat < 8; beat++) data[k][8 * beat +: 8] = 8'(32 * second_rank + 16 * k + beat + 1);
      data[k][63:56] = 8'(8'hE0 + 2 * second_rank + k);
      tags[k] = next_tag();
      send_frame(write_data_frame(data[k], tags[k]));
    end
    locs[0] = location(0, 0, 1400 + second_rank, 40);
    locs[1] = location(second_rank, 1, 1400 + second_rank, 41);
    send_frame(command_frame(write_command(dut_id, 0, 0, 1400 + second_rank, 40, tags[0]),
                             write_command(dut_id, second_rank, 1, 1400 + second_rank, 41, tags[1])));
    drain(4);
    read_burst(dut_id, 0, 0, 1400 + second_rank, 40);
    read_burst(dut_id, second_rank, 1, 1400 + second_rank, 41);
    foreach (writes[k]) writes[k] = sdram_command_cycle("WRITE", locs[k]);
    refreshed = 0;
    foreach (sdram.log[i]) begin
      if (sdram.log[i].name == "REFRESH" && sdram.log[i].cycle > writes[0] && sdram.log[i].cycle < writes[1]) refreshed = 1;
    end
    if (writes[0] < 0 || writes[1] < 0) fail("back-to-back writes not seen at the SDRAM");
    else if (refreshed) $display("%.1f ns: a refresh came between the writes, spacing not checked", now_ns());
    else if (writes[1] - writes[0] != 8) fail($sformatf("back-to-back WRITEs %0d cycles apart, expected 8",
                                                         writes[1] - writes[0]));
  end
  drain(4);
endtask

// B5 (C5): configuration reads with the broadcast bit are answered only by
// the module named, here the downstream module, this module, and a module
// that is not on the bench's channel
task automatic broadcast_reads();
  int index;
  int other;
  $display("%.1f ns: broadcast configuration reads", now_ns());
  ds_answer_slot = -1;
  send(config_frame(ds_id, 1, OP_READ, REG_IDENTITY, 32'd0), index);
  for (int count = 0; count < 60 && ds_answer_slot < 0; count++) @(host_frame_event);
  if (ds_answer_slot < 0) fail("no answer from the downstream module to a broadcast read naming it");
  config_value.delete(REG_IDENTITY);
  send(config_frame(dut_id, 1, OP_READ, REG_IDENTITY, 32'd0), index);
  for (int count = 0; count < 60 && !config_value.exists(REG_IDENTITY); count++) @(host_frame_event);
  if (!config_value.exists(REG_IDENTITY)) fail("no answer to a broadcast read naming this module");
  other = 6;
  while (other == dut_id || other == ds_id) other--;
  send_frame(config_frame(other, 1, OP_READ, REG_STATUS, 32'd0));
  drain(dut_model.read_latency + nb_offset + 4);
endtask

task automatic collision_cases();
  int tag;
  int index;
  int ds_latency;

  // Write command and data in both orders, one to four frames apart. The
  // read-back of each write follows within four frames of it, against
  // rule 3, to keep a read of the rank waiting behind the write.
  $display("%.1f ns: write command and data in both orders", now_ns());
  exempt(70);
  for (int gap = 1; gap <= 4; gap++) begin
    tag = next_tag();
    send_frame(command_frame(write_command(dut_id, gap & 1, gap, 600 + gap, gap, tag), 32'd0));
    drain(gap - 1);
    send_frame(write_data_frame({32'hC0DE_0000 + gap, 32'h0000_1111 * gap}, tag));
    read_burst(dut_id, gap & 1, gap, 600 + gap, gap);
    drain(4);
  end
  for (int gap = 1; gap <= 4; gap++) begin
    tag = next_tag();
    send_frame(write_data_frame({32'hDA7A_0000 + gap, 32'h0000_2222 * gap}, tag));
    drain(gap - 1);
    send_frame(command_frame(write_command(dut_id, 1 - (gap & 1), gap - 1, 610 + gap, gap, tag),
                             read_command(dut_id, 1 - (gap & 1), gap - 1, 610 + gap, gap)));
    drain(4);
  end

  // read after write to one address, in one frame and in the next
  $display("%.1f ns: read after write to the same address", now_ns());
  exempt(12);
  tag = next_tag();
  send_frame(command_frame(write_command(dut_id, 0, 0, 700, 0, tag), read_command(dut_id, 0, 0, 700, 0)));
  send_frame(write_data_frame(64'h0BAD_CAFE_0000_0001, tag));
  tag = next_tag();
  send_frame(write_data_frame(64'h0BAD_CAFE_0000_0002, tag));
  send_frame(command_frame(write_command(dut_id, 0, 0, 700, 0, tag), 32'd0));
  read_burst(dut_id, 0, 0, 700, 0);
  drain(6);

  // same bank, different rows
  $display("%.1f ns: same bank, different rows", now_ns());
  exempt(12);
  tag = next_tag();
  send_frame(command_frame(write_command(dut_id, 1, 2, 800, 1, tag), read_command(dut_id, 1, 2, 801, 1)));
  send_frame(write_data_frame(64'h0000_0800_0000_0001, tag));
  tag = next_tag();
  send_frame(command_frame(write_command(dut_id, 1, 2, 802, 1, tag), read_command(dut_id, 1, 2, 800, 1)));
  send_frame(write_data_frame(64'h0000_0802_0000_0001, tag));
  drain(8);

  // writes to other modules count in the channel numbering
  $display("%.1f ns: writes of other modules between ours", now_ns());
  for (int i = 0; i < 3; i++) begin
    write_burst(ds_id, 0, i, 900, i, {$urandom, $urandom}, i & 1);
    write_burst(dut_id, 1, i, 901, i, {$urandom, $urandom}, 0);
    write_burst(7 - (dut_id & 1), 0, 3, 902, i, {$urandom, $urandom}, 1);
    read_burst(dut_id, 1, i, 901, i);
    drain(2);
  end

  // R1
  foreign_writes(0, 0, 0);
  foreign_writes(0, 1, 1);
  foreign_writes(1, 0, 2);
  foreign_writes(1, 1, 3);

  back_to_back_writes();
  broadcast_reads();

  // two reads in one frame, in every combination of modules
  $display("%.1f ns: two reads in one frame", now_ns());
  exempt(30);
  send_frame(command_frame(read_command(dut_id, 0, 1, 1100, 1), read_command(dut_id, 1, 1, 1101, 2)));
  drain(3);
  send_frame(command_frame(read_command(ds_id, 0, 2, 1102, 3), read_command(dut_id, 1, 2, 1103, 4)));
  drain(3);
  send_frame(command_frame(read_command(dut_id, 0, 3, 1104, 5), read_command(ds_id, 1, 3, 1105, 6)));
  drain(8);

  // busy slot: the downstream module answers in our slot
  $display("%.1f ns: busy slot", now_ns());
  ds_latency = ds_model.read_latency;
  config_write(ds_id, REG_READ_LATENCY, ds_latency - 1);
  read_burst(dut_id, 0, 0, 1200, 1);
  read_burst(ds_id, 0, 0, 1201, 2);
  busy_allowed++;
  drain(30);
  config_write(ds_id, REG_READ_LATENCY, ds_latency);
  if (busy_allowed != 0) fail("the busy slot did not occur");
  busy_allowed = 0;

  // read latency too short: the read misses its slot
  $display("%.1f ns: read that misses its slot", now_ns());
  config_write(dut_id, REG_READ_LATENCY, 32'd1);
  read_burst(dut_id, 1, 1, 1300, 2);
  drain(2);
  read_burst(dut_id, 0, 2, 1301, 3);
  drain(8);
  config_write(dut_id, REG_READ_LATENCY, 32'd16);
  drain(20);

  // registers, including addresses that are not used
  $display("%.1f ns: register accesses", now_ns());
  begin
    logic [31:0] value;
    config_write(dut_id, REG_REFRESH, 32'd48);
    config_write(dut_id, REG_TIMING, {17'd0, 4'd7, 3'd2, 3'd2, 3'd2, 2'd2});
    config_write(dut_id, REG_CONTROL, 32'h0000_0000);
    config_write(dut_id, 8'h07, 32'hFFFF_FFFF);
    config_write(dut_id, REG_IDENTITY, 32'hFFFF_FFFF);
    config_read(REG_CONTROL, value);
    config_read(REG_REFRESH, value);
    config_read(REG_TIMING, value);
    config_read(8'h07, value);
    config_read(8'h40, value);
    config_read(REG_RESET, value);
    config_read(REG_IDENTITY, value);
    config_write(dut_id, REG_REFRESH, 32'd64);
  end

  // short refresh interval, so refreshes meet reads of both ranks
  $display("%.1f ns: traffic with a short refresh interval", now_ns());
  config_write(dut_id, REG_REFRESH, 32'd16);
  for (int i = 0; i < 64; i++) begin
    if (i % 4 == 3) send_frame(idle_frame());
    else read_burst(dut_id, i & 1, (i >> 1) & 3, 1500 + i, i);
  end
  config_write(dut_id, REG_REFRESH, 32'd64);
endtask

//----------------------------------------------------------------------------
// Refresh against sustained and reordered traffic
//----------------------------------------------------------------------------

function automatic int sdram_command_cycle(string name, int loc);
  for (int i = sdram.log.size() - 1; i >= 0; i--) begin
    if (sdram.log[i].name == name && sdram.log[i].loc == loc) return sdram.log[i].cycle;
  end
  return -1;
endfunction

function automatic realtime sdram_command_time(string name, int loc);
  for (int i = sdram.log.size() - 1; i >= 0; i--) begin
    if (sdram.log[i].name == name && sdram.log[i].loc == loc) return sdram.log[i].time_ns;
  end
  return -1;
endfunction

// R4 and B2 (C2): rank 0 at the limit of rules 1 and 3. Every four frames
// carry two data frames and two command frames, each with a write and a
// read, spread over the four banks, so each bank sees one access in four
// frames. The earlier pattern of C2, a write and a read to each of two banks,
// breaks rule 3 and is not run. Each read reads a row written four frames
// before, and the writes go to rows that were never read (rule 7).
task automatic same_bank_limit();
  int refreshes;
  int missed;
  int frames;
  logic [31:0] value;
  config_write(dut_id, REG_NOT_READY, 32'd0);
  config_write(dut_id, REG_QUEUE_FULL, 32'd0);
  drain(4);
  refreshes = sdram.refresh_count[0];
  missed = missed_answers;
  frames = 0;
  $display("%.1f ns: every bank of rank 0 at the limit of the host contract until rank 0 is refreshed 14 times",
           now_ns());
  for (int period = 0; period < 200 && sdram.refresh_count[0] - refreshes < 14; period++) begin
    int tags[2];
    int first;
    int row;
    int column;
    first = period & 1;
    row = 2000 + period;
    column = period & 127;
    tags[0] = next_tag();
    tags[1] = next_tag();
    send_frame(write_data_frame({$urandom, $urandom}, tags[0]));
    send_frame(write_data_frame({$urandom, $urandom}, tags[1]));
    send_frame(command_frame(write_command(dut_id, 0, first, row, column, tags[0]),
                             read_command(dut_id, 0, 1 - first, row - 1, (period - 1) & 127)));
    send_frame(command_frame(write_command(dut_id, 0, first + 2, row, column, tags[1]),
                             read_command(dut_id, 0, 3 - first, row - 1, (period - 1) & 127)));
    frames += 4;
  end
  drain(dut_model.read_latency + nb_offset + 4);

  // check the counts
  $display("%.1f ns: %0d frames at the bank limit, %0d refreshes of rank 0, %0d reads not ready", now_ns(), frames,
           sdram.refresh_count[0] - refreshes, missed_answers - missed);
  if (sdram.refresh_count[0] - refreshes < 14) fail("rank 0 refreshed fewer than 14 times at the bank limit");
  if (missed_answers != missed) fail("reads not ready at the bank limit");
  config_read(REG_NOT_READY, value);
  if (value != 0) fail($sformatf("read-not-ready counter %0d at the bank limit", value));
  config_read(REG_QUEUE_FULL, value);
  if (value != 0) fail($sformatf("queue-full counter %0d at the bank limit", value));
endtask

realtime read_prompt = 0;

// Wait for a refresh of a rank with no traffic and return when the next one
// falls due. The timer keeps its period whatever the delay of a refresh.
task automatic next_refresh_due(int rank, output realtime due);
  int refreshes;
  refreshes = sdram.refresh_count[rank];
  while (sdram.refresh_count[rank] == refreshes) @(host_frame_event);
  due = sdram.last_refresh[rank] + dut_model.refresh_interval * 8 * 2 * period;
endtask

// First host frame whose command reaches the scheduler at least the given
// number of frames before a time
function automatic int frame_before(realtime due, real frames_before);
  int frame;
  frame = host_frame + 2;
  while (host_time0 + (frame + frames_before) * frame_time + read_prompt < due) frame++;
  return frame;
endfunction

function automatic int read_count_at(int loc);
  int count;
  count = 0;
  foreach (sdram.log[i]) if (sdram.log[i].name == "READ" && sdram.log[i].loc == loc) count++;
  return count;
endfunction

// (c) Bypass with a longer queue: a write of rank 0 waits for its data at the
// head when rank 0 falls due for refresh, with reads of both ranks behind it.
// The read of rank 1 in second place is taken while rank 0 refreshes, and
// the entries behind it must move up, so each read is performed once.
// (d) Return-path reset with reads of both ranks queued and rank 0's refresh
// falling in the recalibration: no queued access may start before the
// calibration READ, the bypass included, and the first queued read must
// follow it at once.
// (f) The same with the ranks swapped: a read of rank 1 at the head, one of
// rank 0 in second place, and rank 1 refreshing while the calibration
// activates rank 0. The calibration must not take the second entry's place
// in the queue, so every queued read is performed exactly once.
task automatic queue_refresh_cases();
  realtime due;
  int first;
  int tag;
  int since;
  int calibration_read;
  int early;
  int index;
  int locs[6];
  realtime read_sent;
  config_write(dut_id, REG_TIMING, {17'd0, 4'd15, 3'd2, 3'd2, 3'd2, 2'd2});

  // (c)
  $display("%.1f ns: bypass of the second entry with more entries queued", now_ns());
  next_refresh_due(0, due);
  first = frame_before(due, 3.6);
  while (host_frame < first - 1) send_frame(idle_frame());
  tag = next_tag();
  send_frame(command_frame(write_command(dut_id, 0, 0, 5000, 50, tag), 32'd0));
  locs[0] = location(1, 0, 5001, 51);
  locs[1] = location(0, 1, 5002, 52);
  locs[2] = location(1, 2, 5003, 53);
  read_burst(dut_id, 1, 0, 5001, 51);
  read_burst(dut_id, 0, 1, 5002, 52);
  read_burst(dut_id, 1, 2, 5003, 53);
  send_frame(write_data_frame(64'hC0C0_5000_0000_0050, tag));
  locs[3] = location(1, 1, 5004, 54);
  locs[4] = location(0, 3, 5005, 55);
  read_burst(dut_id, 1, 1, 5004, 54);
  read_burst(dut_id, 0, 3, 5005, 55);
  drain(dut_model.read_latency + nb_offset + 3);
  for (int k = 0; k < 5; k++) begin
    if (read_count_at(locs[k]) != 1) fail($sformatf("(c) %s read %0d times", location_name(locs[k]), read_count_at(locs[k])));
  end
  if (sdram_command_cycle("READ", locs[0]) > sdram_command_cycle("WRITE", location(0, 0, 5000, 50))) begin
    fail("(c) the read of rank 1 was not taken ahead of the waiting write during the refresh");
  end else begin
    $display("%.1f ns: read of rank 1 taken ahead of the waiting write, %0d SDRAM cycles before it", now_ns(),
             sdram_command_cycle("WRITE", location(0, 0, 5000, 50)) - sdram_command_cycle("READ", locs[0]));
  end

  // (d)
  $display("%.1f ns: return-path reset with reads queued and a refresh in the recalibration", now_ns());
  next_refresh_due(0, due);
  first = frame_before(due - 56 * 2 * period, 0.0);
  while (host_frame < first - 1) send_frame(idle_frame());
  since = sdram.cycle;
  config_write(dut_id, REG_RESET, 32'd4);
  send(command_frame(read_command(dut_id, 0, 1, 5101, 61), 32'd0), index);
  read_sent = frame_start(index) + frame_time;
  read_burst(dut_id, 1, 2, 5102, 62);
  read_burst(dut_id, 0, 2, 5103, 63);
  read_burst(dut_id, 1, 3, 5104, 64);
  drain(dut_model.read_latency + nb_offset + 3);
  calibration_read = -1;
  early = 0;
  foreach (sdram.log[i]) begin
    if (sdram.log[i].cycle < since) continue;
    if (sdram.log[i].name == "READ" && sdram.log[i].loc == CALIBRATION_LOCATION && calibration_read < 0) begin
      calibration_read = sdram.log[i].cycle;
    end
    if (calibration_read < 0 && sdram.log[i].name == "ACTIVATE" && sdram.log[i].rank == 1) early++;
    if (calibration_read < 0 && sdram.log[i].name == "ACTIVATE" && sdram.log[i].rank == 0 &&
        sdram.log[i].loc != location(0, 3, 8191, 0)) early++;
  end
  if (early > 0) fail("(d) a queued access started before the calibration read");
  begin
    int refresh_cycle;
    refresh_cycle = -1;
    foreach (sdram.log[i]) begin
      if (sdram.log[i].cycle >= since && sdram.log[i].name == "REFRESH" && sdram.log[i].rank == 0 && refresh_cycle < 0) begin
        refresh_cycle = sdram.log[i].cycle;
      end
    end
    $display("%.1f ns: refresh of rank 0 %0d SDRAM cycles before the calibration read", now_ns(),
             calibration_read - refresh_cycle);
    if (refresh_cycle < 0 || refresh_cycle > calibration_read + 12) fail("(d) no refresh of rank 0 during the recalibration");
  end
  check_prompt_read(since, read_sent);

  // (f), with the reset moved by a frame when the refresh missed both
  // calibration ACTIVATEs
  $display("%.1f ns: return-path reset with a read of rank 1 at the head and rank 1's refresh in the recalibration",
           now_ns());
  begin
    int lead[3] = '{44, 32, 56};
    bit overlap;
    overlap = 0;
    for (int attempt = 0; attempt < 3 && !overlap; attempt++) begin
      int refresh_cycle;
      int calibration_activates[$];
      int row;
      row = 5200 + 10 * attempt;
      next_refresh_due(1, due);
      first = frame_before(due - lead[attempt] * 2 * period, 0.0);
      while (host_frame < first - 1) send_frame(idle_frame());
      since = sdram.cycle;
      config_write(dut_id, REG_RESET, 32'd4);
      locs[0] = location(1, 1, row + 1, 71);
      locs[1] = location(0, 1, row + 2, 72);
      locs[2] = location(1, 2, row + 3, 73);
      locs[3] = location(0, 2, row + 4, 74);
      send(command_frame(read_command(dut_id, 1, 1, row + 1, 71), 32'd0), index);
      read_sent = frame_start(index) + frame_time;
      read_burst(dut_id, 0, 1, row + 2, 72);
      read_burst(dut_id, 1, 2, row + 3, 73);
      read_burst(dut_id, 0, 2, row + 4, 74);
      drain(dut_model.read_latency + nb_offset + 3);

      // find the refresh of rank 1 and the calibration ACTIVATEs
      refresh_cycle = -1;
      foreach (sdram.log[i]) begin
        if (sdram.log[i].cycle < since) continue;
        if (sdram.log[i].name == "REFRESH" && sdram.log[i].rank == 1 && refresh_cycle < 0) refresh_cycle = sdram.log[i].cycle;
        if (sdram.log[i].name == "ACTIVATE" && sdram.log[i].loc == location(0, 3, 8191, 0)) begin
          calibration_activates.push_back(sdram.log[i].cycle);
        end
      end
      foreach (calibration_activates[i]) begin
        if (refresh_cycle >= 0 && calibration_activates[i] > refresh_cycle &&
            calibration_activates[i] < refresh_cycle + dut_model.t_rfc) begin
          overlap = 1;
        end
        $display("%.1f ns: calibration ACTIVATE %0d SDRAM cycles after the refresh of rank 1", now_ns(),
                 calibration_activates[i] - refresh_cycle);
      end

      // each queued read once, and the first at once after the calibration
      for (int k = 0; k < 4; k++) begin
        if (read_count_at(locs[k]) != 1) fail($sformatf("(f) %s read %0d times", location_name(locs[k]), read_count_at(locs[k])));
      end
      check_prompt_read(since, read_sent);
    end
    if (!overlap) fail("(f) no calibration ACTIVATE while rank 1 refreshed");
  end
  config_write(dut_id, REG_TIMING, {17'd0, 4'd7, 3'd2, 3'd2, 3'd2, 2'd2});
endtask

// Full load at the longest read latency, 31 frames, with a read or a
// configuration read in every frame, so that the release list holds all 32
// entries. A configuration read every 34 frames moves two places along the
// list each time, and over 16 of them the oldest or the newest entry of the
// full list is a configuration read at every place. Every read must return
// its own data and every configuration read its register. The list fills only
// where a read is queued in the cycle of the northbound frame boundary, before
// the framer removes the list head, as in the link phases of the refresh run.
task automatic longest_latency_load();
  int latency;
  int checked;
  latency = dut_model.read_latency;
  $display("%.1f ns: full load at a read latency of 31 frames, a configuration read every 34 frames", now_ns());
  config_write(dut_id, REG_READ_LATENCY, 32'd31);
  drain(2);
  checked = checked_answers;
  for (int i = 0; i < 16 * 34; i++) begin
    if (i % 34 == 0) send_frame(config_frame(dut_id, 0, OP_READ, REG_REFRESH, 32'd0));
    else read_burst(dut_id, (i % 8) >> 2, i % 4, $urandom_range(8190), $urandom_range(127));
  end
  drain(31 + nb_offset + 4);
  config_write(dut_id, REG_READ_LATENCY, latency);
  $display("%.1f ns: %0d answers at the longest latency", now_ns(), checked_answers - checked);
  if (checked_answers - checked != 16 * 34) fail($sformatf("%0d answers at the longest latency, expected %0d",
                                                           checked_answers - checked, 16 * 34));
endtask

// R2: read A of rank 0 and, one frame later, read B of rank 1, where rank 0
// is about to refresh, so that B is issued and completes first. The read
// latency is the shortest at which a read of an idle rank carries data, so
// A, issued at least 20 cycles late, misses its slot. That slot must be read
// not ready, never A's old entry with a good CRC, and B's slot carries B's data.
task automatic early_slot_cases();
  int fastest;
  int index;
  int refreshes;
  int reversed;
  int happened;
  realtime start;
  realtime prompt;
  realtime refresh_period;
  realtime refresh_seen;
  int a_index[3];
  int b_index[3];
  realtime b_start[3];

  // shortest latency with data, each probe within 300 cycles after a refresh of rank 1 so that none holds it
  fastest = 0;
  prompt = 0;
  for (int latency = 2; latency < 12 && fastest == 0; latency++) begin
    if (now_ns() - sdram.last_refresh[1] > 300 * 2 * period) begin
      refreshes = sdram.refresh_count[1];
      while (sdram.refresh_count[1] == refreshes) @(host_frame_event);
    end
    config_write(dut_id, REG_READ_LATENCY, latency);
    send(command_frame(read_command(dut_id, 1, 0, 3000 + latency, latency), 32'd0), index);
    start = frame_start(index);
    drain(latency + nb_offset + 3);
    if (answer_results.exists(index + latency) && answer_results[index + latency] == ANSWER_SEEN_DATA) begin
      fastest = latency;
      prompt = sdram_command_time("ACTIVATE", location(1, 0, 3000 + latency, 0)) - start;
    end
  end
  if (fastest == 0) begin
    fail("no read latency below 12 frames gives read data");
    return;
  end
  $display("%.1f ns: shortest read latency with data %0d frames, ACTIVATE %.1f ns after the frame start", now_ns(),
           fastest, prompt);
  read_prompt = prompt;

  // Time the pairs from one refresh of rank 0 seen at the pins with no
  // traffic, because the refresh timer keeps its period whatever the delay of
  // a refresh. A tRFC of 15 holds the rank long enough for B to go first.
  $display("%.1f ns: reads of rank 0 and rank 1 when rank 0 is about to refresh", now_ns());
  config_write(dut_id, REG_TIMING, {17'd0, 4'd15, 3'd2, 3'd2, 3'd2, 2'd2});
  refreshes = sdram.refresh_count[0];
  while (sdram.refresh_count[0] == refreshes) @(host_frame_event);
  refresh_seen = sdram.last_refresh[0];
  refresh_period = dut_model.refresh_interval * 8 * 2 * period;
  for (int pair = 0; pair < 3; pair++) begin
    int frame_a;
    int tag;
    realtime due;

    // A's unheld ACTIVATE 0 to 11 cycles after the refresh, after a write of rank 0 one frame earlier
    due = refresh_seen + (pair + 1) * refresh_period;
    frame_a = host_frame + 3;
    while (host_time0 + frame_a * frame_time + prompt < due) frame_a++;
    while (host_frame < frame_a - 3) send_frame(idle_frame());
    tag = next_tag();
    send_frame(write_data_frame({$urandom, $urandom}, tag));
    send_frame(command_frame(write_command(dut_id, 0, 1 + pair, 3100 + pair, pair, tag), 32'd0));
    send(command_frame(read_command(dut_id, 0, 0, 3200 + pair, pair), 32'd0), a_index[pair]);
    send(command_frame(read_command(dut_id, 1, pair, 3300 + pair, pair), 32'd0), b_index[pair]);
    b_start[pair] = frame_start(b_index[pair]);
    if (a_index[pair] != frame_a) fail($sformatf("read A sent in frame %0d, meant for %0d", a_index[pair], frame_a));
  end

  // B3 (C3): 31 more reads of rank 1 after the last B, so that the 32nd read
  // after the last A has A's completion flag index. Each read returns its own
  // location's data or is not ready, never A's data.
  for (int i = 0; i < 31; i++) send_frame(command_frame(read_command(dut_id, 1, (3 + i) & 3, 3400 + i, i), 32'd0));
  drain(fastest + nb_offset + 4);
  begin
    int with_data;
    int not_ready;
    with_data = 0;
    not_ready = 0;
    for (int i = 0; i < 32; i++) begin
      int result;
      result = slot_result(b_index[2] + i, fastest);
      if (result == ANSWER_SEEN_DATA) with_data++;
      if (result == ANSWER_SEEN_NOT_READY) not_ready++;
    end
    $display("%.1f ns: B3, 32 reads after a late read, %0d with their own data, %0d not ready", now_ns(), with_data,
             not_ready);
    if (with_data + not_ready != 32) fail("B3: reads after the late read not all answered");
  end

  // which pairs the SDRAM saw in reverse order
  reversed = 0;
  happened = 0;
  for (int pair = 0; pair < 3; pair++) begin
    int read_a;
    int read_b;
    int result_a;
    int result_b;
    bit b_prompt;
    read_a = sdram_command_cycle("READ", location(0, 0, 3200 + pair, pair));
    read_b = sdram_command_cycle("READ", location(1, pair, 3300 + pair, pair));
    if (read_a < 0 || read_b < 0) begin
      fail($sformatf("pair %0d of reads not seen at the SDRAM", pair));
      continue;
    end
    $display("%.1f ns: pair %0d, READ of rank 1 %0d SDRAM cycles after the READ of rank 0", now_ns(), pair,
             read_b - read_a);
    if (read_b > read_a) continue;
    reversed++;
    result_a = answer_results.exists(a_index[pair] + fastest) ? answer_results[a_index[pair] + fastest] : 0;
    result_b = answer_results.exists(b_index[pair] + fastest) ? answer_results[b_index[pair] + fastest] : 0;
    b_prompt = sdram_command_time("ACTIVATE", location(1, pair, 3300 + pair, 0)) - b_start[pair] < prompt + 1.0;
    if (result_a != ANSWER_SEEN_NOT_READY) begin
      fail($sformatf("pair %0d: read of rank 0 issued after the read of rank 1, but its slot was not read not ready",
                     pair));
    end
    if (b_prompt && result_b != ANSWER_SEEN_DATA) begin
      fail($sformatf("pair %0d: read of rank 1 issued at once, but its slot had no data", pair));
    end
    if (result_a == ANSWER_SEEN_NOT_READY && result_b == ANSWER_SEEN_DATA) happened++;
  end
  $display("%.1f ns: %0d of 3 pairs read rank 1 first, %0d of them with rank 0's slot not ready and rank 1's data",
           now_ns(), reversed, happened);
  if (happened == 0) fail("no pair returned rank 1's read before rank 0's with the earlier slot missed");

  // default timing and latency
  config_write(dut_id, REG_TIMING, {17'd0, 4'd7, 3'd2, 3'd2, 3'd2, 2'd2});
  config_write(dut_id, REG_READ_LATENCY, 32'd16);
endtask

//----------------------------------------------------------------------------
// Runs
//----------------------------------------------------------------------------

task automatic run(string name);
  case (name)
    "workload": begin
      int rank_bank;
      real last;
      real gap_max;
      bring_up();
      await_sdram_ready();
      traffic(32, 40, 30, 1);
      drain(24);
      $display("FIGURE full_load_start_ns %.0f", now_ns());
      measure_returns = 1;
      for (int i = 0; i < 120; i++) begin
        rank_bank = i % 8;
        read_burst(dut_id, rank_bank >> 2, rank_bank & 3, $urandom_range(8190), $urandom_range(127));
      end
      wait_frames(dut_model.read_latency + nb_offset + 2);
      measure_returns = 0;
      $display("FIGURE full_load_end_ns %.0f", now_ns());
      gap_max = 0;
      for (int i = 1; i < return_times.size(); i++) begin
        real gap;
        gap = (return_times[i] - return_times[i - 1]) / period;
        if (gap > gap_max) gap_max = gap;
      end
      if (return_times.size() != 120) fail($sformatf("%0d read returns at full load, expected 120", return_times.size()));
      if (gap_max > 24.01 || gap_max < 23.99) fail($sformatf("read returns %.2f cycles apart at full load", gap_max));
      $display("FIGURE read_return_cycles %0d", $rtoi(gap_max + 0.5));
      $display("FIGURE sb_pass_cycles %.2f", sb_pass_max);
      $display("FIGURE nb_pass_cycles %.2f", nb_pass_max);
    end
    "idle": begin
      bring_up();
      await_sdram_ready();
      drain(24);
      $display("FIGURE idle_start_ns %.0f", now_ns());
      drain(180);
      $display("FIGURE idle_end_ns %.0f", now_ns());

      // A read after the long idle gap must land in its slot, so the command
      // counter kept step with the return-clock slot counter while idle
      traffic(4, 100, 0, 0);
      drain(40);
    end
    "quarter": begin
      int rank_bank;
      bring_up();
      await_sdram_ready();
      drain(24);
      $display("FIGURE quarter_start_ns %.0f", now_ns());
      for (int i = 0; i < 120; i++) begin
        rank_bank = (i / 4) % 8;
        if (i % 4 == 0) read_burst(dut_id, rank_bank >> 2, rank_bank & 3, $urandom_range(8190), $urandom_range(127));
        else send_frame(idle_frame());
      end
      $display("FIGURE quarter_end_ns %.0f", now_ns());
    end
    "bist": begin
      functional_checks = 0;
      bist_en = 1;
      rst_n = 0;
      wait_core_cycles(8);
      check_reset_outputs();
      sram_model_pkg::check_collisions = 1;
      rst_n = 1;
      run_bist();
    end
    "retrain": begin
      bring_up();
      await_sdram_ready();

      // R5: each receive phase 0.3 ns later than at training (the FIFO write
      // pointer now misses a core edge), then 0.3 ns earlier than at the first retrain
      move_phase(0, 0.3);
      traffic(24, 45, 35, 1);
      retrain_southbound();
      move_phase(0, -0.3);
      traffic(24, 45, 35, 1);
      retrain_southbound();
      move_phase(1, 0.3);
      traffic(24, 45, 35, 1);
      retrain_northbound();
      move_phase(1, -0.3);
      traffic(24, 45, 35, 1);
      retrain_northbound();
      traffic(24, 45, 35, 1);
      return_path_reset();
    end
    "skew": begin
      bring_up();
      await_sdram_ready();
      traffic(96, 45, 35, 1);
    end
    "errors": begin
      bring_up();
      await_sdram_ready();
      traffic(16, 45, 35, 1);
      crc_cases();
      write_after_missed_read();
      replay_after_two_resyncs();
      drain(dut_model.read_latency + nb_offset + 4);
      check_all_counters();
      for (int address = REG_IDLE_CRC; address <= REG_ALIGNMENT; address++) config_write(dut_id, address[7:0], 32'd0);
    end
    "collisions": begin
      bring_up();
      await_sdram_ready();
      traffic(16, 45, 35, 1);
      collision_cases();
      drain(dut_model.read_latency + nb_offset + 4);
      check_all_counters();
    end
    "refresh": begin
      bring_up();

      // Refresh every 464 cycles instead of 512 to shorten the run. Eight
      // frames within the host contract leave at least 5 of their 96 cycles,
      // and a refresh of either rank costs at most 12, so refreshes may come
      // 12 * 96 / 5 = 230.4 cycles apart, 461 per rank. 58 * 8 = 464 is the
      // shortest interval that keeps this arithmetic.
      config_write(dut_id, REG_REFRESH, 32'd58);
      await_sdram_ready();
      same_bank_limit();
      early_slot_cases();
      queue_refresh_cases();
      longest_latency_load();
    end
    "return_clock": begin
      real delays[7] = '{0.0, 2.5, 5.0, 7.5, 10.0, 12.5, 15.5};
      bring_up();
      await_sdram_ready();
      traffic(16, 45, 35, 0);
      foreach (delays[i]) begin
        drain(4 + dut_model.read_latency + nb_offset);
        return_delay = delays[i];
        $display("%.1f ns: return delay %.1f ns", now_ns(), return_delay);
        wait_core_cycles(8);
        return_path_reset();
      end
    end
    "core_reset": begin
      int depth;
      bring_up();
      fill_queue_at_init(depth);
      traffic(16, 45, 35, 1);
      queue_full_write(depth);
      bypass_full_queue(depth);
      traffic(16, 45, 35, 1);
      reset_in_traffic(32, 237);
      bring_up_with_first_access();
      traffic(32, 45, 35, 1);
      $display("%.1f ns: forwarded clocks checked in %0d resets and %0d restarts", now_ns(), forwarded_stops,
               forwarded_starts);
      if (forwarded_stops == 0 || forwarded_starts < 2) fail("forwarded clocks not checked around a core reset");
    end
    "modes": begin
      bring_up();
      await_sdram_ready();
      traffic(8, 45, 35, 1);

      // BIST entered and left in traffic
      reset_in_traffic(32, 151);
      bist_en = 1;
      wait_core_cycles(8);
      rst_n = 1;
      run_bist();
      rst_n = 0;
      wait_core_cycles(8);
      bist_en = 0;
      wait_core_cycles(8);
      bring_up_with_first_access();
      traffic(16, 45, 35, 1);

      // scan mode entered and left in traffic
      reset_in_traffic(32, 333);
      sram_model_pkg::check_collisions = 0;
      test_mode = 1;
      sdram_active = 0;
      wait_core_cycles(8);
      rst_n = 1;
      for (int i = 0; i < 64; i++) begin
        scan_en = i[3];
        @(posedge ref_clk);
      end
      scan_load_zeros();
      scan_capture_clocks();
      rst_n = 0;
      wait_core_cycles(8);
      test_mode = 0;
      wait_core_cycles(8);
      sdram_active = 1;
      bring_up_with_first_access();
      traffic(16, 45, 35, 1);
    end
    default: fail($sformatf("unknown run %s", name));
  endcase
endtask

// Shift zeros into every chain, the reset state of every flop, so that
// capture starts with both links untrained. After a partial shift a link can
// be locked on a deskew and frame phase that its lanes do not have, and no
// reset ends that in scan mode. 400 cycles cover the longest chain. RTL has
// no chains, so there the cycles only run the design in scan mode.
task automatic scan_load_zeros();
  rx_clocks_stopped = 1;
  scan_en = 1;
  for (int cycle = 0; cycle < 400; cycle++) begin
    @(negedge ref_clk);
    sb_rx_data = 0;
    nb_rx_data = 0;
  end
  @(posedge ref_clk);
  scan_en = 0;
  $display("%.1f ns: every scan chain loaded with zeros", now_ns());
endtask

// (e) In scan mode the receive domains run on ref_clk. With both receive
// clocks stopped, a training pattern at one UI per ref_clk cycle must lock
// both links in capture, and the first UI read, a frame start with every
// lane high, reaches the transmit lanes.
task automatic scan_capture_clocks();
  bit seen[2];
  seen = '{0, 0};
  rx_clocks_stopped = 1;
  for (int cycle = 0; cycle < 400 && !(seen[0] && seen[1]); cycle++) begin
    @(negedge ref_clk);
    sb_rx_data = cycle % 12 == 0 ? 7'h7F : 7'h00;
    nb_rx_data = cycle % 12 == 0 ? 7'h7F : 7'h00;
    if (sb_tx_data === 7'h7F) seen[0] = 1;
    if (nb_tx_data === 7'h7F) seen[1] = 1;
  end
  rx_clocks_stopped = 0;
  sb_rx_data = 0;
  nb_rx_data = 0;
  $display("%.1f ns: scan capture with the receive clocks stopped, frame start passed southbound %0d northbound %0d",
           now_ns(), seen[0], seen[1]);
  if (!seen[0] || !seen[1]) fail("receive domains not clocked by ref_clk in scan mode");
endtask

// BIST until done, with the functional pins quiet
task automatic run_bist();
  int cycles;
  cycles = 0;
  while (bist_done !== 1 && cycles < 100000) begin
    @(posedge ref_clk);
    cycles++;
    if (dram_cke !== 0 || sb_tx_data !== 0 || nb_tx_data !== 0) begin
      fail("functional outputs active during BIST");
      break;
    end
  end
  if (bist_done !== 1) fail("BIST did not finish");
  else if (bist_fail !== 0) fail("BIST reports a failure");
  else $display("%.1f ns: BIST passed after %0d core cycles", now_ns(), cycles);
  wait_core_cycles(50);
  if (bist_done !== 1 || bist_fail !== 0) fail("BIST result did not hold");
endtask
