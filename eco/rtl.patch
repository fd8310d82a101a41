diff -ruN a/rtl/amb_core.sv b/rtl/amb_core.sv
--- a/rtl/amb_core.sv
+++ b/rtl/amb_core.sv
@@ -130,6 +130,9 @@
   logic         pop_head;
   logic         pop_second;
   logic [8:0]   data_count;
+  logic         head_data;
+  logic         second_data;
+  logic         data_entry_held;
   logic         data_count_clear;
 
   // Write-data buffer
@@ -161,6 +164,7 @@
   logic         done_valid;
   logic [8:0]   done_entry;
   logic         calibrated;
+  logic         calibrated_lead;
   logic         return_hold;
   logic         rbuf_write;
   logic         rbuf_write_high;
@@ -254,6 +258,7 @@
   amb_reset_sync u_core_reset_sync (
     .clk         (core_clk),
     .async_rst_n (rst_n),
+    .hold        (1'b0),
     .test_mode   (test_mode),
     .sync_rst_n  (core_rst_n)
   );
@@ -279,6 +284,7 @@
   amb_reset_sync u_sb_reset_sync (
     .clk         (sb_clk),
     .async_rst_n (rst_n & ~sb_retrain_hold & ~bist_active),
+    .hold        (1'b0),
     .test_mode   (test_mode),
     .sync_rst_n  (sb_rst_n)
   );
@@ -286,13 +292,15 @@
   amb_reset_sync u_nb_reset_sync (
     .clk         (nb_clk),
     .async_rst_n (rst_n & ~nb_retrain_hold & ~bist_active),
+    .hold        (1'b0),
     .test_mode   (test_mode),
     .sync_rst_n  (nb_rst_n)
   );
 
   amb_reset_sync u_return_reset_sync (
     .clk         (return_clk),
-    .async_rst_n (rst_n & ~return_hold & ~bist_active),
+    .async_rst_n (rst_n & ~bist_active),
+    .hold        (return_hold),
     .test_mode   (test_mode),
     .sync_rst_n  (return_rst_n)
   );
@@ -587,23 +595,27 @@
   cmd_queue #(
     .QUEUE_DEPTH (QUEUE_DEPTH)
   ) u_cmd_queue (
-    .clk          (sched_clk),
-    .rst_n        (func_rst_n),
-    .queue_push   (queue_push),
-    .queue_write  (queue_write),
-    .queue_rank   (queue_rank),
-    .queue_bank   (queue_bank),
-    .queue_row    (queue_row),
-    .queue_column (queue_column),
-    .queue_index  (queue_index),
-    .queue_flush  (queue_flush),
-    .queue_full   (queue_full),
-    .head_valid   (head_valid),
-    .head         (head),
-    .second_valid (second_valid),
-    .second       (second),
-    .pop_head     (pop_head),
-    .pop_second   (pop_second)
+    .clk             (sched_clk),
+    .rst_n           (func_rst_n),
+    .queue_push      (queue_push),
+    .queue_write     (queue_write),
+    .queue_rank      (queue_rank),
+    .queue_bank      (queue_bank),
+    .queue_row       (queue_row),
+    .queue_column    (queue_column),
+    .queue_index     (queue_index),
+    .queue_flush     (queue_flush),
+    .data_count      (data_count),
+    .queue_full      (queue_full),
+    .head_valid      (head_valid),
+    .head            (head),
+    .second_valid    (second_valid),
+    .second          (second),
+    .head_data       (head_data),
+    .second_data     (second_data),
+    .data_entry_held (data_entry_held),
+    .pop_head        (pop_head),
+    .pop_second      (pop_second)
   );
 
   dram_sched u_dram_sched (
@@ -618,7 +630,8 @@
     .second               (second),
     .pop_head             (pop_head),
     .pop_second           (pop_second),
-    .data_count           (data_count),
+    .head_data            (head_data),
+    .second_data          (second_data),
     .data_count_clear     (data_count_clear),
     .cas_latency          (cas_latency),
     .t_rcd                (t_rcd),
@@ -644,6 +657,7 @@
     .post_entry           (post_entry),
     .post_calibration     (post_calibration),
     .calibrated           (calibrated),
+    .calibrated_lead      (calibrated_lead),
     .sdram_ready          (sdram_ready),
     .sched_busy           (sched_busy)
   );
@@ -688,6 +702,7 @@
     .done_valid           (done_valid),
     .done_entry           (done_entry),
     .calibrated           (calibrated),
+    .calibrated_lead      (calibrated_lead),
     .return_reset         (return_reset),
     .return_hold          (return_hold),
     .return_gated_clk     (return_gated_clk),
@@ -703,7 +718,7 @@
     .rst_n            (core_rst_n),
     .test_mode        (test_mode),
     .scan_en          (scan_en),
-    .wbuf_write       (wbuf_write),
+    .wbuf_write       (wbuf_write & ~data_entry_held),
     .wbuf_write_entry (wbuf_write_entry),
     .wbuf_write_data  (wbuf_write_data),
     .wbuf_read        (wbuf_read),
diff -ruN a/rtl/amb_reset_sync.sv b/rtl/amb_reset_sync.sv
--- a/rtl/amb_reset_sync.sv
+++ b/rtl/amb_reset_sync.sv
@@ -2,6 +2,7 @@
 module amb_reset_sync (
   input  logic clk,
   input  logic async_rst_n,
+  input  logic hold,
   input  logic test_mode,
   output logic sync_rst_n
 );
@@ -10,7 +11,8 @@
   logic stage;
   logic release_q;
 
-  // Keep the reset inactive in scan mode so that the chains shift
+  // Assert the reset for hold on a clock edge, through both stages, and for
+  // async_rst_n at once. Keep it inactive in scan mode so that the chains shift.
   assign hold_rst_n = async_rst_n | test_mode;
 
   always_ff @(posedge clk or negedge hold_rst_n) begin
@@ -18,7 +20,7 @@
       stage     <= 1'b0;
       release_q <= 1'b0;
     end else begin
-      stage     <= 1'b1;
+      stage     <= ~hold;
       release_q <= stage;
     end
   end
diff -ruN a/rtl/cmd_queue.sv b/rtl/cmd_queue.sv
--- a/rtl/cmd_queue.sv
+++ b/rtl/cmd_queue.sv
@@ -13,11 +13,15 @@
   input  logic [6:0]  queue_column,
   input  logic [8:0]  queue_index,
   input  logic        queue_flush,
+  input  logic [8:0]  data_count,
   output logic        queue_full,
   output logic        head_valid,
   output logic [32:0] head,
   output logic        second_valid,
   output logic [32:0] second,
+  output logic        head_data,
+  output logic        second_data,
+  output logic        data_entry_held,
   input  logic        pop_head,
   input  logic        pop_second
 );
@@ -37,6 +41,12 @@
   logic                   remove_head;
   logic                   remove_second;
   logic                   remove;
+  logic [QUEUE_DEPTH-1:0] data_in;
+  logic [QUEUE_DEPTH-1:0] data_now;
+  logic [QUEUE_DEPTH-1:0] data_above;
+  logic [QUEUE_DEPTH-1:0] data_wrapped;
+  logic [8:0]             push_distance;
+  logic                   push_data;
 
   assign push_entry = {queue_write, queue_rank, queue_bank, queue_row, queue_column, queue_index};
 
@@ -103,6 +113,44 @@
     end
   end
 
+  // Mark a write once entry n holds its data, when (D - n) mod 512 lies in
+  // 1 to 255, and keep the mark for as long as the write waits, however
+  // many channel writes pass it
+  assign push_distance = data_count - queue_index;
+  assign push_data = queue_write & ~push_distance[8] & (push_distance != 9'd0);
+
+  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_data
+    logic [8:0] distance;
+
+    assign distance = data_count - entry[i][8:0];
+    assign data_now[i] = data_in[i] | entry[i][32] & ~distance[8] & (distance != 9'd0);
+
+    // A write-data frame 512 writes later falls on the entry of a waiting write
+    assign data_wrapped[i] = valid[i] & entry[i][32] & data_in[i] & (distance == 9'd0);
+  end
+
+  assign data_above = {1'b0, data_now[QUEUE_DEPTH-1:1]};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      data_in <= '0;
+    end else begin
+      for (int i = 0; i < QUEUE_DEPTH; i++) begin
+        if (take_push[i]) begin
+          data_in[i] <= push_data;
+        end else if (take_next[i]) begin
+          data_in[i] <= data_above[i];
+        end else begin
+          data_in[i] <= data_now[i] & valid_next[i];
+        end
+      end
+    end
+  end
+
+  assign head_data = data_now[0];
+  assign second_data = data_now[1];
+  assign data_entry_held = |data_wrapped;
+
   assign queue_full = valid[QUEUE_DEPTH-1];
   assign head_valid = valid[0];
   assign head = entry[0];
diff -ruN a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -59,12 +59,21 @@
   localparam logic [7:0] ADDRESS_STATUS = 8'h06;
   localparam logic [7:0] ADDRESS_COUNTERS = 8'h08;
   localparam int         COUNTERS = 11;
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h04;
 
   logic                  module_sampled;
   logic [10:0]           events;
   logic [15:0]           counter [COUNTERS];
   logic [7:0]            counter_offset;
+  logic [7:0]            write_offset;
+  logic [15:0]           write_count;
+  logic [15:0]           write_value;
+  logic [16:0]           write_negative;
+  logic [16:0]           write_negative_next;
+  logic [16:0]           write_difference;
+  logic [16:0]           write_difference_next;
+  logic [15:0]           write_result;
+  logic [15:0]           write_result_next;
   logic                  register_clk;
   logic                  register_enable;
 
@@ -134,12 +143,44 @@
     end
   end
 
-  // Count error events up to saturation. A write clears a counter and wins
-  // over an event in the same cycle.
+  // Count error events up to saturation
   assign events = {alignment_error, busy_slot, read_not_ready, second_read_drop,
                    queue_full_drop, tag_mismatch, unknown_frame, config_crc_error,
                    write_data_crc_error, command_crc_error, idle_crc_error};
 
+  // Subtract the written value from the addressed counter, down to zero.
+  // A saturated counter keeps 0xFFFF unless the host writes 0xFFFF back, so
+  // that a write-back of an older reading cannot hide the saturation. The
+  // negated value, and the negated value plus one for an event in the write
+  // cycle, come from the written data alone, so that only one adder follows
+  // the counter select; bit 16 of the difference is the borrow.
+  assign write_offset = config_address - ADDRESS_COUNTERS;
+  assign write_count = counter[write_offset[3:0]];
+  assign write_value = config_data[15:0];
+  assign write_negative = 17'd0 - {1'b0, write_value};
+  assign write_negative_next = write_negative + 17'd1;
+  assign write_difference = {1'b0, write_count} + write_negative;
+  assign write_difference_next = {1'b0, write_count} + write_negative_next;
+
+  // The result without and with an event in the write cycle. A difference
+  // of 0xFFFF needs a count of 0xFFFF and a value of zero, which the
+  // saturation case takes, so the difference plus one never wraps.
+  always_comb begin
+    if (!config_data[16]) begin
+      write_result = '0;
+      write_result_next = 16'd1;
+    end else if (write_count == 16'hffff && write_value != 16'hffff) begin
+      write_result = 16'hffff;
+      write_result_next = 16'hffff;
+    end else if (write_difference[16]) begin
+      write_result = '0;
+      write_result_next = 16'd1;
+    end else begin
+      write_result = write_difference[15:0];
+      write_result_next = write_difference_next[15:0];
+    end
+  end
+
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     logic [15:0] count;
 
@@ -147,7 +188,7 @@
       if (!rst_n) begin
         count <= '0;
       end else if (config_write && config_address == ADDRESS_COUNTERS + 8'(i)) begin
-        count <= '0;
+        count <= events[i] ? write_result_next : write_result;
       end else if (events[i] && count != 16'hffff) begin
         count <= count + 16'd1;
       end
diff -ruN a/rtl/dram_io.sv b/rtl/dram_io.sv
--- a/rtl/dram_io.sv
+++ b/rtl/dram_io.sv
@@ -44,6 +44,7 @@
   output logic        done_valid,
   output logic [8:0]  done_entry,
   output logic        calibrated,
+  output logic        calibrated_lead,
 
   // return-path reset
   input  logic        return_reset,
@@ -139,11 +140,12 @@
     end
   end
 
-  // Stretch a return-path reset request over eight core cycles, so that the
-  // return domain is held in reset while the core side of both FIFOs clears.
+  // Stretch a return-path reset request over sixteen core cycles. The return
+  // domain enters reset two dram_rclk edges after the hold rises, and its
+  // cleared completion pointer must reach the core before the hold ends.
   // A core reset ends with the same hold, because dram_rclk only starts
   // after the core reset and its domain must see clock edges in reset.
-  logic [2:0] hold_count;
+  logic [3:0] hold_count;
   logic       fifo_clk;
   logic       fifo_enable;
   logic       done_ready;
@@ -164,12 +166,12 @@
   always_ff @(posedge fifo_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       return_hold <= 1'b1;
-      hold_count <= 3'd7;
+      hold_count <= 4'd15;
     end else if (return_reset) begin
       return_hold <= 1'b1;
-      hold_count <= 3'd7;
-    end else if (hold_count != 3'd0) begin
-      hold_count <= hold_count - 3'd1;
+      hold_count <= 4'd15;
+    end else if (hold_count != 4'd0) begin
+      hold_count <= hold_count - 4'd1;
     end else begin
       return_hold <= 1'b0;
     end
@@ -252,6 +254,36 @@
     end
   end
 
+  // Synchronize the calibration flag on the falling core edge as well, and
+  // note with calibrated whether it arrived in the first half of the core
+  // cycle, which halves the step of the scheduler's round-trip measure
+  logic [1:0] calibrated_fall;
+  logic       calibrated_fall_q;
+
+  always_ff @(negedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      calibrated_fall <= 2'b00;
+    end else begin
+      calibrated_fall <= {calibrated_fall[0], return_calibrated};
+    end
+  end
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      calibrated_fall_q <= 1'b0;
+    end else begin
+      calibrated_fall_q <= calibrated_fall[1];
+    end
+  end
+
+  always_ff @(posedge fifo_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      calibrated_lead <= 1'b0;
+    end else if (calibrated_sync & ~calibrated) begin
+      calibrated_lead <= calibrated_fall_q;
+    end
+  end
+
   // Capture the data pins and count SDRAM cycles
   logic [7:0]  capture;
   logic [5:0]  slot;
diff -ruN a/rtl/dram_sched.sv b/rtl/dram_sched.sv
--- a/rtl/dram_sched.sv
+++ b/rtl/dram_sched.sv
@@ -15,8 +15,9 @@
   output logic        pop_head,
   output logic        pop_second,
 
-  // write-data count
-  input  logic [8:0]  data_count,
+  // write data of the two candidates
+  input  logic        head_data,
+  input  logic        second_data,
   input  logic        data_count_clear,
 
   // configuration
@@ -50,6 +51,7 @@
   output logic [8:0]  post_entry,
   output logic        post_calibration,
   input  logic        calibrated,
+  input  logic        calibrated_lead,
 
   // status and clock request
   output logic        sdram_ready,
@@ -69,11 +71,16 @@
     STATE_RUN
   } state_t;
 
-  localparam logic [12:0] POWER_UP_CYCLES = 13'd6875;
+  localparam logic [12:0] POWER_UP_CYCLES = 13'd7000;
   localparam logic [12:0] CAL_DELAY_LOAD = 13'd31;
   localparam logic [12:0] MODE_SET_LOAD = 13'd0;
   localparam logic [32:0] CAL_ENTRY = {1'b0, 1'b0, 2'd3, 13'h1fff, 7'h7f, 9'd0};
 
+  // Calibration round trip in half core cycles, from the READ's ACTIVATE to
+  // calibrated and beyond tRCD and CL, above which a read's last beat can
+  // still be on the pins when a WRITE two cycles after it drives beat 0
+  localparam logic [7:0] TRIP_SHORT = 8'd50;
+
   // Queue entry fields
   localparam int WRITE_BIT = 32;
   localparam int RANK_BIT = 31;
@@ -83,6 +90,10 @@
 
   state_t      state;
   logic [12:0] wait_count;
+  logic [6:0]  trip_count;
+  logic [7:0]  trip_halves;
+  logic [7:0]  trip_short;
+  logic        long_return;
   logic [5:0]  command_count;
   logic [2:0]  prescale;
   logic [9:0]  refresh_timer [2];
@@ -107,6 +118,7 @@
   // Derive loads from the timing register
   logic [2:0]  rcd;
   logic [2:0]  rcd_load;
+  logic [2:0]  rp;
   logic [4:0]  read_busy;
   logic [4:0]  write_busy;
   logic [4:0]  rfc_load;
@@ -118,12 +130,13 @@
 
   assign rcd = (t_rcd == 3'd0) ? 3'd1 : t_rcd;
   assign rcd_load = rcd - 3'd1;
-  assign read_busy = 5'(rcd) + 5'(t_rp) + 5'd7;
-  assign write_busy = 5'(rcd) + 5'(t_wr) + 5'(t_rp) + 5'd6;
+  assign rp = (t_rp == 3'd0) ? 3'd1 : t_rp;
+  assign read_busy = 5'(rcd) + 5'(rp) + 5'd7;
+  assign write_busy = 5'(rcd) + 5'(t_wr) + 5'(rp) + 5'd6;
   assign rfc_load = (t_rfc == 4'd0) ? 5'd0 : 5'(t_rfc - 4'd1);
   assign rp_load = (t_rp == 3'd0) ? 13'd0 : 13'(t_rp - 3'd1);
   assign rfc_wait_load = 13'(rfc_load);
-  assign read_write_gap = 4'd8 + 4'(cas_latency);
+  assign read_write_gap = 4'd8 + 4'(cas_latency) + 4'(long_return);
   assign slot_offset = 6'd1 + 6'(rcd) + 6'(cas_latency);
   assign mode_value = {6'b000000, 1'b0, cas_latency, 1'b0, 3'b011};
 
@@ -147,8 +160,6 @@
   logic        head_rank;
   logic        second_write;
   logic        second_rank;
-  logic [8:0]  head_data_distance;
-  logic [8:0]  second_data_distance;
   logic        head_data_ready;
   logic        second_data_ready;
   logic        head_ok;
@@ -163,10 +174,8 @@
   assign second_write = second[WRITE_BIT];
   assign second_rank = second[RANK_BIT];
 
-  assign head_data_distance = data_count - head[8:0];
-  assign second_data_distance = data_count - second[8:0];
-  assign head_data_ready = ~head_data_distance[8] & (head_data_distance != 9'd0) & ~data_count_clear;
-  assign second_data_ready = ~second_data_distance[8] & (second_data_distance != 9'd0) & ~data_count_clear;
+  assign head_data_ready = head_data & ~data_count_clear;
+  assign second_data_ready = second_data & ~data_count_clear;
 
   assign queue_open = (state == STATE_RUN);
   assign read_open = calibrated & (state == STATE_RUN);
@@ -197,10 +206,13 @@
       calibration_ok = calibration_ok & (read_gap == 4'd0) & (state == STATE_CAL_READ);
     end
 
-    // The second entry may pass only a head whose rank is held for refresh.
+    // The second entry may pass a head whose rank is held for refresh, if it
+    // addresses the other rank, and a head write that waits for its data, if
+    // it is a read of another bank.
     take_second = head_valid & second_valid
-                & (refresh_due[head_rank] | rank_refreshing[head_rank])
-                & (second_rank != head_rank);
+                & ((refresh_due[head_rank] | rank_refreshing[head_rank]) & (second_rank != head_rank)
+                   | head_write & ~head_data_ready & ~second_write
+                     & (second[RANK_BIT:BANK_LSB] != head[RANK_BIT:BANK_LSB]));
   end
 
   // Register the selection in the first core cycle of the SDRAM cycle
@@ -295,6 +307,7 @@
       state <= STATE_POWER_UP;
       wait_count <= POWER_UP_CYCLES;
       sdram_ready <= 1'b0;
+      long_return <= 1'b0;
     end else if (return_reset & ~init_state) begin
       state <= STATE_CAL_DELAY;
       wait_count <= CAL_DELAY_LOAD;
@@ -351,6 +364,7 @@
         STATE_CAL_WAIT: begin
           if (calibrated) begin
             state <= STATE_RUN;
+            long_return <= (trip_halves > trip_short);
           end
         end
         default: begin
@@ -359,6 +373,20 @@
     end
   end
 
+  // Measure the calibration round trip in core cycles, up to calibrated
+  assign trip_halves = {trip_count, ~calibrated_lead};
+  assign trip_short = 8'(rcd) * 8'd4 + 8'(cas_latency) * 8'd4 + TRIP_SHORT;
+
+  always_ff @(posedge init_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      trip_count <= 7'd0;
+    end else if (state == STATE_CAL_READ) begin
+      trip_count <= 7'd0;
+    end else if ((state == STATE_CAL_WAIT) & ~calibrated & (trip_count != 7'h7f)) begin
+      trip_count <= trip_count + 7'd1;
+    end
+  end
+
   // Count SDRAM cycles and prescale the refresh timers on repeat_clk, so
   // that the scheduler gate opens only for work and for refresh ticks
   logic refresh_tick;
