// SDRAM scheduler

module dram_sched (
  input  logic        clk,
  input  logic        repeat_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        phase,

  // command queue
  input  logic        head_valid,
  input  logic [32:0] head,
  input  logic        second_valid,
  input  logic [32:0] second,
  output logic        pop_head,
  output logic        pop_second,

  // write-data count
  input  logic [8:0]  data_count,
  input  logic        data_count_clear,

  // configuration
  input  logic [1:0]  cas_latency,
  input  logic [2:0]  t_rcd,
  input  logic [2:0]  t_rp,
  input  logic [2:0]  t_wr,
  input  logic [3:0]  t_rfc,
  input  logic [9:0]  refresh_interval,
  input  logic        return_reset,

  // write-data buffer read
  output logic        wbuf_read,
  output logic [8:0]  wbuf_read_entry,

  // SDRAM command for the next half_clk edge
  output logic [1:0]  sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_addr,
  output logic        sd_dqm,
  output logic        sd_cke,
  output logic        sd_write_start,
  output logic        sd_write_calibration,

  // read posts
  output logic        post_valid,
  output logic [5:0]  post_slot,
  output logic [8:0]  post_entry,
  output logic        post_calibration,
  input  logic        calibrated,

  // status and clock request
  output logic        sdram_ready,
  output logic        sched_busy
);

  typedef enum logic [3:0] {
    STATE_POWER_UP,
    STATE_PRECHARGE,
    STATE_REFRESH_FIRST,
    STATE_REFRESH_SECOND,
    STATE_MODE_SET,
    STATE_CAL_DELAY,
    STATE_CAL_WRITE,
    STATE_CAL_READ,
    STATE_CAL_WAIT,
    STATE_RUN
  } state_t;

  localparam logic [12:0] POWER_UP_CYCLES = 13'd6875;
  localparam logic [12:0] CAL_DELAY_LOAD = 13'd31;
  localparam logic [12:0] MODE_SET_LOAD = 13'd0;
  localparam logic [32:0] CAL_ENTRY = {1'b0, 1'b0, 2'd3, 13'h1fff, 7'h7f, 9'd0};

  // Queue entry fields
  localparam int WRITE_BIT = 32;
  localparam int RANK_BIT = 31;
  localparam int BANK_LSB = 29;
  localparam int ROW_LSB = 16;
  localparam int COLUMN_LSB = 9;

  state_t      state;
  logic [12:0] wait_count;
  logic [5:0]  command_count;
  logic [2:0]  prescale;
  logic [9:0]  refresh_timer [2];
  logic [1:0]  refresh_due;
  logic [1:0]  refreshing;
  logic [4:0]  bank_timer [8];
  logic [3:0]  read_gap;
  logic [3:0]  write_gap;

  logic        column_pending;
  logic [2:0]  column_wait;
  logic        column_write;
  logic        column_rank;
  logic [1:0]  column_bank;
  logic [6:0]  column_address;
  logic        column_calibration;

  logic        access_ok_q;
  logic        take_second_q;
  logic        calibration_q;

  // Derive loads from the timing register
  logic [2:0]  rcd;
  logic [2:0]  rcd_load;
  logic [4:0]  read_busy;
  logic [4:0]  write_busy;
  logic [4:0]  rfc_load;
  logic [12:0] rp_load;
  logic [12:0] rfc_wait_load;
  logic [3:0]  read_write_gap;
  logic [5:0]  slot_offset;
  logic [12:0] mode_value;

  assign rcd = (t_rcd == 3'd0) ? 3'd1 : t_rcd;
  assign rcd_load = rcd - 3'd1;
  assign read_busy = 5'(rcd) + 5'(t_rp) + 5'd7;
  assign write_busy = 5'(rcd) + 5'(t_wr) + 5'(t_rp) + 5'd6;
  assign rfc_load = (t_rfc == 4'd0) ? 5'd0 : 5'(t_rfc - 4'd1);
  assign rp_load = (t_rp == 3'd0) ? 13'd0 : 13'(t_rp - 3'd1);
  assign rfc_wait_load = 13'(rfc_load);
  assign read_write_gap = 4'd8 + 4'(cas_latency);
  assign slot_offset = 6'd1 + 6'(rcd) + 6'(cas_latency);
  assign mode_value = {6'b000000, 1'b0, cas_latency, 1'b0, 3'b011};

  // Bank and rank status
  logic [7:0]  bank_free;
  logic [1:0]  rank_free;
  logic [1:0]  rank_refreshing;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bank_free[i] = (bank_timer[i] == 5'd0);
    end
    rank_free[0] = &bank_free[3:0];
    rank_free[1] = &bank_free[7:4];
    rank_refreshing[0] = refreshing[0] & ~bank_free[0];
    rank_refreshing[1] = refreshing[1] & ~bank_free[4];
  end

  // Check whether each queue entry may be activated now
  logic        head_write;
  logic        head_rank;
  logic        second_write;
  logic        second_rank;
  logic [8:0]  head_data_distance;
  logic [8:0]  second_data_distance;
  logic        head_data_ready;
  logic        second_data_ready;
  logic        head_ok;
  logic        second_ok;
  logic        calibration_ok;
  logic        take_second;
  logic        queue_open;
  logic        read_open;

  assign head_write = head[WRITE_BIT];
  assign head_rank = head[RANK_BIT];
  assign second_write = second[WRITE_BIT];
  assign second_rank = second[RANK_BIT];

  assign head_data_distance = data_count - head[8:0];
  assign second_data_distance = data_count - second[8:0];
  assign head_data_ready = ~head_data_distance[8] & (head_data_distance != 9'd0) & ~data_count_clear;
  assign second_data_ready = ~second_data_distance[8] & (second_data_distance != 9'd0) & ~data_count_clear;

  assign queue_open = (state == STATE_RUN);
  assign read_open = calibrated & (state == STATE_RUN);

  always_comb begin
    head_ok = head_valid & queue_open
            & bank_free[head[RANK_BIT:BANK_LSB]]
            & ~refresh_due[head_rank];
    if (head_write) begin
      head_ok = head_ok & (write_gap == 4'd0) & head_data_ready;
    end else begin
      head_ok = head_ok & (read_gap == 4'd0) & read_open;
    end

    second_ok = second_valid & queue_open
              & bank_free[second[RANK_BIT:BANK_LSB]]
              & ~refresh_due[second_rank];
    if (second_write) begin
      second_ok = second_ok & (write_gap == 4'd0) & second_data_ready;
    end else begin
      second_ok = second_ok & (read_gap == 4'd0) & read_open;
    end

    calibration_ok = bank_free[3] & ~refresh_due[0];
    if (state == STATE_CAL_WRITE) begin
      calibration_ok = calibration_ok & (write_gap == 4'd0);
    end else begin
      calibration_ok = calibration_ok & (read_gap == 4'd0) & (state == STATE_CAL_READ);
    end

    // The second entry may pass only a head whose rank is held for refresh.
    take_second = head_valid & second_valid
                & (refresh_due[head_rank] | rank_refreshing[head_rank])
                & (second_rank != head_rank);
  end

  // Register the selection in the first core cycle of the SDRAM cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_ok_q <= 1'b0;
      take_second_q <= 1'b0;
      calibration_q <= 1'b0;
    end else if (phase) begin
      calibration_q <= (state == STATE_CAL_WRITE) | (state == STATE_CAL_READ);
      take_second_q <= take_second;
      if ((state == STATE_CAL_WRITE) | (state == STATE_CAL_READ)) begin
        access_ok_q <= calibration_ok;
      end else if (take_second) begin
        access_ok_q <= second_ok;
      end else begin
        access_ok_q <= head_ok;
      end
    end
  end

  // Issue decisions in the second core cycle
  logic        init_state;
  logic        init_issue;
  logic        wait_done;
  logic        issue_column;
  logic [1:0]  refresh_ready;
  logic [1:0]  issue_refresh;
  logic        candidate_live;
  logic        issue_access;
  logic [32:0] candidate;
  logic        candidate_write;
  logic [2:0]  candidate_bank;

  assign wait_done = (wait_count == 13'd0);
  assign init_state = (state == STATE_POWER_UP) | (state == STATE_PRECHARGE)
                    | (state == STATE_REFRESH_FIRST) | (state == STATE_REFRESH_SECOND)
                    | (state == STATE_MODE_SET);
  assign init_issue = ~phase & init_state & wait_done;

  assign issue_column = ~phase & column_pending & (column_wait == 3'd0);
  assign refresh_ready = refresh_due & rank_free;
  assign issue_refresh[0] = ~phase & ~issue_column & refresh_ready[0];
  assign issue_refresh[1] = ~phase & ~issue_column & ~refresh_ready[0] & refresh_ready[1];

  always_comb begin
    if (calibration_q) begin
      candidate_live = (state == STATE_CAL_WRITE) | (state == STATE_CAL_READ);
      candidate = CAL_ENTRY;
      candidate[WRITE_BIT] = (state == STATE_CAL_WRITE);
    end else if (take_second_q) begin
      candidate_live = second_valid & (state == STATE_RUN);
      candidate = second;
    end else begin
      candidate_live = head_valid & (state == STATE_RUN);
      candidate = head;
    end
  end

  assign issue_access = ~phase & ~return_reset & access_ok_q & candidate_live & ~issue_column & ~(|refresh_ready);
  assign candidate_write = candidate[WRITE_BIT];
  assign candidate_bank = candidate[RANK_BIT:BANK_LSB];

  assign pop_head = issue_access & ~calibration_q & ~take_second_q;
  assign pop_second = issue_access & ~calibration_q & take_second_q;

  // Clock the sequencer, the clock enable and the data mask only until the
  // scheduler runs, and for a return-path reset
  logic init_clk;
  logic access_clk;

  amb_clock_gate u_init_gate (
    .clk         (clk),
    .enable      ((state != STATE_RUN) | return_reset | ~wait_done | ~sd_cke | sd_dqm & sdram_ready),
    .test_enable (test_enable),
    .gated_clk   (init_clk)
  );

  // Clock the bank timers, the burst spacing and the column stage only for
  // an access, a refresh or a count in progress
  amb_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (issue_access | (|issue_refresh) | ~(&bank_free) | column_pending
                  | (read_gap != 4'd0) | (write_gap != 4'd0)),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  // Sequence initialization and calibration
  always_ff @(posedge init_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_POWER_UP;
      wait_count <= POWER_UP_CYCLES;
      sdram_ready <= 1'b0;
    end else if (return_reset & ~init_state) begin
      state <= STATE_CAL_DELAY;
      wait_count <= CAL_DELAY_LOAD;
    end else if (~phase) begin
      if (~wait_done) begin
        wait_count <= wait_count - 13'd1;
      end
      case (state)
        STATE_POWER_UP: begin
          if (wait_done) begin
            state <= STATE_PRECHARGE;
            wait_count <= rp_load;
          end
        end
        STATE_PRECHARGE: begin
          if (wait_done) begin
            state <= STATE_REFRESH_FIRST;
            wait_count <= rfc_wait_load;
          end
        end
        STATE_REFRESH_FIRST: begin
          if (wait_done) begin
            state <= STATE_REFRESH_SECOND;
            wait_count <= rfc_wait_load;
          end
        end
        STATE_REFRESH_SECOND: begin
          if (wait_done) begin
            state <= STATE_MODE_SET;
            wait_count <= MODE_SET_LOAD;
          end
        end
        STATE_MODE_SET: begin
          if (wait_done) begin
            state <= STATE_CAL_WRITE;
            sdram_ready <= 1'b1;
          end
        end
        STATE_CAL_DELAY: begin
          if (wait_done) begin
            state <= STATE_CAL_WRITE;
          end
        end
        STATE_CAL_WRITE: begin
          if (issue_access) begin
            state <= STATE_CAL_READ;
          end
        end
        STATE_CAL_READ: begin
          if (issue_access) begin
            state <= STATE_CAL_WAIT;
          end
        end
        STATE_CAL_WAIT: begin
          if (calibrated) begin
            state <= STATE_RUN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Count SDRAM cycles and prescale the refresh timers on repeat_clk, so
  // that the scheduler gate opens only for work and for refresh ticks
  logic refresh_tick;

  always_ff @(posedge repeat_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_count <= 6'd0;
    end else begin
      command_count <= command_count + 6'd1;
    end
  end

  assign refresh_tick = ~phase & sdram_ready & (prescale == 3'd7);

  always_ff @(posedge repeat_clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= 3'd0;
    end else if (sdram_ready) begin
      prescale <= prescale + 3'd1;
    end
  end

  // Rank 1 runs half an interval out of step with rank 0.
  for (genvar r = 0; r < 2; r++) begin : g_refresh
    logic [9:0] start_load;

    if (r == 0) begin : g_first
      assign start_load = refresh_interval - 10'd1;
    end else begin : g_second
      assign start_load = {1'b0, refresh_interval[9:1]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        refresh_timer[r] <= 10'd0;
      end else if (~phase & (state == STATE_MODE_SET) & wait_done) begin
        refresh_timer[r] <= start_load;
      end else if (refresh_tick) begin
        if (refresh_timer[r] == 10'd0) begin
          refresh_timer[r] <= refresh_interval - 10'd1;
        end else begin
          refresh_timer[r] <= refresh_timer[r] - 10'd1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        refresh_due[r] <= 1'b0;
      end else if (refresh_tick & (refresh_timer[r] == 10'd0)) begin
        refresh_due[r] <= 1'b1;
      end else if (issue_refresh[r]) begin
        refresh_due[r] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        refreshing[r] <= 1'b0;
      end else if (issue_refresh[r]) begin
        refreshing[r] <= 1'b1;
      end else if (~phase & bank_free[4*r]) begin
        refreshing[r] <= 1'b0;
      end
    end
  end

  // Track when each bank may be activated again
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic activate_here;

    assign activate_here = issue_access & (candidate_bank == 3'(b));

    always_ff @(posedge access_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_timer[b] <= 5'd0;
      end else if (activate_here) begin
        bank_timer[b] <= candidate_write ? write_busy : read_busy;
      end else if (issue_refresh[b/4]) begin
        bank_timer[b] <= rfc_load;
      end else if (~phase & ~bank_free[b]) begin
        bank_timer[b] <= bank_timer[b] - 5'd1;
      end
    end
  end

  // Space bursts on the data bus, counted from ACTIVATE since tRCD is common
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gap <= 4'd0;
      write_gap <= 4'd0;
    end else if (issue_access) begin
      read_gap <= 4'd7;
      write_gap <= candidate_write ? 4'd7 : read_write_gap;
    end else if (~phase) begin
      if (read_gap != 4'd0) begin
        read_gap <= read_gap - 4'd1;
      end
      if (write_gap != 4'd0) begin
        write_gap <= write_gap - 4'd1;
      end
    end
  end

  // Hold the READ or WRITE until tRCD after its ACTIVATE
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_pending <= 1'b0;
      column_wait <= 3'd0;
    end else if (issue_access) begin
      column_pending <= 1'b1;
      column_wait <= rcd_load;
    end else if (issue_column) begin
      column_pending <= 1'b0;
    end else if (~phase & column_pending) begin
      column_wait <= column_wait - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_write <= 1'b0;
      column_rank <= 1'b0;
      column_bank <= 2'd0;
      column_address <= 7'd0;
      column_calibration <= 1'b0;
    end else if (issue_access) begin
      column_write <= candidate_write;
      column_rank <= candidate[RANK_BIT];
      column_bank <= candidate[BANK_LSB +: 2];
      column_address <= candidate[COLUMN_LSB +: 7];
      column_calibration <= calibration_q;
    end
  end

  // Drive the command bus, loading it only around commands
  logic command_now;

  assign command_now = issue_column | init_issue | (|issue_refresh) | issue_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sd_cs_n <= 2'b11;
      sd_ras_n <= 1'b1;
      sd_cas_n <= 1'b1;
      sd_we_n <= 1'b1;
      sd_ba <= 2'd0;
      sd_addr <= 13'd0;
      sd_write_start <= 1'b0;
      sd_write_calibration <= 1'b0;
    end else if (~phase & (command_now | ~(&sd_cs_n))) begin
      sd_write_start <= 1'b0;
      sd_write_calibration <= 1'b0;
      if (issue_column) begin
        sd_cs_n <= column_rank ? 2'b01 : 2'b10;
        sd_ras_n <= 1'b1;
        sd_cas_n <= 1'b0;
        sd_we_n <= ~column_write;
        sd_ba <= column_bank;
        sd_addr <= {2'b00, 1'b1, column_address, 3'b000};
        sd_write_start <= column_write;
        sd_write_calibration <= column_write & column_calibration;
      end else if (init_issue & (state == STATE_POWER_UP)) begin
        sd_cs_n <= 2'b00;
        sd_ras_n <= 1'b0;
        sd_cas_n <= 1'b1;
        sd_we_n <= 1'b0;
        sd_addr <= 13'h0400;
      end else if (init_issue & ((state == STATE_PRECHARGE) | (state == STATE_REFRESH_FIRST))) begin
        sd_cs_n <= 2'b00;
        sd_ras_n <= 1'b0;
        sd_cas_n <= 1'b0;
        sd_we_n <= 1'b1;
      end else if (init_issue & (state == STATE_REFRESH_SECOND)) begin
        sd_cs_n <= 2'b00;
        sd_ras_n <= 1'b0;
        sd_cas_n <= 1'b0;
        sd_we_n <= 1'b0;
        sd_ba <= 2'd0;
        sd_addr <= mode_value;
      end else if (|issue_refresh) begin
        sd_cs_n <= issue_refresh[1] ? 2'b01 : 2'b10;
        sd_ras_n <= 1'b0;
        sd_cas_n <= 1'b0;
        sd_we_n <= 1'b1;
      end else if (issue_access) begin
        sd_cs_n <= candidate[RANK_BIT] ? 2'b01 : 2'b10;
        sd_ras_n <= 1'b0;
        sd_cas_n <= 1'b1;
        sd_we_n <= 1'b1;
        sd_ba <= candidate[BANK_LSB +: 2];
        sd_addr <= candidate[ROW_LSB +: 13];
      end else begin
        sd_cs_n <= 2'b11;
        sd_ras_n <= 1'b1;
        sd_cas_n <= 1'b1;
        sd_we_n <= 1'b1;
      end
    end
  end

  // Enable the clock and unmask data
  always_ff @(posedge init_clk or negedge rst_n) begin
    if (!rst_n) begin
      sd_cke <= 1'b0;
      sd_dqm <= 1'b1;
    end else if (~phase & (~sd_cke | (sd_dqm & sdram_ready))) begin
      sd_cke <= 1'b1;
      sd_dqm <= ~sdram_ready;
    end
  end

  // Read the write data at the write's ACTIVATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wbuf_read <= 1'b0;
      wbuf_read_entry <= 9'd0;
    end else begin
      wbuf_read <= issue_access & candidate_write & ~calibration_q;
      if (issue_access & candidate_write & ~calibration_q) begin
        wbuf_read_entry <= candidate[8:0];
      end
    end
  end

  // Post the read's start slot at its ACTIVATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
      post_slot <= 6'd0;
      post_entry <= 9'd0;
      post_calibration <= 1'b0;
    end else begin
      post_valid <= issue_access & ~candidate_write;
      if (issue_access & ~candidate_write) begin
        post_slot <= command_count + slot_offset;
        post_entry <= candidate[8:0];
        post_calibration <= calibration_q;
      end
    end
  end

  // Request the clock while anything can change without a new request, and
  // for every refresh tick. The scheduler clock gate must also open for
  // queue_push.
  assign sched_busy = return_reset | (state != STATE_RUN) | refresh_tick
                    | head_valid | access_ok_q | column_pending
                    | ~(&bank_free) | (read_gap != 4'd0) | (write_gap != 4'd0)
                    | (|refresh_due) | (|refreshing)
                    | post_valid | wbuf_read | ~(&sd_cs_n);

endmodule
