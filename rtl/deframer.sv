// Southbound deframer
module deframer (
  input  logic        clk,
  input  logic        half_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [2:0]  module_id,
  input  logic [6:0]  ui_data,
  input  logic [3:0]  ui_index,
  input  logic        ui_strobe,

  // command queue
  output logic        queue_push,
  output logic        queue_write,
  output logic        queue_rank,
  output logic [1:0]  queue_bank,
  output logic [12:0] queue_row,
  output logic [6:0]  queue_column,
  output logic [8:0]  queue_index,
  output logic        queue_flush,
  input  logic        queue_full,
  output logic        command_check,
  output logic        data_check,
  output logic [8:0]  data_count,
  output logic        data_count_clear,

  // write-data buffer
  output logic        wbuf_write,
  output logic [8:0]  wbuf_write_entry,
  output logic [63:0] wbuf_write_data,

  // releases
  output logic        release_push,
  output logic        release_config,
  output logic [8:0]  release_entry,
  output logic [7:0]  release_address,

  // configuration
  output logic        config_write,
  output logic [7:0]  config_address,
  output logic [31:0] config_data,

  // status and error events
  output logic        drop_state,
  output logic        idle_crc_error,
  output logic        command_crc_error,
  output logic        write_data_crc_error,
  output logic        config_crc_error,
  output logic        unknown_frame,
  output logic        tag_mismatch,
  output logic        queue_full_drop,
  output logic        second_read_drop
);

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] CONFIG_WRITE = 2'b00;
  localparam logic [1:0] CONFIG_READ = 2'b01;
  localparam logic [1:0] CONFIG_RESYNC = 2'b10;

  localparam logic [15:0] IDLE_CRC = 16'h2383;

  logic [67:0] frame_bits;
  logic [3:0]  header;
  logic [2:0]  payload_low;
  logic        frame_work;

  logic [15:0] crc;
  logic [15:0] crc_start;
  logic [15:0] crc_seven;
  logic [15:0] crc_five;
  logic [15:0] crc_next;
  logic [6:0]  crc_data;
  logic        crc_load;
  logic        crc_mismatch;

  logic        crc_ok;
  logic        training_match;
  logic        frame_end;
  logic [2:0]  status;
  logic [2:0]  status_next;
  logic        crc_ok_next;
  logic        training_next;
  logic        frame_end_next;

  logic        check_valid;
  logic        check_crc_ok;
  logic [3:0]  check_header;
  logic        second_pending;

  logic [8:0]  command_count;
  logic [8:0]  read_entry;
  logic        data_written;

  logic [63:0] payload;
  logic [30:0] command;
  logic        command_valid;
  logic        command_mine;
  logic        command_read;
  logic        command_write;
  logic        tag_ok;
  logic        read_allowed;
  logic        read_taken;
  logic        read_seen;
  logic        write_counted;
  logic        push_request;

  logic        is_command;
  logic        is_config;
  logic        is_data;
  logic        config_mine;
  logic        config_named;
  logic [1:0]  config_operation;
  logic        resync;
  logic        data_tag_ok;

  // Fold each UI into the CRC as it arrives. The register holds the CRC
  // xor the CRC of an idle frame at the same bit, which starts at zero and
  // stays zero for an idle frame, so idle traffic never loads it.
  assign crc_start = (ui_index == 4'd0) ? 16'h0000 : crc;

  crc16 #(
    .WIDTH (7)
  ) u_crc_seven (
    .crc_in  (crc_start),
    .data    (ui_data),
    .crc_out (crc_seven)
  );

  crc16 #(
    .WIDTH (5)
  ) u_crc_five (
    .crc_in  (crc),
    .data    (ui_data[4:0]),
    .crc_out (crc_five)
  );

  // Load only while the CRC or the covered bits are not zero
  assign crc_data = (ui_index == 4'd9) ? {2'b00, ui_data[4:0]} : ui_data;
  assign crc_next = (ui_index == 4'd9) ? crc_five : crc_seven;
  assign crc_load = ui_strobe & (ui_index <= 4'd9) & ((|crc) | (|crc_data));

  logic crc_clk;

  amb_clock_gate u_crc_gate (
    .clk         (half_clk),
    .enable      (crc_load),
    .test_enable (test_enable),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else begin
      crc <= crc_next;
    end
  end

  // Compare the received CRC bits in UI 9 to 11 as they arrive
  always_comb begin
    case (ui_index)
      4'd9: crc_mismatch = ((crc_five[1:0] ^ IDLE_CRC[1:0]) != ui_data[6:5]);
      4'd10: crc_mismatch = ((crc[8:2] ^ IDLE_CRC[8:2]) != ui_data);
      4'd11: crc_mismatch = ((crc[15:9] ^ IDLE_CRC[15:9]) != ui_data);
      default: crc_mismatch = 1'b0;
    endcase
  end

  // Track the CRC result, the training match and the end of a frame with
  // work for the check stage. An idle frame with a good CRC has none.
  assign crc_ok_next = (ui_index == 4'd0) | crc_ok & ~crc_mismatch;
  assign training_next = (ui_index == 4'd0) ? (ui_data == 7'h7f) : training_match & (ui_data == 7'h00);
  assign frame_end_next = ui_strobe & (ui_index == 4'd11) & ~training_next & ((header != 4'b0000) | ~crc_ok_next);

  assign status = {frame_end, training_match, crc_ok};
  assign status_next = ui_strobe ? {frame_end_next, training_next, crc_ok_next} : {1'b0, training_match, crc_ok};

  logic status_clk;

  amb_clock_gate u_status_gate (
    .clk         (half_clk),
    .enable      (status_next != status),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_ok <= 1'b0;
      training_match <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      crc_ok <= status_next[0];
      training_match <= status_next[1];
      frame_end <= status_next[2];
    end
  end

  // Store the header of every frame but a run of idle frames, and the
  // payload only of command, configuration and write-data frames
  assign frame_work = (header == 4'b0001) | (header == 4'b0010) | header[3];

  logic header_clk;

  amb_clock_gate u_header_gate (
    .clk         (half_clk),
    .enable      (ui_strobe & (ui_index == 4'd0) & ((ui_data[3:0] != 4'b0000) | (header != 4'b0000))),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header <= '0;
      payload_low <= '0;
    end else begin
      header <= ui_data[3:0];
      payload_low <= ui_data[6:4];
    end
  end

  assign frame_bits[6:0] = {payload_low, header};

  // Write each payload UI on its own gate
  for (genvar slot = 1; slot < 10; slot++) begin : g_slot
    localparam int WIDTH = (slot == 9) ? 5 : 7;

    logic             slot_clk;
    logic [WIDTH-1:0] stored;

    amb_clock_gate u_slot_gate (
      .clk         (half_clk),
      .enable      (ui_strobe & (ui_index == 4'(slot)) & frame_work),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= ui_data[WIDTH-1:0];
      end
    end

    assign frame_bits[7 * slot +: WIDTH] = stored;
  end

  // Clock the check stage and the counters from the end of a frame until
  // its commands and write data are taken
  logic check_clk;
  logic check_enable;

  assign check_enable = frame_end | check_valid | second_pending | data_written;

  amb_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_enable),
    .test_enable (test_enable),
    .gated_clk   (check_clk)
  );

  // Check the frame in the cycle after its last UI. frame_end is a half_clk
  // register and stays high for two core cycles, so check_valid takes only
  // the first.
  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_crc_ok <= 1'b0;
      check_header <= '0;
      second_pending <= 1'b0;
    end else begin
      check_valid <= frame_end & ~check_valid;
      check_crc_ok <= crc_ok;
      check_header <= header;
      second_pending <= check_valid & check_crc_ok & is_command;
    end
  end

  assign payload = frame_bits[67:4];
  assign is_command = (check_header == 4'b0001);
  assign is_config = (check_header == 4'b0010);
  assign is_data = check_header[3];

  // Flag the check-stage cycles that can push, flush, release or write data.
  // They open the branch clock gates, so they use only check-stage registers
  // and leave out the command decode. A configuration frame can flush in the
  // drop state, so only the data flag takes drop_state.
  assign command_check = check_valid & check_crc_ok & (is_command | is_config) | second_pending;
  assign data_check = check_valid & check_crc_ok & is_data & ~drop_state;

  // Report CRC errors under the received header
  always_comb begin
    idle_crc_error = 1'b0;
    command_crc_error = 1'b0;
    write_data_crc_error = 1'b0;
    config_crc_error = 1'b0;
    unknown_frame = 1'b0;
    if (check_valid) begin
      if (!check_crc_ok) begin
        if (check_header == 4'b0000) begin
          idle_crc_error = 1'b1;
        end else if (is_command) begin
          command_crc_error = 1'b1;
        end else if (is_config) begin
          config_crc_error = 1'b1;
        end else if (is_data) begin
          write_data_crc_error = 1'b1;
        end else begin
          unknown_frame = 1'b1;
        end
      end else if (!is_data && (check_header[2] || check_header[1:0] == 2'b11)) begin
        unknown_frame = 1'b1;
      end
    end
  end

  // Take command 0 after the check and command 1 in the next cycle
  assign command = second_pending ? payload[62:32] : payload[30:0];
  assign command_valid = (check_valid & check_crc_ok & is_command | second_pending) & ~drop_state;
  assign command_mine = (command[4:2] == module_id);
  assign command_read = command_valid & (command[1:0] == OP_READ);
  assign command_write = command_valid & (command[1:0] == OP_WRITE);
  assign tag_ok = (command[30:28] == command_count[2:0]);
  assign read_allowed = ~(second_pending & read_seen);
  assign read_taken = command_read & read_allowed & command_mine;
  assign write_counted = command_write & tag_ok;
  assign push_request = read_taken | write_counted & command_mine;

  assign queue_push = push_request & ~queue_full;
  assign queue_write = command_write;
  assign queue_rank = command[5];
  assign queue_bank = command[7:6];
  assign queue_row = command[20:8];
  assign queue_column = command[27:21];
  assign queue_index = command_write ? command_count : read_entry;
  assign queue_full_drop = push_request & queue_full;
  assign second_read_drop = command_read & ~read_allowed & command_mine;

  assign release_push = read_taken & ~queue_full | config_named & ~drop_state & (config_operation == CONFIG_READ);
  assign release_config = is_config;
  assign release_entry = read_entry;
  assign release_address = payload[15:8];

  // Decode configuration packets. Only the named module answers a read,
  // because a broadcast read would put every module's answer in one slot.
  assign config_named = check_valid & check_crc_ok & is_config & (payload[2:0] == module_id);
  assign config_mine = check_valid & check_crc_ok & is_config & payload[3] | config_named;
  assign config_operation = payload[5:4];
  assign resync = config_mine & (config_operation == CONFIG_RESYNC);
  assign config_write = config_mine & ~drop_state & (config_operation == CONFIG_WRITE);
  assign config_address = payload[15:8];
  assign config_data = payload[47:16];

  assign queue_flush = resync;
  assign data_count_clear = resync;

  // Store write data at entry D whoever it belongs to
  assign data_tag_ok = (check_header[2:0] == data_count[2:0]);
  assign wbuf_write = check_valid & check_crc_ok & is_data & ~drop_state & data_tag_ok;
  assign wbuf_write_entry = data_count;
  assign wbuf_write_data = payload;

  assign tag_mismatch = command_write & ~tag_ok | check_valid & check_crc_ok & is_data & ~drop_state & ~data_tag_ok;

  // Keep the sequence counters and the drop state
  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_count <= '0;
      data_count <= '0;
      read_entry <= '0;
      data_written <= 1'b0;
      read_seen <= 1'b0;
      drop_state <= 1'b0;
    end else begin
      data_written <= wbuf_write;
      if (command_valid && !second_pending) begin
        read_seen <= command_read;
      end
      if (read_taken && !queue_full) begin
        read_entry <= read_entry + 9'd1;
      end
      if (resync) begin
        command_count <= '0;
        data_count <= '0;
        drop_state <= 1'b0;
      end else begin
        if (write_counted) begin
          command_count <= command_count + 9'd1;
        end
        if (data_written) begin
          data_count <= data_count + 9'd1;
        end
        if (tag_mismatch || queue_full_drop || check_valid && !check_crc_ok) begin
          drop_state <= 1'b1;
        end
      end
    end
  end

endmodule
