// Southbound repeater
module sb_repeat (
  input  logic       repeat_clk,
  input  logic       core_rst_n,
  input  logic       phase,
  input  logic       ui_valid,
  input  logic [6:0] ui_data,
  input  logic       ui_start,
  input  logic       first_start,
  input  logic       started,
  output logic       boundary_next,
  output logic [3:0] index_next,
  output logic [5:0] frame_next,
  output logic [6:0] repeat_data,
  output logic [3:0] repeat_index,
  output logic       repeat_strobe,
  output logic       alignment_error
);

  localparam logic [83:0] IDLE_FRAME = {16'h2383, 68'h0};

  logic       repeat_valid;
  logic [5:0] repeat_frame;
  logic [6:0] idle_ui;
  logic       misaligned;

  // Count UIs and frames at the repeat stage
  assign boundary_next = (repeat_index == 4'd11);
  assign index_next = (first_start | boundary_next) ? 4'd0 : repeat_index + 4'd1;
  assign frame_next = (index_next == 4'd0) ? repeat_frame + 6'd1 : repeat_frame;
  assign idle_ui = IDLE_FRAME[7 * index_next +: 7];

  // Register each UI across the die. Send zeros before the link first runs
  // and idle frames while it is stopped after that.
  always_ff @(posedge repeat_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      repeat_data <= '0;
      repeat_valid <= 1'b0;
      repeat_index <= '0;
      repeat_frame <= '0;
    end else begin
      repeat_valid <= ui_valid;
      repeat_index <= index_next;
      repeat_frame <= frame_next;
      if (ui_valid) begin
        repeat_data <= ui_data;
      end else if (started) begin
        repeat_data <= idle_ui;
      end else begin
        repeat_data <= '0;
      end
    end
  end

  assign repeat_strobe = phase & repeat_valid;

  // Flag a frame start read away from UI 0. The flag holds for two core
  // cycles on repeat_clk, so the event is cut to the first of them to count
  // each misaligned start once.
  always_ff @(posedge repeat_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      misaligned <= 1'b0;
    end else begin
      misaligned <= ui_valid & ui_start & (index_next != 4'd0);
    end
  end

  assign alignment_error = phase & misaligned;

endmodule
