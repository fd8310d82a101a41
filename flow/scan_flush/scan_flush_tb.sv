// Scan flush of the chip netlist
`timescale 1ns/1ps

module scan_flush_tb;

  localparam real PERIOD_NS = 50.0;
  localparam int CHECK_CYCLES = 16;

  logic        ref_clk;
  logic        rst_n;
  logic [2:0]  module_id;
  logic        test_mode;
  logic        scan_en;
  logic        bist_en;
  logic        sb_rx_clk;
  logic [6:0]  sb_rx_data;
  logic        nb_rx_clk;
  logic [6:0]  nb_rx_data;
  logic        dram_rclk;
  wire  [7:0]  dram_dq;
  wire         bist_done;
  wire         bist_fail;
  wire         sb_tx_clk;
  wire  [6:0]  sb_tx_data;
  wire         nb_tx_clk;
  wire  [6:0]  nb_tx_data;
  wire         dram_clk;
  wire         dram_cke;
  wire  [1:0]  dram_cs_n;
  wire         dram_ras_n;
  wire         dram_cas_n;
  wire         dram_we_n;
  wire  [1:0]  dram_ba;
  wire  [12:0] dram_addr;
  wire         dram_dqm;

  amb_chip dut (.*);

  `include "scan_probes.svh"

  // Scan-in and scan-out of each chain on the lane pins
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  assign sb_rx_data = {3'b000, scan_in[3:0]};
  assign nb_rx_data = {3'b000, scan_in[7:4]};
  assign scan_out = {sb_tx_data[3:0], nb_tx_data[3:0]};

  // Pattern of each chain, one bit a cycle, from its own seed
  localparam int CYCLES = 2 * MAX_LENGTH + CHECK_CYCLES;
  logic pattern [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  end

  // Return the bit that position holds in a cycle, or 1'bx before the pattern arrives
  function automatic logic expected(int chain, int cycle, int position);
    int source;
    source = cycle - DELAY[chain][position];
    return source >= 0 ? pattern[chain][source] : 1'bx;
  endfunction

  initial begin
    ref_clk = 1'b0;
    forever #(PERIOD_NS / 2) ref_clk = ~ref_clk;
  end

  int errors;
  int checked;

  initial begin
    errors = 0;
    checked = 0;
    rst_n = 1'b1;
    module_id = 3'd0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    bist_en = 1'b0;
    sb_rx_clk = 1'b0;
    nb_rx_clk = 1'b0;
    dram_rclk = 1'b0;
    scan_in = '0;
    $display("SCAN shifting %0d cycles through %0d chains at %.0f ns", CYCLES, CHAINS, PERIOD_NS);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Drive the scan-ins 10 ns after the rising edge
      @(posedge ref_clk);
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end

      // Sample just ahead of the next rising edge
      #(PERIOD_NS - 15);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic want;
        want = expected(chain, cycle, LENGTH[chain] - 1);
        if (want !== 1'bx) begin
          checked++;
          if (scan_out[chain] !== want) begin
            errors++;
            if (errors <= 10) begin
              $display("SCAN chain %0d cycle %0d: scan-out %b, expected %b", chain, cycle, scan_out[chain], want);
            end
          end
        end

        // Check every flop's place in its chain over the last cycles
        if (cycle >= CYCLES - CHECK_CYCLES) begin
          for (int position = 0; position < LENGTH[chain]; position++) begin
            checked++;
            if (state[chain][position] !== expected(chain, cycle, position)) begin
              errors++;
              if (errors <= 10) begin
                $display("SCAN chain %0d position %0d cycle %0d: flop holds %b, expected %b", chain, position,
                         cycle, state[chain][position], expected(chain, cycle, position));
              end
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops", chain, LENGTH[chain]);
    end
    if (errors == 0) begin
      $display("SCAN FLUSH PASS: %0d checks", checked);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d checks", errors, checked);
    end
    $finish;
  end

endmodule
