// Northbound merge
module nb_merge (
  input  logic        core_clk,
  input  logic        half_clk,
  input  logic        repeat_clk,
  input  logic        core_rst_n,
  input  logic        test_enable,
  input  logic        phase,
  input  logic        ui_valid,
  input  logic [6:0]  ui_data,
  input  logic        ui_start,
  input  logic        first_start,
  input  logic        started,
  input  logic        last_module,
  input  logic        nb_train,
  input  logic [3:0]  sb_index_next,
  input  logic [5:0]  sb_frame_next,
  input  logic        local_valid,
  input  logic [83:0] local_frame,
  output logic        local_taken,
  output logic        boundary_next,
  output logic [6:0]  next_data,
  output logic [5:0]  nb_frame,
  output logic        nb_frame_boundary,
  output logic        busy_slot,
  output logic        alignment_error
);

  localparam logic [83:0] IDLE_FRAME = {16'h2383, 68'h0};
  localparam logic [6:0]  TRAIN_UI = 7'h7f;
  localparam logic [6:0]  TRAIN_PATTERNS = 7'd64;

  typedef enum logic [2:0] {
    SOURCE_ZERO,
    SOURCE_PASS,
    SOURCE_IDLE,
    SOURCE_LOCAL,
    SOURCE_TRAIN
  } source_t;

  logic [6:0]  repeat_data;
  logic        repeat_valid;
  logic [3:0]  repeat_index;
  logic [3:0]  index_next;
  logic [5:0]  frame_next;
  logic        own_active;
  logic [6:0]  train_remaining;
  logic        slot_idle;
  source_t     slot_source;
  source_t     source_q;
  source_t     source;
  logic [76:0] local_hold;
  logic [83:0] local_held;
  logic        misaligned;
  logic        boundary_clk;
  logic        local_load;
  logic        local_clk;

  // Follow the southbound frame phase as the last module
  assign boundary_next = (repeat_index == 4'd11);

  always_comb begin
    if (last_module) begin
      index_next = sb_index_next;
      frame_next = sb_frame_next;
    end else begin
      index_next = (first_start | boundary_next) ? 4'd0 : repeat_index + 4'd1;
      frame_next = (index_next == 4'd0) ? nb_frame + 6'd1 : nb_frame;
    end
  end

  // Register each UI across the die
  always_ff @(posedge repeat_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      repeat_data <= '0;
      repeat_valid <= 1'b0;
      repeat_index <= '0;
      nb_frame <= '0;
    end else begin
      repeat_data <= ui_data;
      repeat_valid <= ui_valid & ~last_module;
      repeat_index <= index_next;
      nb_frame <= frame_next;
    end
  end

  assign nb_frame_boundary = phase & (repeat_index == 4'd0);

  // Flag a frame start read away from UI 0, as an event in the first of the
  // two core cycles that the flag holds
  always_ff @(posedge repeat_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      misaligned <= 1'b0;
    end else begin
      misaligned <= ~last_module & ui_valid & ui_start & (index_next != 4'd0);
    end
  end

  assign alignment_error = phase & misaligned;

  // Choose the source of the frame that starts at the next boundary
  assign slot_idle = (repeat_data[3:0] == 4'b0000);

  always_comb begin
    if (last_module) begin
      if (!own_active) begin
        slot_source = SOURCE_ZERO;
      end else if (train_remaining != '0) begin
        slot_source = SOURCE_TRAIN;
      end else if (local_valid) begin
        slot_source = SOURCE_LOCAL;
      end else begin
        slot_source = SOURCE_IDLE;
      end
    end else if (repeat_valid) begin
      if (local_valid && slot_idle) begin
        slot_source = SOURCE_LOCAL;
      end else begin
        slot_source = SOURCE_PASS;
      end
    end else if (!started) begin
      slot_source = SOURCE_ZERO;
    end else if (local_valid) begin
      slot_source = SOURCE_LOCAL;
    end else begin
      slot_source = SOURCE_IDLE;
    end
  end

  // Gate the boundary registers from half_clk, as nb_frame_boundary is high
  // only in cycles with the phase flop high. The local frame has a gate of
  // its own beside u_boundary_gate, because a register-bank gate below it
  // would be a third gating level.
  assign local_load = nb_frame_boundary & (slot_source == SOURCE_LOCAL);

  amb_clock_gate u_boundary_gate (
    .clk         (half_clk),
    .enable      (nb_frame_boundary),
    .test_enable (test_enable),
    .gated_clk   (boundary_clk)
  );

  amb_clock_gate u_local_gate (
    .clk         (half_clk),
    .enable      (local_load),
    .test_enable (test_enable),
    .gated_clk   (local_clk)
  );

  always_ff @(posedge boundary_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      source_q <= SOURCE_ZERO;
    end else begin
      source_q <= slot_source;
    end
  end

  always_ff @(posedge local_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      local_hold <= '0;
    end else begin
      local_hold <= local_frame[83:7];
    end
  end

  always_comb begin
    if (nb_frame_boundary) begin
      source = slot_source;
    end else begin
      source = source_q;
    end
  end

  assign local_taken = nb_frame_boundary & local_valid;
  assign busy_slot = nb_frame_boundary & local_valid & (slot_source != SOURCE_LOCAL);

  // Send 64 training patterns after nb_train as the last module, clocked
  // only for a request, a pattern sent or the last-module bit cleared
  logic train_clk;

  amb_clock_gate u_train_gate (
    .clk         (core_clk),
    .enable      (nb_train | (own_active & ~last_module) | nb_frame_boundary & (train_remaining != '0)),
    .test_enable (test_enable),
    .gated_clk   (train_clk)
  );

  always_ff @(posedge train_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      own_active <= 1'b0;
      train_remaining <= '0;
    end else begin
      own_active <= last_module & (own_active | nb_train);
      if (nb_train && last_module) begin
        train_remaining <= TRAIN_PATTERNS;
      end else if (nb_frame_boundary && slot_source == SOURCE_TRAIN) begin
        train_remaining <= train_remaining - 7'd1;
      end
    end
  end

  // Select the UI for the transmit register
  assign local_held = {local_hold, local_frame[6:0]};

  always_comb begin
    case (source)
      SOURCE_PASS: next_data = repeat_data;
      SOURCE_IDLE: next_data = IDLE_FRAME[7 * repeat_index +: 7];
      SOURCE_LOCAL: next_data = local_held[7 * repeat_index +: 7];
      SOURCE_TRAIN: next_data = (repeat_index == 4'd0) ? TRAIN_UI : 7'h00;
      default: next_data = '0;
    endcase
  end

endmodule
