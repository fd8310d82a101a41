// Two-port SRAM model with a collision check

package sram_model_pkg;

  // Set by the bench once reset has cleared the macro enables. Scan capture
  // may access the macros from any loaded state, so the bench clears it there.
  bit check_collisions = 0;

endpackage

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  // Kit's behavioural core
  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_MEN       (A_MEN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_DOUT      (A_DOUT),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK),
    .B_CLK       (B_CLK),
    .B_DLY       (B_DLY),
    .B_MEN       (B_MEN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (B_DIN),
    .B_BM        (B_BM),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_DOUT      (B_DOUT),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_CLK  (B_BIST_CLK)
  );

  // Select the functional or BIST pins of each port
  wire       a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire       a_write = A_BIST_EN ? A_BIST_MEN & A_BIST_WEN : A_MEN & A_WEN;
  wire       a_read = A_BIST_EN ? A_BIST_MEN & A_BIST_REN : A_MEN & A_REN;
  wire [7:0] a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire       b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire       b_write = B_BIST_EN ? B_BIST_MEN & B_BIST_WEN : B_MEN & B_WEN;
  wire       b_read = B_BIST_EN ? B_BIST_MEN & B_BIST_REN : B_MEN & B_REN;
  wire [7:0] b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;

  // Record the last access of each port
  realtime   a_time = -1.0;
  realtime   b_time = -1.0;
  logic [7:0] a_last = '0;
  logic [7:0] b_last = '0;
  logic      a_wrote = 1'b0;
  logic      b_wrote = 1'b0;

  // Flag a write and another access of one address at the same edge. The
  // macro has no collision logic and leaves such read data undefined.
  function automatic void check(realtime now, logic [7:0] address, logic wrote, realtime other_time,
                                logic [7:0] other_address, logic other_wrote);
    if (sram_model_pkg::check_collisions && other_time == now && other_address == address && (wrote || other_wrote)) begin
      $error("%m: ports A and B access address %0d at the same edge, %.3f ns, with a write", address, now);
    end
  endfunction

  always @(posedge a_clock) begin
    if (a_write || a_read) begin
      a_time = $realtime;
      a_last = a_address;
      a_wrote = a_write;
      check(a_time, a_last, a_wrote, b_time, b_last, b_wrote);
    end
  end

  always @(posedge b_clock) begin
    if (b_write || b_read) begin
      b_time = $realtime;
      b_last = b_address;
      b_wrote = b_write;
      check(b_time, b_last, b_wrote, a_time, a_last, a_wrote);
    end
  end

endmodule
