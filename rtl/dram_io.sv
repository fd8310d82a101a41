// SDRAM pins and read return path
module dram_io (
  input  logic        core_clk,
  input  logic        half_clk,
  input  logic        dram_rclk,
  input  logic        clock_rst_n,
  input  logic        core_rst_n,
  input  logic        return_rst_n,
  input  logic        test_enable,
  input  logic        phase,

  // command for the next half_clk edge
  input  logic [1:0]  sd_cs_n,
  input  logic        sd_ras_n,
  input  logic        sd_cas_n,
  input  logic        sd_we_n,
  input  logic [1:0]  sd_ba,
  input  logic [12:0] sd_addr,
  input  logic        sd_dqm,
  input  logic        sd_cke,
  input  logic        sd_write_start,
  input  logic        sd_write_calibration,
  input  logic [63:0] wbuf_read_data,

  // SDRAM pins
  output logic        dram_clk,
  output logic        dram_cke,
  output logic [1:0]  dram_cs_n,
  output logic        dram_ras_n,
  output logic        dram_cas_n,
  output logic        dram_we_n,
  output logic [1:0]  dram_ba,
  output logic [12:0] dram_addr,
  output logic        dram_dqm,
  input  logic [7:0]  dram_dq_in,
  output logic [7:0]  dram_dq_out,
  output logic        dram_dq_oe,

  // read posts and completions
  input  logic        post_valid,
  input  logic [5:0]  post_slot,
  input  logic [8:0]  post_entry,
  input  logic        post_calibration,
  output logic        done_valid,
  output logic [8:0]  done_entry,
  output logic        calibrated,

  // return-path reset
  input  logic        return_reset,
  output logic        return_hold,

  // read-return buffer port A
  output logic        return_gated_clk,
  output logic        rbuf_write,
  output logic        rbuf_write_high,
  output logic [8:0]  rbuf_write_entry,
  output logic [31:0] rbuf_write_data
);

  // Beats 0 to 7 of the calibration burst, beat 0 in the low byte
  localparam logic [63:0] CALIBRATION_PATTERN = 64'h8040_2010_0804_0201;

  // Sample the phase flop on the falling edge, so dram_clk rises half a
  // core cycle before the half_clk edge that launches the command
  always_ff @(negedge core_clk or negedge clock_rst_n) begin
    if (!clock_rst_n) begin
      dram_clk <= 1'b0;
    end else begin
      dram_clk <= phase;
    end
  end

  // Clock the pin registers only when the command changes or a write burst
  // is in progress, because reloading an unchanged command has no effect
  logic        write_active;
  logic        command_change;
  logic        pin_clk;
  logic [63:0] write_burst;
  logic [55:0] write_beats;
  logic [2:0]  write_beats_left;

  assign write_active = sd_write_start | (write_beats_left != 3'd0) | dram_dq_oe;
  assign command_change = (sd_cke != dram_cke) | (sd_cs_n != dram_cs_n) | (sd_ras_n != dram_ras_n)
                        | (sd_cas_n != dram_cas_n) | (sd_we_n != dram_we_n) | (sd_ba != dram_ba)
                        | (sd_addr != dram_addr) | (sd_dqm != dram_dqm);

  amb_clock_gate u_pin_gate (
    .clk         (half_clk),
    .enable      (command_change | write_active | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (pin_clk)
  );

  // Register the command onto the pins
  always_ff @(posedge pin_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dram_cke <= 1'b0;
      dram_cs_n <= 2'b11;
      dram_ras_n <= 1'b1;
      dram_cas_n <= 1'b1;
      dram_we_n <= 1'b1;
      dram_ba <= 2'd0;
      dram_addr <= 13'd0;
      dram_dqm <= 1'b1;
    end else begin
      dram_cke <= sd_cke;
      dram_cs_n <= sd_cs_n;
      dram_ras_n <= sd_ras_n;
      dram_cas_n <= sd_cas_n;
      dram_we_n <= sd_we_n;
      dram_ba <= sd_ba;
      dram_addr <= sd_addr;
      dram_dqm <= sd_dqm;
    end
  end

  // Drive beat 0 with the WRITE command and the other seven on the next edges.
  // The burst is copied at the WRITE, because the next write's ACTIVATE may
  // read the write-data buffer again before this burst has left.
  assign write_burst = sd_write_calibration ? CALIBRATION_PATTERN : wbuf_read_data;

  always_ff @(posedge pin_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dram_dq_out <= 8'd0;
      dram_dq_oe <= 1'b0;
      write_beats <= '0;
      write_beats_left <= 3'd0;
    end else if (sd_write_start) begin
      dram_dq_out <= write_burst[7:0];
      dram_dq_oe <= 1'b1;
      write_beats <= write_burst[63:8];
      write_beats_left <= 3'd7;
    end else if (write_beats_left != 3'd0) begin
      dram_dq_out <= write_beats[7:0];
      write_beats <= {8'd0, write_beats[55:8]};
      write_beats_left <= write_beats_left - 3'd1;
    end else begin
      dram_dq_oe <= 1'b0;
    end
  end

  // Stretch a return-path reset request over eight core cycles, so that the
  // return domain is held in reset while the core side of both FIFOs clears.
  // A core reset ends with the same hold, because dram_rclk only starts
  // after the core reset and its domain must see clock edges in reset.
  logic [2:0] hold_count;
  logic       fifo_clk;
  logic       fifo_enable;
  logic       done_ready;
  logic       calibrated_sync;

  // Clock the core side of both FIFOs only for a hold, a post, a completion
  // or a change of the calibration flag
  assign fifo_enable = return_reset | return_hold | post_valid | done_ready | done_valid
                     | (calibrated ^ calibrated_sync);

  amb_clock_gate u_fifo_gate (
    .clk         (core_clk),
    .enable      (fifo_enable),
    .test_enable (test_enable),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      return_hold <= 1'b1;
      hold_count <= 3'd7;
    end else if (return_reset) begin
      return_hold <= 1'b1;
      hold_count <= 3'd7;
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
    end else begin
      return_hold <= 1'b0;
    end
  end

  // Post FIFO, written on the core clock
  logic [15:0] post_storage [4];
  logic [2:0]  post_write_count;
  logic [2:0]  post_write_gray;

  always_ff @(posedge fifo_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      post_write_count <= 3'd0;
      post_write_gray <= 3'd0;
    end else if (return_hold) begin
      post_write_count <= 3'd0;
      post_write_gray <= 3'd0;
    end else if (post_valid) begin
      post_write_count <= post_write_count + 3'd1;
      post_write_gray <= (post_write_count + 3'd1) ^ ((post_write_count + 3'd1) >> 1);
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_post_entry
    always_ff @(posedge fifo_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        post_storage[index] <= '0;
      end else if (post_valid && !return_hold && post_write_count[1:0] == index[1:0]) begin
        post_storage[index] <= {post_calibration, post_slot, post_entry};
      end
    end
  end

  // Completion FIFO, read on the core clock
  logic [8:0] done_storage [4];
  logic [2:0] done_write_gray;
  logic [2:0] done_write_sync;
  logic [2:0] done_read_count;

  amb_sync #(.WIDTH(3)) u_done_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(done_write_gray),
    .q(done_write_sync)
  );

  assign done_ready = (done_write_sync != (done_read_count ^ (done_read_count >> 1))) & ~return_hold;

  always_ff @(posedge fifo_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_read_count <= 3'd0;
      done_valid <= 1'b0;
      done_entry <= 9'd0;
    end else begin
      done_valid <= done_ready;
      if (return_hold) begin
        done_read_count <= 3'd0;
      end else if (done_ready) begin
        done_read_count <= done_read_count + 3'd1;
        done_entry <= done_storage[done_read_count[1:0]];
      end
    end
  end

  // Report calibration, cleared at once by a return-path reset
  logic return_calibrated;

  amb_sync u_calibrated_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(return_calibrated),
    .q(calibrated_sync)
  );

  always_ff @(posedge fifo_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      calibrated <= 1'b0;
    end else begin
      calibrated <= calibrated_sync & ~return_hold & ~return_reset;
    end
  end

  // Capture the data pins and count SDRAM cycles
  logic [7:0]  capture;
  logic [5:0]  slot;
  logic        capture_enable;
  logic        capture_clk;

  // Post FIFO head
  logic [2:0]  post_write_sync;
  logic [2:0]  post_read_count;
  logic        head_valid;
  logic        head_calibration;
  logic [5:0]  head_slot;
  logic [8:0]  head_entry;
  logic        calibrating;
  logic        burst_start;
  logic        calibration_match;

  // Beat assembly
  logic [31:0] history;
  logic        burst_active;
  logic [2:0]  burst_beat;
  logic [8:0]  burst_entry;

  amb_sync #(.WIDTH(3)) u_post_sync (
    .clk(dram_rclk),
    .rst_n(return_rst_n),
    .d(post_write_gray),
    .q(post_write_sync)
  );

  assign head_valid = (post_write_sync != (post_read_count ^ (post_read_count >> 1)));
  assign {head_calibration, head_slot, head_entry} = post_storage[post_read_count[1:0]];
  assign calibrating = head_valid & head_calibration;
  assign burst_start = head_valid & ~head_calibration & (slot == head_slot);
  assign calibration_match = calibrating & ({rbuf_write_data, history} == CALIBRATION_PATTERN);

  // Open the return clock only while a read is posted or its burst and buffer
  // write are in progress. The slot counter, the post pointer synchronizer and
  // the domain's reset synchronizer stay on dram_rclk, so that a post after
  // any idle time or a return-path reset is seen without a gated edge.
  logic return_enable;

  assign return_enable = head_valid | burst_active | rbuf_write;

  amb_clock_gate u_return_gate (
    .clk         (dram_rclk),
    .enable      (return_enable),
    .test_enable (test_enable),
    .gated_clk   (return_gated_clk)
  );

  // Clock the capture register only for the beats of a posted read and while
  // calibrating, so that write data looped back through the pads is never
  // taken. Beat 0 is captured at the edge that brings the slot counter to the
  // head's start slot, so its enable looks one slot ahead.
  assign capture_enable = calibrating
                        | (head_valid & ~head_calibration & (slot + 6'd1 == head_slot))
                        | burst_start
                        | (burst_active & (burst_beat != 3'd7));

  amb_clock_gate u_capture_gate (
    .clk         (return_gated_clk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge return_rst_n) begin
    if (!return_rst_n) begin
      capture <= 8'd0;
    end else begin
      capture <= dram_dq_in;
    end
  end

  // Load the slot counter on the calibration match. The matched burst's first
  // beat sat in the capture register eight cycles ago, and that cycle is
  // given the posted slot, as a read's first beat is in normal operation.
  always_ff @(posedge dram_rclk or negedge return_rst_n) begin
    if (!return_rst_n) begin
      slot <= 6'd0;
    end else if (calibration_match) begin
      slot <= head_slot + 6'd9;
    end else begin
      slot <= slot + 6'd1;
    end
  end

  // Pop the head when its burst starts or calibration matches
  always_ff @(posedge return_gated_clk or negedge return_rst_n) begin
    if (!return_rst_n) begin
      post_read_count <= 3'd0;
    end else if (burst_start || calibration_match) begin
      post_read_count <= post_read_count + 3'd1;
    end
  end

  always_ff @(posedge return_gated_clk or negedge return_rst_n) begin
    if (!return_rst_n) begin
      return_calibrated <= 1'b0;
    end else if (calibration_match) begin
      return_calibrated <= 1'b1;
    end
  end

  // Shift captured beats into the write word, newest beat on top. While
  // calibrating, the older half keeps the four beats before it.
  always_ff @(posedge return_gated_clk or negedge return_rst_n) begin
    if (!return_rst_n) begin
      rbuf_write_data <= '0;
    end else if (burst_start || burst_active || calibrating) begin
      rbuf_write_data <= {capture, rbuf_write_data[31:8]};
    end
  end

  always_ff @(posedge return_gated_clk or negedge return_rst_n) begin
    if (!return_rst_n) begin
      history <= '0;
    end else if (calibrating) begin
      history <= {rbuf_write_data[7:0], history[31:8]};
    end
  end

  // Count the beats of the burst in progress
  always_ff @(posedge return_gated_clk or negedge return_rst_n) begin
    if (!return_rst_n) begin
      burst_active <= 1'b0;
      burst_beat <= 3'd0;
      burst_entry <= 9'd0;
    end else if (burst_start) begin
      burst_active <= 1'b1;
      burst_beat <= 3'd1;
      burst_entry <= head_entry;
    end else if (burst_active) begin
      burst_beat <= burst_beat + 3'd1;
      if (burst_beat == 3'd7) begin
        burst_active <= 1'b0;
      end
    end
  end

  // Write each word once its fourth beat is in
  always_ff @(posedge return_gated_clk or negedge return_rst_n) begin
    if (!return_rst_n) begin
      rbuf_write <= 1'b0;
      rbuf_write_high <= 1'b0;
      rbuf_write_entry <= 9'd0;
    end else begin
      rbuf_write <= burst_active & (burst_beat[1:0] == 2'd3);
      if (burst_active && burst_beat[1:0] == 2'd3) begin
        rbuf_write_high <= burst_beat[2];
        rbuf_write_entry <= burst_entry;
      end
    end
  end

  // Completion FIFO, written with the high word
  logic [2:0] done_write_count;

  always_ff @(posedge return_gated_clk or negedge return_rst_n) begin
    if (!return_rst_n) begin
      done_write_count <= 3'd0;
      done_write_gray <= 3'd0;
    end else if (rbuf_write && rbuf_write_high) begin
      done_write_count <= done_write_count + 3'd1;
      done_write_gray <= (done_write_count + 3'd1) ^ ((done_write_count + 3'd1) >> 1);
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_done_entry
    always_ff @(posedge return_gated_clk or negedge return_rst_n) begin
      if (!return_rst_n) begin
        done_storage[index] <= '0;
      end else if (rbuf_write && rbuf_write_high && done_write_count[1:0] == index[1:0]) begin
        done_storage[index] <= rbuf_write_entry;
      end
    end
  end

endmodule
