--- a/model/amb_model_pkg.sv
+++ b/model/amb_model_pkg.sv
@@ -37,7 +37,7 @@
   localparam logic [7:0] REG_BUSY_SLOT = 8'h11;
   localparam logic [7:0] REG_ALIGNMENT = 8'h12;
 
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h02;
 
   // calibration location and pattern
   localparam int CALIBRATION_LOCATION = (0 << 22) | (3 << 20) | (8191 << 7) | 127;
@@ -458,11 +458,23 @@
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
@@ -1461,6 +1470,207 @@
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
+  if (value[15:8] != 8'h02 || value[2:0] != dut_id[2:0]) begin
+    fail($sformatf("identity register 0x%08h, expected version 0x02 and module %0d", value, dut_id));
+  end
+endtask
+
+//----------------------------------------------------------------------------
 // Runs
 //----------------------------------------------------------------------------
 
@@ -1658,6 +1868,16 @@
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
     default: fail($sformatf("unknown run %s", name));
   endcase
 endtask
--- a/tb/counter_probe.sv
+++ b/tb/counter_probe.sv
@@ -0,0 +1,86 @@
+// Error counter write probe
+`timescale 1ns/1ps
+
+// Bound into config_regs by the ECO bench targets only. The sign-off bench
+// may not reach inside the design, so design.json never lists this file.
+module counter_probe (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        config_write,
+  input logic [7:0]  config_address,
+  input logic [31:0] config_data,
+  input logic [10:0] events,
+  input logic [15:0] counter [11]
+);
+
+  string test_name = "";
+  longint cycle = 0;
+  int clears = 0;
+  int subtractions = 0;
+
+  // check state of the last counter write
+  bit pending = 0;
+  int pending_index;
+  logic [15:0] pending_expected;
+
+  initial void'($value$plusargs("test=%s", test_name));
+
+  function automatic logic [15:0] write_result(logic [15:0] count, logic [31:0] data, logic event_now);
+    logic [15:0] result;
+    if (!data[16]) result = 0;
+    else if (count == 16'hFFFF && data[15:0] != 16'hFFFF) result = 16'hFFFF;
+    else if (data[15:0] > count) result = 0;
+    else result = count - data[15:0];
+    if (event_now && result != 16'hFFFF) result++;
+    return result;
+  endfunction
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cycle = 0;
+      pending = 0;
+    end else begin
+      cycle++;
+
+      // compare the counter written in the cycle before
+      if (pending && counter[pending_index] !== pending_expected) begin
+        $display("BENCH FAIL %.1f ns: counter 0x%02h reads 0x%04h after its write, expected 0x%04h", $realtime,
+                 8'h08 + pending_index, counter[pending_index], pending_expected);
+      end
+      pending = 0;
+
+      // a write to a counter, with or without its event
+      if (config_write && config_address >= 8'h08 && config_address <= 8'h12) begin
+        pending_index = config_address - 8'h08;
+        pending_expected = write_result(counter[pending_index], config_data, events[pending_index]);
+        pending = 1;
+        if (events[pending_index]) begin
+          string form;
+          if (config_data[16]) begin
+            subtractions++;
+            form = "subtraction";
+          end else begin
+            clears++;
+            form = "clear";
+          end
+          $display("PROBE %.1f ns, core cycle %0d: %s of counter 0x%02h at 0x%04h (data 0x%08h) %s, 0x%04h next",
+                   $realtime, cycle, form, config_address, counter[pending_index], config_data,
+                   "with its event in the same cycle", pending_expected);
+        end
+      end
+    end
+  end
+
+  // The counters run sends each form with an event in the write cycle once
+  // to this module and once as a broadcast
+  final begin
+    $display("PROBE %0d clears and %0d subtractions with an event in the write cycle", clears, subtractions);
+    if (test_name == "counters" && (clears < 2 || subtractions < 2)) begin
+      $display("BENCH FAIL %0d clears and %0d subtractions with an event in the write cycle, expected 2 each",
+               clears, subtractions);
+    end
+  end
+
+endmodule
+
+bind config_regs counter_probe u_counter_probe (.*);
