// Idle clock check
module idle_clock_check (
  input logic       core_clk,
  input logic       half_clk,
  input logic       repeat_clk,
  input logic       sb_clk,
  input logic       nb_clk,
  input logic       return_clk,
  input logic       return_gated_clk,
  input logic       north_clk,
  input logic       south_clk,
  input logic       sched_clk,
  input logic       dram_clk,
  input logic [1:0] dram_cs_n,
  input logic       dram_ras_n,
  input logic       dram_cas_n,
  input logic       dram_we_n
);

  timeunit 1ns;
  timeprecision 1ps;

  real window_start;
  real window_end;
  bit  window_given;

  initial begin
    window_given = $value$plusargs("idle_from_ns=%f", window_start)
                 & $value$plusargs("idle_to_ns=%f", window_end);
    if (window_given) begin
      $display("idle clocks: counting edges from %.0f ns to %.0f ns", window_start, window_end);
    end
  end

  function automatic bit in_window();
    return window_given && $realtime >= window_start && $realtime < window_end;
  endfunction

  // Count the always-on clocks
  int core_edges;
  int half_edges;
  int repeat_edges;
  int sb_edges;
  int nb_edges;
  int return_edges;

  always @(posedge core_clk) if (in_window()) core_edges++;
  always @(posedge half_clk) if (in_window()) half_edges++;
  always @(posedge repeat_clk) if (in_window()) repeat_edges++;
  always @(posedge sb_clk) if (in_window()) sb_edges++;
  always @(posedge nb_clk) if (in_window()) nb_edges++;
  always @(posedge return_clk) if (in_window()) return_edges++;

  // Count the gated branch and return clocks
  int return_gated_edges;
  int north_edges;
  int south_edges;
  int sched_edges;

  always @(posedge return_gated_clk) if (in_window()) return_gated_edges++;
  always @(posedge north_clk) if (in_window()) north_edges++;
  always @(posedge south_clk) if (in_window()) south_edges++;
  always @(posedge sched_clk) if (in_window()) sched_edges++;

  // Count the deframer's gated clocks
  int header_edges;
  int crc_edges;
  int status_edges;
  int check_edges;
  int slot_edges [1:9];

  always @(posedge u_deframer.header_clk) if (in_window()) header_edges++;
  always @(posedge u_deframer.crc_clk) if (in_window()) crc_edges++;
  always @(posedge u_deframer.status_clk) if (in_window()) status_edges++;
  always @(posedge u_deframer.check_clk) if (in_window()) check_edges++;

  for (genvar slot = 1; slot < 10; slot++) begin : g_slot_count
    always @(posedge u_deframer.g_slot[slot].slot_clk) if (in_window()) slot_edges[slot]++;
  end

  // Count the framer's release and completion entry clocks
  int list_edges [32];
  int complete_edges [32];

  for (genvar entry = 0; entry < 32; entry++) begin : g_entry_count
    always @(posedge u_nb_framer.g_list[entry].entry_clk) if (in_window()) list_edges[entry]++;
    always @(posedge u_nb_framer.g_complete[entry].entry_clk) if (in_window()) complete_edges[entry]++;
  end

  // Count the scheduler's refresh ticks and the SDRAM commands at the pins.
  // refresh_tick is sampled on the falling core edge, where it has settled
  // for the rising edge that the scheduler gate passes.
  int tick_count;
  int refresh_count;
  int read_count;
  int write_count;
  int activate_count;

  always @(negedge core_clk) if (in_window() && u_dram_sched.refresh_tick) tick_count++;

  always @(posedge dram_clk) begin
    if (in_window() && dram_cs_n != 2'b11) begin
      case ({dram_ras_n, dram_cas_n, dram_we_n})
        3'b001: refresh_count++;
        3'b101: read_count++;
        3'b100: write_count++;
        3'b011: activate_count++;
        default: ;
      endcase
    end
  end

  function automatic int total(input int counts []);
    int sum = 0;
    foreach (counts[i]) sum += counts[i];
    return sum;
  endfunction

  string failures;

  function automatic void stopped_row(string name, int edges, int limit);
    string verdict = (edges > limit) ? "FAIL" : "ok";
    $display("  %-34s %8d %10s  %s", name, edges, $sformatf("<= %0d", limit), verdict);
    if (edges > limit) failures = {failures, " ", name};
  endfunction

  function automatic void running_row(string name, int edges);
    $display("  %-34s %8d %10s  %.3f per core cycle", name, edges, "-", real'(edges) / real'(core_edges));
  endfunction

  // Report at the end of the run
  final begin
    int slots [];
    int lists [];
    int completes [];
    int refresh_edges;
    int sched_limit;

    if (!window_given) begin
      $display("idle clocks: no window given, nothing counted");
    end else begin
      slots = new[9];
      foreach (slots[i]) slots[i] = slot_edges[i + 1];
      lists = new[32];
      completes = new[32];
      foreach (lists[i]) lists[i] = list_edges[i];
      foreach (completes[i]) completes[i] = complete_edges[i];

      // Every refresh tick opens the scheduler gate once. A refresh then holds
      // it from its due flag through the tRFC count of its bank timers, which
      // is t_rfc SDRAM cycles of two core cycles, plus the issue cycle.
      refresh_edges = 2 * (int'(u_dram_sched.t_rfc) + 1);
      sched_limit = tick_count + refresh_edges * refresh_count;

      $display("idle clocks: window %.0f ns to %.0f ns, %0d core cycles", window_start, window_end, core_edges);
      $display("idle clocks: SDRAM commands in the window: %0d refresh, %0d activate, %0d read, %0d write",
               refresh_count, activate_count, read_count, write_count);
      $display("idle clocks: %0d refresh ticks in the window, sched_clk bound %0d + %0d per refresh",
               tick_count, tick_count, refresh_edges);
      $display("  %-34s %8s %10s", "clock", "edges", "expected");
      stopped_row("return_gated_clk", return_gated_edges, 0);
      stopped_row("deframer header_clk", header_edges, 0);
      stopped_row("deframer slot_clk (9 slots)", total(slots), 0);
      stopped_row("deframer crc_clk", crc_edges, 0);
      stopped_row("deframer status_clk", status_edges, 0);
      stopped_row("deframer check_clk", check_edges, 0);
      stopped_row("north_clk", north_edges, 0);
      stopped_row("south_clk", south_edges, 0);
      stopped_row("framer list entry clocks (32)", total(lists), 0);
      stopped_row("framer completion entry clocks (32)", total(completes), 0);
      stopped_row("sched_clk", sched_edges, sched_limit);
      running_row("core_clk", core_edges);
      running_row("half_clk", half_edges);
      running_row("repeat_clk", repeat_edges);
      running_row("sb_clk (southbound receive)", sb_edges);
      running_row("nb_clk (northbound receive)", nb_edges);
      running_row("return_clk (SDRAM return)", return_edges);

      if (core_edges == 0) begin
        $display("idle clocks: FAIL no core edge in the window");
      end else if (read_count + write_count + activate_count != 0) begin
        $display("idle clocks: FAIL the window holds SDRAM accesses, so it is not idle");
      end else if (failures != "") begin
        $display("idle clocks: FAIL running at idle:%s", failures);
      end else begin
        $display("idle clocks: PASS");
      end
    end
  end

endmodule
