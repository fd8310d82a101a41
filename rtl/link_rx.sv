// Link receiver
module link_rx (
  input  logic       rx_clk,
  input  logic       rx_rst_n,
  input  logic [6:0] rx_data,
  input  logic       test_enable,
  input  logic       core_clk,
  input  logic       half_clk,
  input  logic       repeat_clk,
  input  logic       core_rst_n,
  input  logic       phase,
  input  logic       read_enable,
  input  logic       boundary_next,
  output logic       ui_valid,
  output logic [6:0] ui_data,
  output logic       ui_start,
  output logic       first_start,
  output logic       started,
  output logic       reading
);

  localparam int LOCK_PATTERNS = 4;

  // Receive domain
  logic [6:0]      delay_one;
  logic [6:0]      delay_two;
  logic [6:0]      window;
  logic            pattern_seen;
  logic            pattern_seen_q;
  logic            pattern_edge;
  logic [6:0][1:0] skew_found;
  logic [6:0][1:0] skew;
  logic            skew_same;
  logic [3:0]      ui_index;
  logic [2:0]      pattern_count;
  logic            locked;
  logic            writing;
  logic            write_now;
  logic [2:0]      write_entry;
  logic [2:0]      write_next;
  logic [7:0]      write_data;
  logic [2:0]      write_pointer;
  logic [2:0]      write_gray;
  logic [7:0]      entry [8];

  // Core side
  logic [2:0]      write_gray_sync;
  logic            sync_valid;
  logic            sync_valid_q;
  logic [2:0]      write_gray_last;
  logic            write_running;
  logic [2:0]      write_count;
  logic [2:0]      read_pointer;
  logic [2:0]      fill;
  logic [7:0]      head;
  logic            fill_ready;
  logic            start_now;

  // Delay each lane by up to two UI. After lock, each delay stage is clocked
  // only when a lane's deskew selects it.
  logic delay_one_clk;
  logic delay_two_clk;
  logic delay_one_used;
  logic delay_two_used;
  logic train_clk;

  always_comb begin
    delay_one_used = 1'b0;
    delay_two_used = 1'b0;
    for (int lane = 0; lane < 7; lane++) begin
      if (skew[lane] != 2'd0) begin
        delay_one_used = 1'b1;
      end
      if (skew[lane] == 2'd2) begin
        delay_two_used = 1'b1;
      end
    end
  end

  amb_clock_gate u_delay_one_gate (
    .clk         (rx_clk),
    .enable      (~locked | delay_one_used),
    .test_enable (test_enable),
    .gated_clk   (delay_one_clk)
  );

  amb_clock_gate u_delay_two_gate (
    .clk         (rx_clk),
    .enable      (~locked | delay_two_used),
    .test_enable (test_enable),
    .gated_clk   (delay_two_clk)
  );

  always_ff @(posedge delay_one_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      delay_one <= '0;
    end else begin
      delay_one <= rx_data;
    end
  end

  always_ff @(posedge delay_two_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      delay_two <= '0;
    end else begin
      delay_two <= delay_one;
    end
  end

  // Find the first UI in which every lane has seen its one within three UI
  assign window = rx_data | delay_one | delay_two;
  assign pattern_seen = &window;
  assign pattern_edge = pattern_seen & ~pattern_seen_q;

  always_comb begin
    skew_same = 1'b1;
    for (int lane = 0; lane < 7; lane++) begin
      if (rx_data[lane]) begin
        skew_found[lane] = 2'd0;
      end else if (delay_one[lane]) begin
        skew_found[lane] = 2'd1;
      end else begin
        skew_found[lane] = 2'd2;
      end
      if (skew_found[lane] != skew[lane]) begin
        skew_same = 1'b0;
      end
    end
  end

  // Stop the training detector at lock
  amb_clock_gate u_train_gate (
    .clk         (rx_clk),
    .enable      (~locked),
    .test_enable (test_enable),
    .gated_clk   (train_clk)
  );

  // Count UIs from the first pattern
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      ui_index <= '0;
    end else if (!locked && pattern_edge) begin
      ui_index <= 4'd1;
    end else if (ui_index == 4'd11) begin
      ui_index <= '0;
    end else begin
      ui_index <= ui_index + 4'd1;
    end
  end

  // Count patterns at the same deskew and frame phase until lock
  always_ff @(posedge train_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      pattern_seen_q <= 1'b0;
      pattern_count <= '0;
      locked <= 1'b0;
      skew <= '0;
    end else begin
      pattern_seen_q <= pattern_seen;
      if (pattern_edge) begin
        if (ui_index == 4'd0 && skew_same && pattern_count != 3'd0) begin
          pattern_count <= pattern_count + 3'd1;
          if (pattern_count == 3'(LOCK_PATTERNS - 1)) begin
            locked <= 1'b1;
          end
        end else begin
          pattern_count <= 3'd1;
          skew <= skew_found;
        end
      end else if (ui_index == 4'd0) begin
        pattern_count <= '0;
      end
    end
  end

  // Write from the next frame start after lock
  assign write_now = locked & (writing | ui_index == 4'd0);

  // Put the first frame start into entry 0, where the idle read side looks.
  // A scan load can leave the pointer elsewhere while nothing is written, and
  // the read side would then never find a frame start.
  assign write_entry = writing ? write_pointer : 3'd0;
  assign write_next = write_entry + 3'd1;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      writing <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_now) begin
      writing <= 1'b1;
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Select each lane's delay, the latest lane straight from its pin
  always_comb begin
    for (int lane = 0; lane < 7; lane++) begin
      case (skew[lane])
        2'd0: write_data[lane] = rx_data[lane];
        2'd1: write_data[lane] = delay_one[lane];
        default: write_data[lane] = delay_two[lane];
      endcase
    end
    write_data[7] = (ui_index == 4'd0);
  end

  // Store entries, each on its own gated clock
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic       entry_clk;
    logic [7:0] stored;

    amb_clock_gate u_entry_gate (
      .clk         (rx_clk),
      .enable      (write_now & (write_entry == 3'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        stored <= '0;
      end else begin
        stored <= write_data;
      end
    end

    assign entry[i] = stored;
  end

  // Bring the write pointer into the core clock, with a flag that marks
  // the first synchronized value after the core reset
  amb_sync #(
    .WIDTH (4)
  ) u_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({1'b1, write_gray}),
    .q     ({sync_valid, write_gray_sync})
  );

  // Accept the FIFO only once its write pointer has moved after the core
  // reset. A receive clock that has not run since power-up leaves the write
  // side unreset, and its pointer and entries must not start the read side.
  logic sync_check_clk;

  amb_clock_gate u_sync_check_gate (
    .clk         (core_clk),
    .enable      (~write_running),
    .test_enable (test_enable),
    .gated_clk   (sync_check_clk)
  );

  always_ff @(posedge sync_check_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sync_valid_q <= 1'b0;
      write_gray_last <= '0;
      write_running <= 1'b0;
    end else begin
      sync_valid_q <= sync_valid;
      write_gray_last <= write_gray_sync;
      if (sync_valid_q && write_gray_sync != write_gray_last) begin
        write_running <= 1'b1;
      end
    end
  end

  assign write_count[2] = write_gray_sync[2];
  assign write_count[1] = write_gray_sync[2] ^ write_gray_sync[1];
  assign write_count[0] = write_gray_sync[2] ^ write_gray_sync[1] ^ write_gray_sync[0];
  assign fill = write_count - read_pointer;
  assign head = entry[read_pointer];

  // Start at fill two the first time, then only at the retained frame boundary
  assign fill_ready = started ? (fill != 3'd0 && boundary_next) : (fill >= 3'd2);
  assign start_now = read_enable & ~reading & ~phase & head[7] & fill_ready & write_running;
  assign first_start = start_now & ~started;

  // Keep the read state on repeat_clk. Reading starts and stops only in
  // cycles with the phase flop low, and a retrain hold that clears
  // read_enable begins at such a stop, so it finds reading already low.
  always_ff @(posedge repeat_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reading <= 1'b0;
      started <= 1'b0;
    end else if (!read_enable) begin
      reading <= 1'b0;
    end else if (start_now) begin
      reading <= 1'b1;
      started <= 1'b1;
    end
  end

  // Advance the head on every half_clk edge while reading, and hold it on
  // entry 0 otherwise, as the write side's first frame start goes there
  always_ff @(posedge half_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
    end else if (!read_enable || !reading) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  assign ui_valid = read_enable & (reading | start_now);
  assign ui_data = head[6:0];
  assign ui_start = head[7];

endmodule
