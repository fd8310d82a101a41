diff -ruN a/model/amb_model_pkg.sv b/model/amb_model_pkg.sv
--- a/model/amb_model_pkg.sv
+++ b/model/amb_model_pkg.sv
@@ -37,7 +37,7 @@
   localparam logic [7:0] REG_BUSY_SLOT = 8'h11;
   localparam logic [7:0] REG_ALIGNMENT = 8'h12;
 
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h04;
 
   // calibration location and pattern
   localparam int CALIBRATION_LOCATION = (0 << 22) | (3 << 20) | (8191 << 7) | 127;
@@ -191,6 +191,7 @@
     int key;
     int loc;
     bit resolved;
+    bit passing;
     memory_entry_t data;
     bit may_miss;
     bit must_miss;
@@ -355,6 +356,7 @@
       answer.key = 0;
       answer.loc = 0;
       answer.resolved = 0;
+      answer.passing = 0;
       answer.data.certainty = KNOWN;
       answer.data.value = '0;
       answer.data.other = '0;
@@ -391,10 +393,12 @@
       return 0;
     endfunction
 
-    // Accesses of one rank take effect in queue order, so settle each rank
-    // from its head until a write still waits for its data.
+    // Accesses of one bank take effect in queue order, so settle each rank
+    // from its head until a write still waits for its data. A read of another
+    // bank behind that write may pass it, so its data is known already.
     function void settle(int frame);
       for (int rank = 0; rank < 2; rank++) begin
+        bit write_banks[4];
         while (pending[rank].size() > 0) begin
           access_t head;
           head = pending[rank][0];
@@ -414,6 +418,19 @@
           end
           void'(pending[rank].pop_front());
         end
+
+        // reads behind the waiting write, of banks that no earlier write uses
+        write_banks = '{0, 0, 0, 0};
+        foreach (pending[rank][i]) begin
+          int bank;
+          bank = (pending[rank][i].loc >> 20) & 3;
+          if (pending[rank][i].write) begin
+            write_banks[bank] = 1;
+          end else if (!write_banks[bank] && answers.exists(pending[rank][i].key)) begin
+            answers[pending[rank][i].key].data = peek(pending[rank][i].loc);
+            answers[pending[rank][i].key].passing = 1;
+          end
+        end
       end
       while (applied.size() > 0 && frame - applied[0].frame > QUEUE_WINDOW) void'(applied.pop_front());
     endfunction
@@ -458,11 +475,23 @@
         end
         REG_REFRESH: refresh_interval = data[9:0];
         default: begin
-          if (address >= REG_IDLE_CRC && address <= REG_ALIGNMENT) counter[address] = 0;
+          if (address >= REG_IDLE_CRC && address <= REG_ALIGNMENT) counter_write(address, data);
         end
       endcase
     endfunction
 
+    // Bit 16 clear clears the counter, bit 16 set subtracts bits 15:0 down
+    // to zero. A saturated counter keeps 0xFFFF unless 0xFFFF is written
+    // back. An event in the write's cycle is counted after the write.
+    function void counter_write(logic [7:0] address, logic [31:0] data);
+      int value;
+      value = data[15:0];
+      if (!data[16]) counter[address] = 0;
+      else if (counter[address] == 16'hFFFF && value != 16'hFFFF) counter[address] = 16'hFFFF;
+      else if (value > counter[address]) counter[address] = 0;
+      else counter[address] -= value;
+    endfunction
+
     function void add_event(event_kind_e kind, int frame, access_t access, logic [7:0] address,
                             logic [31:0] data);
       event_t item;
@@ -476,6 +505,7 @@
 
     // Resynchronization empties the queue. Accesses queued lately may have
     // started already, so their outcome is open until the host replays them.
+    // A read that may have passed a waiting write may be complete.
     function void resync(int frame);
       access_t none;
       set_drop(0, frame);
@@ -485,7 +515,7 @@
       foreach (pending[rank]) begin
         foreach (pending[rank][i]) begin
           if (!pending[rank][i].write && answers.exists(pending[rank][i].key)) begin
-            answers[pending[rank][i].key].must_miss = 1;
+            answers[pending[rank][i].key].must_miss = !answers[pending[rank][i].key].passing;
             answers[pending[rank][i].key].may_miss = 1;
           end
         end
@@ -739,7 +769,7 @@
         why = $sformatf("read of %s sent data although it cannot be complete", location_name(answer.loc));
         return 0;
       end
-      if (!answer.resolved) begin
+      if (!answer.resolved && !answer.passing) begin
         why = $sformatf("read of %s sent data while it waits behind a write", location_name(answer.loc));
         return 0;
       end
diff -ruN a/tb/amb_tb.sv b/tb/amb_tb.sv
--- a/tb/amb_tb.sv
+++ b/tb/amb_tb.sv
@@ -153,6 +153,23 @@
   end
   assign dram_dq = return_enable ? return_data : 8'bz;
 
+  // The chip must not drive dram_dq at a read beat that it captures. A beat
+  // that the SDRAM drives alone reads back at the pins as the SDRAM's byte,
+  // so any other value at the capture edge comes from a second driver.
+  int dq_contentions = 0;
+
+  always @(posedge dram_rclk) begin
+    if (return_enable && dram_dq !== return_data) begin
+      dq_contentions++;
+      if (dq_contentions <= 20) begin
+        fail($sformatf("dram_dq reads %02h at the capture edge of a read beat of %02h: the chip drives it too", dram_dq,
+                       return_data));
+      end else begin
+        errors++;
+      end
+    end
+  end
+
   //--------------------------------------------------------------------------
   // Link transmitters: host southbound, downstream module northbound
   //--------------------------------------------------------------------------
@@ -972,6 +989,14 @@
 
   // Reset, link training and latency calibration, as the host does at power-up
   task automatic bring_up();
+    start_links();
+    finish_nb_training();
+    calibrate_dut();
+    if (downstream) calibrate_downstream();
+  endtask
+
+  // Reset, southbound training and the request for northbound training
+  task automatic start_links();
     nb_state = NB_IGNORE;
     nb_passing = 0;
     nb_phase_offset = -1;
@@ -1008,17 +1033,20 @@
       config_write(ds_id, REG_CONTROL, 32'd3);
       ds_mode = SEND_IDLE;
       nb_passing = 1;
+    end else begin
+      config_write(dut_id, REG_CONTROL, 32'd1);
+      config_write(dut_id, REG_CONTROL, 32'd3);
+    end
+  endtask
+
+  task automatic finish_nb_training();
+    if (downstream) begin
       await_nb_training(0);
       dut_model.nb_trained = 1;
       dut_model.nb_trained_known = 1;
     end else begin
-      config_write(dut_id, REG_CONTROL, 32'd1);
-      config_write(dut_id, REG_CONTROL, 32'd3);
       await_nb_training(1);
     end
-
-    calibrate_dut();
-    if (downstream) calibrate_downstream();
   endtask
 
   //--------------------------------------------------------------------------
@@ -1063,6 +1091,7 @@
     string report;
     int memory_errors;
     if (!functional_checks) begin
+      errors += sram_model_pkg::timing_errors;
       if (errors == 0) $display("BENCH PASS");
       else $display("BENCH FAIL %0d errors", errors);
       $finish;
@@ -1080,6 +1109,7 @@
              now_ns(), checked_frames, checked_answers, missed_answers, sdram.read_count, sdram.write_count);
     $display("refreshes rank 0 %0d rank 1 %0d, reads out of queue order %0d, southbound frames lost in retrains %0d",
              sdram.refresh_count[0], sdram.refresh_count[1], reads_out_of_order(), sb_lost);
+    errors += sram_model_pkg::timing_errors;
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", errors);
     $finish;
diff -ruN a/tb/amb_tb_runs.svh b/tb/amb_tb_runs.svh
--- a/tb/amb_tb_runs.svh
+++ b/tb/amb_tb_runs.svh
@@ -72,6 +72,15 @@
       nb_phase = 4.4;
       watchdog_us = 500.0;
     end
+    "counters": begin
+      // The southbound link one UI later than in the other runs, so that a
+      // busy slot can fall in the decode cycle of a configuration write
+      dut_id = 5;
+      ds_id = 6;
+      sb_phase = 17.64;
+      nb_phase = 9.7;
+      watchdog_us = 14000.0;
+    end
     "modes": begin
       dut_id = 1;
       ds_id = 2;
@@ -79,6 +88,34 @@
       nb_phase = 7.5;
       watchdog_us = 700.0;
     end
+    "init_writes": begin
+      downstream = 0;
+      dut_id = 4;
+    end
+    "return_reset_load": begin
+      // dram_clk rises on a falling core_clk edge, so dram_rclk rises 10.57 ns
+      // after it and 0.335 ns before the repeat_clk edge, on which a
+      // register of the core clock domain can assert the return domain's
+      // reset. A clear there falls inside the macros' hold window after a
+      // port A write edge.
+      downstream = 0;
+      dut_id = 5;
+      return_delay = 10.57;
+    end
+    "long_return": begin
+      downstream = 0;
+      dut_id = 6;
+      watchdog_us = 800.0;
+    end
+    "precharge_zero": begin
+      downstream = 0;
+      dut_id = 1;
+    end
+    "burst_refresh": begin
+      downstream = 0;
+      dut_id = 2;
+      watchdog_us = 1000.0;
+    end
     default: ;
   endcase
 endfunction
@@ -222,10 +259,10 @@
 endtask
 
 // B6 (C6): break the host contract on purpose. A write of rank 0 waits at
-// the head for a data frame that is held back, reads of rank 0 fill the
-// queue behind it, a status read follows, and then W(A) finds the queue
-// full. The module enters the drop state, which the status answer shows,
-// and drops R(A) without an answer. After the resynchronization the host
+// the head for a data frame that is held back, reads of its own bank, which
+// never pass it, fill the queue behind it, a status read follows, and then
+// W(A) finds the queue full. The module enters the drop state, which the
+// status answer shows, and drops R(A) without an answer. After the resynchronization the host
 // replays from the waiting write on, within the contract, and R(A) returns
 // W(A)'s data.
 task automatic queue_full_write(int depth);
@@ -244,7 +281,7 @@
   dut_model.queue_count = 0;
   tag = next_tag();
   send_frame(command_frame(write_command(dut_id, 0, 0, 4600, 0, tag), 32'd0));
-  for (int k = 1; k < depth; k++) read_burst(dut_id, 0, k & 3, 4600 + k, k);
+  for (int k = 1; k < depth; k++) read_burst(dut_id, 0, 0, 4600 + k, k);
   config_value.delete(REG_STATUS);
   send_frame(config_frame(dut_id, 0, OP_READ, REG_STATUS, 32'd0));
   tag = next_tag();
@@ -287,16 +324,16 @@
 endtask
 
 // (g) Bypass at a full queue: a write of rank 0 waits at the head for its
-// data while accesses of rank 1 fill every other entry, with a read of rank 1
-// in second place. When rank 0 falls due for refresh, that read is taken with
-// the queue full, and every entry behind it must move up, so each access is
-// performed exactly once. The read latency is the longest, so that the read
-// taken early still meets its slot; the reads behind the waiting writes of
-// rank 1 may miss theirs.
+// data with a read of rank 1 in second place, and accesses of rank 1 fill
+// every other entry while return-path resets, one every three frames, hold
+// the scheduler. Once the resets stop and calibration ends, the read passes
+// the waiting write with the queue full, and every entry behind it must move
+// up, so each access is performed exactly once. The read latency is the
+// longest, so that the read taken early still meets its slot; the reads
+// behind the waiting writes of rank 1 may miss theirs.
 task automatic bypass_full_queue(int depth);
   int latency;
   int frames;
-  int first;
   int index;
   int since;
   int ranks[$];
@@ -305,7 +342,6 @@
   int tags[$];
   bit writes[$];
   logic [63:0] data[$];
-  realtime due;
   realtime filled;
   realtime bypass_time;
   latency = dut_model.read_latency;
@@ -313,14 +349,11 @@
   $display("%.1f ns: (g) bypass of the second entry with all %0d entries queued", now_ns(), depth);
   config_write(dut_id, REG_READ_LATENCY, 32'd31);
   drain(4);
-  next_refresh_due(0, due);
-  first = frame_before(due, frames + 3.0);
-  while (host_frame < first - 1) send_frame(idle_frame());
   exempt(3 * frames + 12);
   since = sdram.cycle;
 
   // the waiting write and the read of rank 1 behind it, then a write and a
-  // read of rank 1 in each frame
+  // read of rank 1 in each frame, with a return-path reset before every second one
   for (int k = 0; k < depth; k++) begin
     ranks.push_back(k == 0 ? 0 : 1);
     banks.push_back((k >> 1) & 3);
@@ -331,6 +364,7 @@
   end
   for (int frame = 0; frame < frames; frame++) begin
     logic [31:0] commands[2];
+    if (frame % 2 == 0) config_write(dut_id, REG_RESET, 32'd4);
     commands = '{32'd0, 32'd0};
     for (int k = 2 * frame; k < 2 * frame + 2 && k < depth; k++) begin
       if (writes[k]) commands[k % 2] = write_command(dut_id, ranks[k], banks[k], 5400 + k, k, tags[k]);
@@ -340,10 +374,8 @@
   end
   filled = frame_start(index) + frame_time;
 
-  // send the data once rank 0 has been refreshed
-  for (int count = 0; count < 60 && sdram.last_refresh[0] < due - 1.0; count++) @(host_frame_event);
-  if (sdram.last_refresh[0] < due - 1.0) fail("(g) rank 0 not refreshed when due");
-  drain(1);
+  // send the data once the read has passed
+  drain(12);
   foreach (writes[k]) if (writes[k]) send_frame(write_data_frame(data[k], tags[k]));
   drain(31 + nb_offset + 3);
   config_write(dut_id, REG_READ_LATENCY, latency);
@@ -1152,8 +1184,8 @@
 
 // (c) Bypass with a longer queue: a write of rank 0 waits for its data at the
 // head when rank 0 falls due for refresh, with reads of both ranks behind it.
-// The read of rank 1 in second place is taken while rank 0 refreshes, and
-// the entries behind it must move up, so each read is performed once.
+// The reads in second place pass the waiting write, and the entries behind
+// each must move up, so each read is performed once.
 // (d) Return-path reset with reads of both ranks queued and rank 0's refresh
 // falling in the recalibration: no queued access may start before the
 // calibration READ, the bypass included, and the first queued read must
@@ -1197,7 +1229,7 @@
     if (read_count_at(locs[k]) != 1) fail($sformatf("(c) %s read %0d times", location_name(locs[k]), read_count_at(locs[k])));
   end
   if (sdram_command_cycle("READ", locs[0]) > sdram_command_cycle("WRITE", location(0, 0, 5000, 50))) begin
-    fail("(c) the read of rank 1 was not taken ahead of the waiting write during the refresh");
+    fail("(c) the read of rank 1 was not taken ahead of the waiting write");
   end else begin
     $display("%.1f ns: read of rank 1 taken ahead of the waiting write, %0d SDRAM cycles before it", now_ns(),
              sdram_command_cycle("WRITE", location(0, 0, 5000, 50)) - sdram_command_cycle("READ", locs[0]));
@@ -1461,6 +1493,595 @@
 endtask
 
 //----------------------------------------------------------------------------
+// Error counters
+//----------------------------------------------------------------------------
+
+function automatic logic [31:0] subtraction(logic [15:0] value);
+  return {15'd0, 1'b1, value};
+endfunction
+
+// Read a counter and check it against the value the case expects, besides
+// the model's check of the answer
+task automatic expect_counter(logic [7:0] address, logic [15:0] expected, string what);
+  logic [31:0] value;
+  config_read(address, value);
+  $display("%.1f ns: counter 0x%02h reads 0x%04h after %s", now_ns(), address, value[15:0], what);
+  if (value !== {16'd0, expected}) begin
+    fail($sformatf("counter 0x%02h reads 0x%08h after %s, expected 0x%04h", address, value, what, expected));
+  end
+endtask
+
+// Frames from a read of this module to the configuration write decoded in
+// the cycle of that read's busy slot, at the phases of the counters run. A
+// busy slot is counted at a northbound frame boundary and a write one cycle
+// after a southbound frame's last UI, so at most phases they never meet.
+int busy_write_frames = 17;
+
+// Busy slots: reads of this module, each followed one frame later by a read
+// of the downstream module at one frame less latency, whose answer takes our
+// slot. With a write, the write goes busy_write_frames after the last read
+// of this module, in the cycle of its busy slot.
+task automatic busy_slots(int count, bit with_write = 0, int target = 0, bit broadcast = 0,
+                          logic [31:0] data = 0);
+  int ds_latency;
+  int first;
+  int index;
+  ds_latency = ds_model.read_latency;
+  config_write(ds_id, REG_READ_LATENCY, ds_latency - 1);
+  drain(4);
+  for (int k = 0; k < count; k++) begin
+    send(command_frame(read_command(dut_id, k & 1, (k >> 1) & 3, 2000 + k, k), 32'd0), first);
+    send_frame(command_frame(read_command(ds_id, k & 1, (k >> 1) & 3, 2100 + k, k), 32'd0));
+    busy_allowed++;
+  end
+  if (with_write) begin
+    while (host_frame < first + busy_write_frames - 1) send_frame(idle_frame());
+    send(config_frame(target, broadcast, OP_WRITE, REG_BUSY_SLOT, data), index);
+    if (index != first + busy_write_frames) begin
+      fail($sformatf("counter write sent in frame %0d, meant for %0d", index, first + busy_write_frames));
+    end
+  end
+  drain(dut_model.read_latency + nb_offset + 4);
+  config_write(ds_id, REG_READ_LATENCY, ds_latency);
+  for (int count = 0; count < 8 && ds_model.read_latency != ds_latency; count++) @(host_frame_event);
+  if (busy_allowed != 0) fail($sformatf("%0d busy slots did not occur", busy_allowed));
+  busy_allowed = 0;
+endtask
+
+// Read a register whose value the model cannot know, and give the value to
+// the model
+task automatic config_read_unchecked(logic [7:0] address, output logic [31:0] value);
+  int index;
+  config_value.delete(address);
+  send(config_frame(dut_id, 0, OP_READ, address, 32'd0), index);
+  if (dut_model.answers.exists(index + dut_model.read_latency)) begin
+    dut_model.answers[index + dut_model.read_latency].value_mask = 0;
+  end
+  for (int wait_count = 0; wait_count < 60 && !config_value.exists(address); wait_count++) @(host_frame_event);
+  if (!config_value.exists(address)) begin
+    fail($sformatf("no answer to the configuration read of register 0x%02h", address));
+    value = 0;
+  end else begin
+    value = config_value[address];
+  end
+  if (address >= REG_IDLE_CRC && address <= REG_ALIGNMENT) dut_model.counter[address] = value[15:0];
+endtask
+
+// Find the busy slot against the write's decode cycle with a clear: the
+// clear reads 1 with the slot in its cycle and 0 with the slot before it.
+// The simulator's order of clock-gate events moves the southbound and
+// northbound frames of the core a core cycle apart in some builds (sign-off's
+// coverage build among them), and then the slot comes one UI before the
+// write. The southbound link then moves one UI earlier, in two steps so that
+// no clock phase vanishes, and a core reset trains it again.
+task automatic align_busy_write();
+  logic [31:0] value;
+  for (int attempt = 0; attempt < 2; attempt++) begin
+    config_write(dut_id, REG_BUSY_SLOT, 32'd0);
+    busy_slots(1, 1, dut_id, 0, 32'd0);
+    config_read_unchecked(REG_BUSY_SLOT, value);
+    if (value == 1) begin
+      $display("%.1f ns: busy slot in the decode cycle of a write %0d frames after its read", now_ns(),
+               busy_write_frames);
+      return;
+    end
+    if (value != 0) begin
+      fail($sformatf("counter 0x%02h reads 0x%08h after a clear with a busy slot near it, expected 0 or 1",
+                     REG_BUSY_SLOT, value));
+      return;
+    end
+    if (attempt == 0) begin
+      $display("%.1f ns: busy slot before the decode cycle of the write, southbound link one UI earlier",
+               now_ns());
+      host_mode = SEND_ZERO;
+      dut_listening = 0;
+      sb_check = 0;
+      nb_state = NB_IGNORE;
+      rst_n = 0;
+      move_phase(0, -period / 2);
+      move_phase(0, -period / 2);
+      bring_up();
+      await_sdram_ready();
+    end
+  end
+  fail("no busy slot in the decode cycle of a write, with the southbound link moved or not");
+endtask
+
+// A write-back of a reading subtracts it, and a write with bit 16 clear
+// still clears. An event in the write's cycle counts on top of either. Both
+// forms go to this module and as a broadcast naming a module off the channel.
+task automatic counter_writes();
+  int other;
+  other = 7;
+  while (other == dut_id || other == ds_id) other--;
+  $display("%.1f ns: counter writes with a busy slot in the write cycle", now_ns());
+  config_write(dut_id, REG_BUSY_SLOT, 32'd0);
+  busy_slots(2);
+  expect_counter(REG_BUSY_SLOT, 16'd2, "two busy slots");
+  busy_slots(1);
+  busy_slots(1, 1, dut_id, 0, subtraction(16'd2));
+  expect_counter(REG_BUSY_SLOT, 16'd2, "a write-back of 2 from 3 with a busy slot in its cycle");
+  busy_slots(2);
+  busy_slots(1, 1, other, 1, subtraction(16'd2));
+  expect_counter(REG_BUSY_SLOT, 16'd3, "a broadcast subtraction of 2 from 4 with a busy slot in its cycle");
+  config_write(dut_id, REG_BUSY_SLOT, subtraction(16'h8000));
+  expect_counter(REG_BUSY_SLOT, 16'd0, "a subtraction of 0x8000 from 4");
+  busy_slots(2);
+  busy_slots(1, 1, dut_id, 0, 32'h0000_BEEF);
+  expect_counter(REG_BUSY_SLOT, 16'd1, "a clear with a busy slot in its cycle");
+  busy_slots(2);
+  busy_slots(1, 1, other, 1, 32'd0);
+  expect_counter(REG_BUSY_SLOT, 16'd1, "a broadcast clear with a busy slot in its cycle");
+  // A result whose low three bits are all set, so that every one of them
+  // comes from the difference plus one
+  busy_slots(8);
+  busy_slots(1, 1, dut_id, 0, subtraction(16'd3));
+  expect_counter(REG_BUSY_SLOT, 16'd7, "a write-back of 3 from 9 with a busy slot in its cycle");
+  config_write(dut_id, REG_BUSY_SLOT, subtraction(16'd6));
+  expect_counter(REG_BUSY_SLOT, 16'd1, "a subtraction of 6 from 7");
+endtask
+
+// A reading taken before a core reset and written back after it finds the
+// counter restarted at zero, and must leave it there
+task automatic counter_reset();
+  busy_slots(3);
+  expect_counter(REG_BUSY_SLOT, 16'd4, "three more busy slots");
+  reset_in_traffic(16, 173);
+  bring_up();
+  config_write(dut_id, REG_BUSY_SLOT, subtraction(16'd4));
+  expect_counter(REG_BUSY_SLOT, 16'd0, "a write-back of a reading taken before the reset");
+  await_sdram_ready();
+  check_all_counters();
+endtask
+
+// A saturated counter ignores a write-back of an older reading, and only a
+// write-back of 0xFFFF brings it down. Each damaged idle frame is one idle
+// CRC error, so this takes 0xFFF0 frames (about 50 s of simulation), and the
+// resynchronization ends the drop state that they cause. In that drop state
+// a write-back is lost: the module discards it like any other configuration
+// frame and leaves the read that follows it unanswered, which the model
+// checks, so the counter keeps its count.
+task automatic counter_saturation();
+  int index;
+  $display("%.1f ns: idle CRC errors up to saturation", now_ns());
+  config_write(dut_id, REG_IDLE_CRC, 32'd0);
+  repeat (16'hFFF0) host_queue.push_back(damage(idle_frame(), 75));
+  while (host_queue.size() > 0) @(host_frame_event);
+  $display("%.1f ns: a write-back of 0xFFF0 and a read in the drop state", now_ns());
+  config_write(dut_id, REG_IDLE_CRC, subtraction(16'hFFF0));
+  send(config_frame(dut_id, 0, OP_READ, REG_IDLE_CRC, 32'd0), index);
+  drain(dut_model.read_latency + nb_offset + 4);
+  resync();
+  expect_counter(REG_IDLE_CRC, 16'hFFF0, "0xFFF0 idle CRC errors and a write-back lost in the drop state");
+  repeat (32) host_queue.push_back(damage(idle_frame(), 75));
+  while (host_queue.size() > 0) @(host_frame_event);
+  resync();
+  expect_counter(REG_IDLE_CRC, 16'hFFFF, "32 more idle CRC errors");
+  config_write(dut_id, REG_IDLE_CRC, subtraction(16'hFFF0));
+  expect_counter(REG_IDLE_CRC, 16'hFFFF, "a write-back of 0xFFF0 at saturation");
+  config_write(dut_id, REG_IDLE_CRC, subtraction(16'hFFFF));
+  expect_counter(REG_IDLE_CRC, 16'h0000, "a write-back of 0xFFFF at saturation");
+endtask
+
+// Version field of release 1.2
+task automatic check_version();
+  logic [31:0] value;
+  config_read(REG_IDENTITY, value);
+  $display("%.1f ns: identity register 0x%08h", now_ns(), value);
+  if (value[15:8] != VERSION || value[2:0] != dut_id[2:0]) begin
+    fail($sformatf("identity register 0x%08h, expected version 0x%02h and module %0d", value, VERSION,
+                   dut_id));
+  end
+endtask
+
+//----------------------------------------------------------------------------
+// Queued writes, return-path reset at full load, long return, bank times
+//----------------------------------------------------------------------------
+
+// Two writes of this module, tags 0 and 1, queued during the initialization
+// wait, so that they wait as the queue's head and second entry, then writes
+// of other modules at two in every three frames, within the host contract,
+// until (D - 1) mod 512 is well above 255, all before the mode register set.
+// Once calibration ends each write must be performed with its own data, and
+// a read of its address must return it.
+localparam int FOREIGN_WRITES = 280;
+
+task automatic init_writes_case();
+  int since;
+  int tags[2];
+  int index[2];
+  int locs[2];
+  int others[$];
+  realtime writes_done;
+  logic [63:0] data[2];
+  logic [63:0] found;
+  since = sdram.cycle;
+  for (int target = 0; target < 8; target++) if (target != dut_id) others.push_back(target);
+  start_links();
+  fork
+    finish_nb_training();
+    begin
+      $display("%.1f ns: writes of this module with tags %0d and %0d, then %0d writes of other modules", now_ns(),
+               host_write_count, host_write_count + 1, FOREIGN_WRITES);
+      if (host_write_count != 0) fail($sformatf("first write of the channel numbered %0d, not 0", host_write_count));
+      foreach (data[w]) begin
+        data[w] = 64'h1A17_0000_0000_0000 | {24'd0, 8'(w), $urandom};
+        tags[w] = next_tag();
+      end
+      locs[0] = location(0, 1, 4321, 17);
+      locs[1] = location(1, 2, 4322, 18);
+      send_frame(command_frame(write_command(dut_id, 0, 1, 4321, 17, tags[0]),
+                               write_command(dut_id, 1, 2, 4322, 18, tags[1])));
+      foreach (data[w]) send_frame(write_data_frame(data[w], tags[w]));
+      for (int k = 0; k < FOREIGN_WRITES; k += 2) begin
+        logic [31:0] commands[2];
+        logic [63:0] values[2];
+        int foreign_tags[2];
+        for (int j = 0; j < 2; j++) begin
+          int number;
+          int rank_bank;
+          number = k + j;
+          rank_bank = (number / others.size()) % 8;
+          foreign_tags[j] = next_tag();
+          values[j] = {$urandom, $urandom};
+          commands[j] = write_command(others[number % others.size()], rank_bank >> 2, rank_bank & 3, 6000 + number,
+                                      number & 127, foreign_tags[j]);
+        end
+        send_frame(command_frame(commands[0], commands[1]));
+        foreach (values[j]) send_frame(write_data_frame(values[j], foreign_tags[j]));
+      end
+      writes_done = now_ns();
+      $display("%.1f ns: writes of other modules sent, D now %0d", now_ns(), dut_model.data_count);
+    end
+  join
+  calibrate_dut();
+
+  // the case needs every write in the initialization wait
+  await_mode_register(since);
+  foreach (sdram.log[i]) begin
+    if (sdram.log[i].cycle >= since && sdram.log[i].name == "MODE" && sdram.log[i].time_ns < writes_done) begin
+      fail("MODE REGISTER SET came before the writes of other modules ended");
+    end
+  end
+  await_sdram_ready();
+
+  // the queued writes, then a read of each address
+  send(command_frame(read_command(dut_id, 0, 1, 4321, 17), 32'd0), index[0]);
+  send(command_frame(read_command(dut_id, 1, 2, 4322, 18), 32'd0), index[1]);
+  foreach (index[w]) slot_watch[index[w] + dut_model.read_latency] = 1;
+  drain(dut_model.read_latency + nb_offset + 3);
+  foreach (locs[w]) begin
+    int key;
+    key = index[w] + dut_model.read_latency;
+    if (sdram_command_cycle("WRITE", locs[w]) < 0) begin
+      fail($sformatf("write %0d queued before calibration was never performed", w));
+    end else begin
+      found = sdram.memory.exists(locs[w]) ? sdram.memory[locs[w]] : initial_content(locs[w]);
+      if (found != data[w]) begin
+        fail($sformatf("write %0d queued before calibration stored %016h, sent %016h", w, found, data[w]));
+      end else begin
+        $display("%.1f ns: write %0d queued before calibration was performed with its own data", now_ns(), w);
+      end
+    end
+    if (!slot_frames.exists(key) || slot_frames[key][3:0] != HEADER_READ_DATA || slot_frames[key][67:4] != data[w]) begin
+      fail($sformatf("the read of the address of queued write %0d did not return its data", w));
+    end else begin
+      $display("%.1f ns: the read returned queued write %0d's data %016h", now_ns(), w, data[w]);
+    end
+  end
+endtask
+
+// Full load with a read of this module in every frame, so that port A of
+// the read-return buffer writes on 2 of every 12 dram_rclk edges while
+// completed reads wait for their slots, and return-path resets at several
+// frame distances. The macro model checks port A setup and hold, and every
+// read answered with data must carry its own data. The reads that queue
+// during a recalibration take about 15 frames to catch up, so the resets
+// come at least 18 frames apart; closer ones fill a queue of 8.
+task automatic return_reset_load();
+  int latency;
+  int turn;
+  latency = dut_model.read_latency;
+  config_write(dut_id, REG_READ_LATENCY, 32'd20);
+  drain(2);
+  turn = 0;
+  $display("%.1f ns: full load, return delay %.2f ns", now_ns(), return_delay);
+  for (int gap = 27; gap >= 18; gap--) begin
+    for (int i = 1; i < gap; i++) begin
+      read_burst(dut_id, (turn % 8) >> 2, turn % 4, $urandom_range(8190), $urandom_range(127));
+      turn++;
+    end
+    $display("%.1f ns: return-path reset at full load after %0d frames of reads", now_ns(), gap);
+    config_write(dut_id, REG_RESET, 32'd4);
+
+    // host rule 8: no access to the module in the nine frames after the reset
+    drain(9);
+  end
+  for (int i = 0; i < 24; i++) begin
+    read_burst(dut_id, (turn % 8) >> 2, turn % 4, $urandom_range(8190), $urandom_range(127));
+    turn++;
+  end
+  drain(dut_model.read_latency + nb_offset + 4);
+  config_write(dut_id, REG_READ_LATENCY, latency);
+  $display("%.1f ns: %0d port A setup or hold misses in the macros", now_ns(), sram_model_pkg::timing_errors);
+endtask
+
+// Read of rank 0 bank k and write of rank 1 bank k in one command frame,
+// each write's data frame first, at return delays over one SDRAM cycle.
+// Each write's beat 0 is the complement of the read's beat 7, so a chip
+// that drives beat 0 while it captures beat 7 changes the byte it takes.
+task automatic read_write_pairs(int round);
+  int reads[12];
+  int locs[12];
+  int write_locs[12];
+  int returned;
+  int spacing_min;
+  int spacing_max;
+  returned = 0;
+  for (int pair = 0; pair < 12; pair++) begin
+    int bank;
+    int row;
+    int column;
+    int tag;
+    logic [63:0] data;
+    logic [63:0] content;
+    bank = pair % 4;
+    row = 7000 + 16 * round + pair;
+    column = pair;
+    content = initial_content(location(0, bank, row, column));
+    while (content[63:56] inside {8'h00, 8'hFF}) begin
+      row += 1000;
+      content = initial_content(location(0, bank, row, column));
+    end
+    locs[pair] = location(0, bank, row, column);
+    write_locs[pair] = location(1, bank, row, column);
+    data = {$urandom, $urandom};
+    data[7:0] = ~content[63:56];
+    tag = next_tag();
+    send_frame(write_data_frame(data, tag));
+    send(command_frame(read_command(dut_id, 0, bank, row, column), write_command(dut_id, 1, bank, row, column, tag)),
+         reads[pair]);
+    slot_watch[reads[pair] + dut_model.read_latency] = 1;
+    drain(6);
+  end
+  drain(dut_model.read_latency + nb_offset + 3);
+
+  // every read with its own data, and the READ to WRITE spacing seen
+  spacing_min = 99;
+  spacing_max = 0;
+  foreach (reads[pair]) begin
+    int key;
+    int read_cycle;
+    int write_cycle;
+    key = reads[pair] + dut_model.read_latency;
+    if (slot_frames.exists(key) && slot_frames[key][3:0] == HEADER_READ_DATA &&
+        slot_frames[key][67:4] == initial_content(locs[pair])) begin
+      returned++;
+    end else if (slot_frames.exists(key)) begin
+      fail($sformatf("read of %s before a WRITE returned %021h", location_name(locs[pair]), slot_frames[key]));
+    end else begin
+      fail($sformatf("slot of the read of %s never seen", location_name(locs[pair])));
+    end
+    read_cycle = sdram_command_cycle("READ", locs[pair]);
+    write_cycle = sdram_command_cycle("WRITE", write_locs[pair]);
+    if (read_cycle >= 0 && write_cycle > read_cycle) begin
+      if (write_cycle - read_cycle < spacing_min) spacing_min = write_cycle - read_cycle;
+      if (write_cycle - read_cycle > spacing_max) spacing_max = write_cycle - read_cycle;
+    end
+  end
+  $display("%.1f ns: %0d of 12 reads followed by a WRITE returned their own data, READ to WRITE %0d to %0d cycles",
+           now_ns(), returned, spacing_min, spacing_max);
+endtask
+
+task automatic long_return_case(int round);
+  real delays[3] = '{19.0, 22.0, 26.0};
+  config_write(dut_id, REG_READ_LATENCY, 32'd20);
+  foreach (delays[i]) begin
+    drain(dut_model.read_latency + nb_offset + 4);
+    return_delay = delays[i];
+    $display("%.1f ns: CL %0d, return delay %.1f ns", now_ns(), dut_model.cas_latency, return_delay);
+    wait_core_cycles(8);
+    config_write(dut_id, REG_RESET, 32'd4);
+    drain(12);
+    read_write_pairs(3 * round + i);
+  end
+  drain(dut_model.read_latency + nb_offset + 4);
+  return_delay = 4.0;
+endtask
+
+// Same-bank ACTIVATE spacing at the pins with the bank times of the timing
+// register, a t_rp of 0 taken as one cycle
+task automatic check_bank_cycles(int since);
+  int rcd;
+  int rp;
+  int after[3];
+  int last_activate[8];
+  int last_column[8];
+  int checked;
+  string kind[3] = '{"", "READ", "WRITE"};
+  rcd = dut_model.t_rcd > 0 ? dut_model.t_rcd : 1;
+  rp = dut_model.t_rp > 0 ? dut_model.t_rp : 1;
+  after[1] = rcd + 8 + rp;
+  after[2] = rcd + 7 + dut_model.t_wr + rp;
+  foreach (last_activate[b]) begin
+    last_activate[b] = -1;
+    last_column[b] = 0;
+  end
+  checked = 0;
+  foreach (sdram.log[i]) begin
+    int b;
+    if (sdram.log[i].cycle < since) continue;
+    b = sdram.log[i].rank * 4 + ((sdram.log[i].loc >> 20) & 3);
+    if (sdram.log[i].name == "READ") last_column[b] = 1;
+    if (sdram.log[i].name == "WRITE") last_column[b] = 2;
+    if (sdram.log[i].name != "ACTIVATE") continue;
+    if (last_activate[b] >= 0 && last_column[b] != 0) begin
+      checked++;
+      if (sdram.log[i].cycle - last_activate[b] < after[last_column[b]]) begin
+        fail($sformatf("ACTIVATE of rank %0d bank %0d %0d cycles after the one of its %s, expected at least %0d",
+                       b >> 2, b & 3, sdram.log[i].cycle - last_activate[b], kind[last_column[b]],
+                       after[last_column[b]]));
+      end
+    end
+    last_activate[b] = sdram.log[i].cycle;
+    last_column[b] = 0;
+  end
+  $display("%.1f ns: %0d bank cycles checked against %0d cycles after a READ and %0d after a WRITE", now_ns(), checked,
+           after[1], after[2]);
+  if (checked == 0) fail("no bank cycle seen at the pins");
+endtask
+
+// A t_rp of 0, written before initialization ends, with writes and reads of
+// one bank one after another, against rule 3, and the calibration write and
+// read of rank 0 bank 3. The SDRAM model takes a part with a tRP of 12 ns,
+// which one cycle covers.
+task automatic precharge_zero_case();
+  int since;
+  since = sdram.cycle;
+  sdram.t_rp_ns = 12.0;
+  bring_up();
+  foreach (sdram.log[i]) begin
+    if (sdram.log[i].cycle >= since && sdram.log[i].name == "MODE") fail("MODE REGISTER SET before the timing write");
+  end
+  config_write(dut_id, REG_TIMING, {17'd0, 4'd7, 3'd2, 3'd0, 3'd2, 2'd2});
+  await_sdram_ready();
+
+  $display("%.1f ns: writes and reads of rank 0 bank 1 one after another, t_rp 0", now_ns());
+  exempt(36);
+  for (int round = 0; round < 4; round++) begin
+    int tags[2];
+    int row;
+    row = 900 + 2 * round;
+    foreach (tags[k]) begin
+      tags[k] = next_tag();
+      send_frame(write_data_frame({$urandom, $urandom}, tags[k]));
+    end
+    send_frame(command_frame(write_command(dut_id, 0, 1, row, round, tags[0]),
+                             read_command(dut_id, 0, 1, row, round)));
+    send_frame(command_frame(read_command(dut_id, 0, 1, row, round),
+                             write_command(dut_id, 0, 1, row + 1, round, tags[1])));
+    drain(4);
+  end
+  drain(dut_model.read_latency + nb_offset + 4);
+  check_bank_cycles(since);
+endtask
+
+
+// Two bursts at the host's full rate, at CL 3 and a read latency of 12
+// frames. Each burst is four command frames, each with a write and a read of
+// the module, to the eight banks: frames 0 and 1 to rank 0, frames 2 and 3 to
+// rank 1. The four data frames follow the burst, so the first write waits
+// four frames for its data with the other seven accesses behind it, and the
+// second burst follows at once. Rank 1's refresh falls due at several places
+// near the first burst's last accesses. Every read returns its own data
+// (rules 1 to 4 and 7 hold), no access finds the queue full at
+// QUEUE_DEPTH 8 or 24, and the read behind the waiting first write is
+// activated before it.
+task automatic burst_pair(int trial, real frames_before);
+  realtime due;
+  int first;
+  int index;
+  int tags[8];
+  int write_locs[8];
+  int read_locs[8];
+  int read_keys[8];
+  logic [63:0] data[8];
+  logic [31:0] value;
+  next_refresh_due(1, due);
+  first = frame_before(due, frames_before);
+  while (host_frame < first - 1) send_frame(idle_frame());
+  for (int burst = 0; burst < 2; burst++) begin
+    for (int f = 0; f < 4; f++) begin
+      int k;
+      int rank;
+      int row;
+      int column;
+      k = 4 * burst + f;
+      rank = f >> 1;
+      row = 2000 + 16 * trial + k;
+      column = (7 * k + trial) & 127;
+      write_locs[k] = location(rank, 2 * (f & 1), row, column);
+      read_locs[k] = location(rank, 2 * (f & 1) + 1, row, column);
+      tags[k] = next_tag();
+      data[k] = {$urandom, $urandom};
+      send(command_frame(write_command(dut_id, rank, 2 * (f & 1), row, column, tags[k]),
+                         read_command(dut_id, rank, 2 * (f & 1) + 1, row, column)), index);
+      read_keys[k] = index + dut_model.read_latency;
+      slot_watch[read_keys[k]] = 1;
+    end
+    for (int f = 0; f < 4; f++) send_frame(write_data_frame(data[4 * burst + f], tags[4 * burst + f]));
+  end
+  drain(dut_model.read_latency + nb_offset + 4);
+
+  // the read behind the waiting write goes first, and every access once
+  for (int k = 0; k < 8; k += 4) begin
+    int read_activate;
+    int write_activate;
+    read_activate = sdram_command_cycle("ACTIVATE", read_locs[k] & ~127);
+    write_activate = sdram_command_cycle("ACTIVATE", write_locs[k] & ~127);
+    if (read_activate < 0 || write_activate < 0) begin
+      fail($sformatf("trial %0d: burst %0d's first write or read never activated", trial, k / 4));
+    end else if (read_activate > write_activate) begin
+      fail($sformatf("trial %0d: burst %0d's first read activated %0d cycles after the write that waits for its data",
+                     trial, k / 4, read_activate - write_activate));
+    end
+  end
+  foreach (write_locs[k]) begin
+    if (sdram_command_cycle("WRITE", write_locs[k]) < 0) fail($sformatf("trial %0d: %s never written", trial,
+                                                                         location_name(write_locs[k])));
+    if (read_count_at(read_locs[k]) != 1) fail($sformatf("trial %0d: %s read %0d times", trial,
+                                                          location_name(read_locs[k]), read_count_at(read_locs[k])));
+    if (!slot_frames.exists(read_keys[k]) || slot_frames[read_keys[k]][3:0] != HEADER_READ_DATA) begin
+      fail($sformatf("trial %0d: the read of %s returned no data in its slot", trial, location_name(read_locs[k])));
+    end
+  end
+  config_read(REG_QUEUE_FULL, value);
+  $display("%.1f ns: trial %0d, return delay %.1f ns, refresh due %.1f frames after the first command frame, %0d accesses found the queue full",
+           now_ns(), trial, return_delay, frames_before, value);
+  if (value != 0) fail($sformatf("trial %0d: %0d accesses found the queue full", trial, value));
+endtask
+
+task automatic burst_refresh_case();
+  real delays[5] = '{15.5, 17.2, 20.0, 23.0, 26.0};
+  real offsets[7] = '{10.5, 11.0, 11.5, 12.0, 12.5, 13.0, 13.5};
+  int trial;
+  trial = 0;
+  config_write(dut_id, REG_READ_LATENCY, 32'd12);
+  foreach (delays[i]) begin
+    drain(dut_model.read_latency + nb_offset + 4);
+    return_delay = delays[i];
+    wait_core_cycles(8);
+    config_write(dut_id, REG_RESET, 32'd4);
+    drain(12);
+    foreach (offsets[j]) begin
+      burst_pair(trial, offsets[j]);
+      trial++;
+      if (errors > 0) return;
+    end
+  end
+endtask
+
+//----------------------------------------------------------------------------
 // Runs
 //----------------------------------------------------------------------------
 
@@ -1658,6 +2279,50 @@
       bring_up_with_first_access();
       traffic(16, 45, 35, 1);
     end
+    "counters": begin
+      bring_up();
+      await_sdram_ready();
+      check_version();
+      align_busy_write();
+      counter_writes();
+      counter_reset();
+      check_version();
+      counter_saturation();
+    end
+    "init_writes": begin
+      init_writes_case();
+    end
+    "return_reset_load": begin
+      bring_up();
+      await_sdram_ready();
+      return_reset_load();
+    end
+    "long_return": begin
+      bring_up();
+      await_sdram_ready();
+      long_return_case(0);
+
+      // CL 3 goes into the mode register, so it needs a new initialization
+      host_mode = SEND_ZERO;
+      dut_listening = 0;
+      sb_check = 0;
+      nb_state = NB_IGNORE;
+      bring_up();
+      config_write(dut_id, REG_TIMING, {17'd0, 4'd7, 3'd2, 3'd2, 3'd2, 2'd3});
+      sdram.cas_latency = 3;
+      await_sdram_ready();
+      long_return_case(1);
+    end
+    "precharge_zero": begin
+      precharge_zero_case();
+    end
+    "burst_refresh": begin
+      bring_up();
+      config_write(dut_id, REG_TIMING, {17'd0, 4'd7, 3'd2, 3'd2, 3'd2, 2'd3});
+      sdram.cas_latency = 3;
+      await_sdram_ready();
+      burst_refresh_case();
+    end
     default: fail($sformatf("unknown run %s", name));
   endcase
 endtask
diff -ruN a/tb/sdram_model.sv b/tb/sdram_model.sv
--- a/tb/sdram_model.sv
+++ b/tb/sdram_model.sv
@@ -27,6 +27,7 @@
   localparam real T_REFRESH = 7800.0;
   localparam int T_MRD = 2;
   localparam int INIT_CYCLES = 6875;
+  localparam real T_POWER_UP = 100000.0;
   localparam real EPSILON = 0.01;
 
   typedef enum int {
@@ -45,6 +46,9 @@
   } command_record_t;
 
   real access_time_ns = 5.0;
+
+  // A run may fit a part whose tRP is shorter than the default one
+  real t_rp_ns = T_RP;
   int errors = 0;
   int cas_latency = 2;
 
@@ -194,7 +198,7 @@
     data_end_cycle = first_beat + 7;
     data_end_read = !write;
     if (write) begin
-      bank_ready[rank][bank] = now + 7 * period_estimate() + T_WR + T_RP;
+      bank_ready[rank][bank] = now + 7 * period_estimate() + T_WR + t_rp_ns;
       if (now + 7 * period_estimate() + T_WR - bank_activate[rank][bank] + EPSILON < T_RAS) fail("WRITE breaks tRAS");
       write_active = 1;
       write_loc = loc;
@@ -206,7 +210,7 @@
     end else begin
       logic [63:0] data;
       data = memory.exists(loc) ? memory[loc] : initial_content(loc);
-      bank_ready[rank][bank] = now + 8 * period_estimate() + T_RP;
+      bank_ready[rank][bank] = now + 8 * period_estimate() + t_rp_ns;
       if (now + 8 * period_estimate() - bank_activate[rank][bank] + EPSILON < T_RAS) fail("READ breaks tRAS");
       for (int beat = 0; beat < 8; beat++) read_beat[first_beat + beat] = data[8 * beat +: 8];
       read_count++;
@@ -216,6 +220,7 @@
 
   realtime previous_edge = 0;
   realtime clock_period = 14.54;
+  realtime clock_start = 0;
 
   function automatic realtime period_estimate();
     return clock_period;
@@ -232,6 +237,12 @@
       fail($sformatf("command %03b to both ranks at once", code));
       return;
     end
+    // The data sheet's power-up wait is a time from the first dram_clk edge,
+    // whatever the clock period
+    if ((!cs_n[0] && state[0] == POWER_UP || !cs_n[1] && state[1] == POWER_UP) && now - clock_start < T_POWER_UP) begin
+      fail($sformatf("command %03b %.1f ns after dram_clk started, before the 100 us power-up wait ends", code,
+                     now - clock_start));
+    end
     for (int rank = 0; rank < 2; rank++) begin
       if (cs_n[rank]) continue;
       if (state[rank] == POWER_UP && cke_cycles < INIT_CYCLES) begin
@@ -247,12 +258,12 @@
           if (!addr[10]) begin
             if (now - bank_activate[rank][ba] + EPSILON < T_RAS) fail("PRECHARGE breaks tRAS");
             bank_open[rank][ba] = 0;
-            bank_ready[rank][ba] = now + T_RP;
+            bank_ready[rank][ba] = now + t_rp_ns;
           end else begin
             for (int bank = 0; bank < 4; bank++) begin
               if (bank_open[rank][bank] && now - bank_activate[rank][bank] + EPSILON < T_RAS) fail("PRECHARGE ALL breaks tRAS");
               bank_open[rank][bank] = 0;
-              if (bank_ready[rank][bank] < now + T_RP) bank_ready[rank][bank] = now + T_RP;
+              if (bank_ready[rank][bank] < now + t_rp_ns) bank_ready[rank][bank] = now + t_rp_ns;
             end
             if (state[rank] == POWER_UP) state[rank] = PRECHARGED;
           end
@@ -302,6 +313,8 @@
   always @(posedge clk) begin
     realtime now;
     now = $realtime;
+    // a clock that stopped in reset starts again here
+    if (previous_edge == 0 || now - previous_edge > 1.5 * clock_period) clock_start = now;
     if (previous_edge > 0) clock_period = now - previous_edge;
     previous_edge = now;
     cycle++;
diff -ruN a/tb/sram_2p_model.sv b/tb/sram_2p_model.sv
--- a/tb/sram_2p_model.sv
+++ b/tb/sram_2p_model.sv
@@ -6,6 +6,9 @@
   // may access the macros from any loaded state, so the bench clears it there.
   bit check_collisions = 0;
 
+  // Setup and hold misses on the functional pins of port A, over all macros
+  int timing_errors = 0;
+
 endpackage
 
 module RM_IHPSG13_2P_256x32_c2_bm_bist (
@@ -131,4 +134,36 @@
     end
   end
 
+  // Port A setup and hold. The slow-corner Liberty asks up to 0.85 ns of
+  // setup and of hold on the enables, address and data. A change in the
+  // time step of the edge is the zero-delay norm and meets both; any other
+  // change that close to a rising A_CLK makes the write undefined.
+  localparam real A_SETUP_NS = 0.85;
+  localparam real A_HOLD_NS = 0.85;
+
+  realtime a_edge_time = -1.0;
+  realtime a_change_time = -1.0;
+
+  function automatic void timing_miss(string what, realtime gap);
+    sram_model_pkg::timing_errors++;
+    if (sram_model_pkg::timing_errors <= 20) begin
+      $display("BENCH FAIL %.3f ns %m: port A %s, %.3f ns between A_CLK and a change of its inputs", $realtime, what,
+               gap);
+    end
+  endfunction
+
+  always @(posedge A_CLK) begin
+    if (a_change_time >= 0 && $realtime > a_change_time && $realtime - a_change_time < A_SETUP_NS) begin
+      timing_miss("setup", $realtime - a_change_time);
+    end
+    a_edge_time = $realtime;
+  end
+
+  always @(A_MEN or A_WEN or A_ADDR or A_DIN or A_BM) begin
+    if (a_edge_time >= 0 && $realtime > a_edge_time && $realtime - a_edge_time < A_HOLD_NS) begin
+      timing_miss("hold", $realtime - a_edge_time);
+    end
+    a_change_time = $realtime;
+  end
+
 endmodule
