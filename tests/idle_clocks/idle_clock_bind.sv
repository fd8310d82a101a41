// Idle clock check attachment
bind amb_core idle_clock_check u_idle_clock_check (
  .core_clk         (core_clk),
  .half_clk         (half_clk),
  .repeat_clk       (repeat_clk),
  .sb_clk           (sb_clk),
  .nb_clk           (nb_clk),
  .return_clk       (return_clk),
  .return_gated_clk (return_gated_clk),
  .north_clk        (north_clk),
  .south_clk        (south_clk),
  .sched_clk        (sched_clk),
  .dram_clk         (dram_clk),
  .dram_cs_n        (dram_cs_n),
  .dram_ras_n       (dram_ras_n),
  .dram_cas_n       (dram_cas_n),
  .dram_we_n        (dram_we_n)
);
