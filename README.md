# Fling-AMB

Fling-AMB is the buffer chip of one SDRAM module in a daisy chain of eight.
It repeats link frames in both directions, takes the frames addressed to its
own module, drives two ranks of x8 SDR SDRAM, and returns read data in empty
northbound frames at a programmed latency. The design is one flat chip in
IHP SG13G2 with its pad ring (94 pads), eight two-port SRAM macros and a
137.5 MHz core.

![Routed design](doc/layout_final.png)

The picture is the final layout of run `release` (runs/final_2.rst): pads
and bond pads, the macro rows with their bands, the core logic in the centre,
and the pad wiring.

## Status

The frozen RTL has been taken from a clean `build/` through `make signoff`:
synthesis, scan, clock tree, routing, three timing ECOs on the routed
database, the GDS with seal ring and fill, `signoff run` on every group in
`func`, `shift` and `bist` at the slow, typical and fast corners, and the
project's own checks (run `release`, runs/final_2.rst). It is not signed
off: the sign-off verdict is SIGNOFF OPEN (25 groups pass; gatesim, slack, clocks and electrical are open, each failing item on the pending list), and every miss stands in
`signoff/pending` with its figure and cause. The design is one flat level,
so its sign-off timing is the flat timing.

RTL freeze: the RTL is frozen at commit 9451a30 ("Gate the clocks of idle
logic in every unit"). Later RTL changes need a reason from a report, a
review or a failing test; none was made since.

| target | limit | measured | run, commit |
|---|---|---|---|
| full-load throughput (`read_return_cycles`) | 24 core cycles | 24 | sign-off bench in `release`, eff1725 |
| southbound pass-through, RTL pin to pin (`sb_pass_cycles`) | 10 core cycles (RTL held to 9) | 6.94 | `release`, eff1725 |
| northbound pass-through, RTL pin to pin (`nb_pass_cycles`) | 10 core cycles (RTL held to 9) | 8.03 | `release`, eff1725 |
| pass-through with pad and clock delays from timing | 10 core cycles | 8.94 southbound; 10.05 northbound (open) | `make check-pass-latency` in `release` |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; 99.2% lines, 98.5% branches; 28 of 30 and 17 of 20 | `release` |
| setup slack, every mode, slow corner | 0 | -4.10 ns on the `dram_dq` inputs (board model, open); about 23 register endpoints to -0.37 ns at maximum RC (open); shift +5.94 ns | `release` |
| hold slack, every mode and corner | 0 | -0.056 ns on `dram_dq` (board model, open); up to -0.018 ns on 5 scan-data pins (fast) and -0.045 ns on 2 shift inputs (slow) (open) | `release` |
| recovery and removal | 0 | met in every mode and corner | `release` |
| clock-pin slew at the typical corner | 150 ps | 138 ps | `release` |
| port-register skew | 0.5 ns | met on half_clk and the receive clocks; 0.71 ns on `dram_rclk` (board model, open) | `release` |
| utilization of the core region | 53% | 52.9% at floorplan; 59.7% after repair, tree and ECO cells | `release` |
| cells | about 30,000 planned, at most 60,000 | 12,702 without buffers, 13,428 with, from synthesis; 20,293 placed cells | `release` |
| core clock insertion, pad to every sink, slow corner | 3.5 ns | 1.44 to 3.42 ns rising sinks, 2.45 to 2.59 ns falling sinks | `make insertion` in `release` |
| idle core power over full load | 20% | 40.7%: 4.59 mW against 11.27 mW (open) | `make power-budget` on the final netlist with extracted parasitics, `release` |
| quarter load power over full load | 45% | 59.6%: 6.72 mW (open) | same |
| static IR drop at workload power | 1.6% | 0.11% (1.33 mV) on VDD | `release` |
| static IR drop in scan shift | 2% | 0.107% VDD, 0.138% VSS (12.8 mW of core power in shift) | `make scan-ir` in `release` |
| scan flush of every chain | pass | pass, 8 chains of 370 or 371 flops, 53,504 checks | `make scan-flush` on the final netlist, `release` |
| four-state run of the netlist after reset | no unknown output | every output known from cycle 4, one cycle after reset | `make check-four-state` in `release` |
| DRC | clean | 0 markers (1,242 inside the kit's pad cells, where a bond pad meets its I/O cell, not counted by sign-off) | `release` |
| LVS | clean | pass | `release` |
| antennas | none | none | `release` |
| memory BIST in simulation | pass | pass on RTL and on the final netlist | `release` |

### Closed

- Sign-off of run `release`: lock, design, size, placement, structure,
  antenna, grid, parasitics, corners, crossings, macros, equiv, constrained,
  exceptions, sdc, bench, coverage, power, routing, ir, mutants, lvs, rtl,
  drc and goals pass; `runs/signoff.csv` holds its recorded figures.
- The scan-in paths no longer meet a functional-mode crossing bound: each
  chain starts in its lane's receive domain.
- Clock insertion, recovery and removal, the clock-pin slew, the half_clk and
  receive-clock port skew, the IR drop, DRC, antennas and the signal layer of
  the ports, which were open after the first pass, are met.
- The scan flush of the final netlist, the four-state run, utilization at the
  floorplan and the scan-shift IR drop meet their targets (see the table).
- Continuous integration (`.ci/run`: function checks, the flow through
  placement, the early sign-off) passes on a clean clone in about 6 minutes.

### Open

- The SDRAM read inputs (`dram_dq`, `dram_rclk`). The board model of the
  sign-off limits drives them from a `sg13g2_buf_4` into 10 pF, which gives
  13 to 16 ns transitions at the pads, beyond the pads' Liberty tables.
  Read data then misses setup by 4.10 ns, hold by 0.056 ns and `dram_rclk`
  its pulse width; the eight capture registers are 0.71 ns from their mean
  arrival, and the pad pins break their slew and capacitance limits. The
  requirement gives 8.0 ns of read data delay at the pins and 10 pF as the
  load of the SDRAM outputs. These items stay open until the board model of
  these inputs is settled.
- Register setup: about 23 endpoints miss by up to 0.37 ns at the slow
  corner, and 35 pins of weak gates have edges of 2.51 to 3.63 ns (limit
  2.507 ns). The ECOs repair on a SPEF at nominal RC, and sign-off times the
  slow corner at maximum RC; repairing on a maximum-RC extraction, or with a
  margin that covers it, is the next step.
- Hold: 5 scan-data pins miss by up to 0.018 ns at the fast corner and two
  shift inputs by up to 0.045 ns at the slow corner, after the hold ECOs.
- The gate-level run `modes` fails on the final netlist in its scan-mode part
  (no lock in capture after eight shift cycles); RTL and the synthesized
  netlist pass it, and so does the final netlist with `scan_en` held low in a
  diagnostic copy of the bench, so the state that the shift loads is the
  cause. Which flops keep the links from training is not yet found.
- Northbound pass-through with pad and clock delays is 10.05 cycles against
  10.0: the check adds a whole core cycle because the receive clock reaches
  its capture flops about 0.8 ns after the core clock reaches the
  synchronizers; the ECOs' delay on the early transmit registers (port skew)
  added 0.3 ns of output delay.
- The power ratios: 40.7% idle and 59.6% quarter load against 20% and 45%
  (final netlist, extracted parasitics, typical corner). The logic that must
  run at idle and the clock tree draw most of the idle power.
- The ECO scripts repeat the session set-up of `flow/route.tcl` and one
  another's routing steps (`duplicates`); they were left so, since the run of
  record used them as they are.
- `signoff/pending` lists every open item with its figure and cause.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` lists them in order |
| `tb/` | the self-checking top-level testbench and SDRAM model |
| `model/` | the reference model, and the Murphi models in `model/murphi/` |
| `constraints/` | SDC for the `func`, `bist` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with `flow/flow.mk`; the project's own checks in `flow/checks/`, `flow/power/`, `flow/scan_flush/` and `flow/scan_ir/` |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items |
| `doc/` | specification, microarchitecture, interface and design review |
| `runs/` | the table of runs (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`, written by `signoff run --record`) and a record of each run that decided something |

## Use

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` with
OpenROAD-flow-scripts' platform in `$FLOW_HOME`, and the sign-off command
`signoff`, which is the project's sign-off and which the project needs.
The Murphi models need the Debian package rumur.

| command | what it does |
|---|---|
| `make test` | the continuous-integration checks, as `.ci/run` calls them: lock, design, bench, coverage and mutants, the flow through placement with its floorplan check, and the early sign-off |
| `make bench` | builds the testbench in Verilator and runs every run |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `route`, `eco`, `final` | the flow, one database per stage under `build/flow/` (`FLOW_DIR` moves it); `eco` runs the three timing ECOs on the routed database |
| `make signoff` | the whole design to GDS, `signoff run` on every group, and the project's checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make insertion`, `scan-flush`, `scan-ir`, `power-budget`, `project-checks` | the project's own checks: clock insertion, scan flush, IR drop in scan shift, power by unit, utilization, pass-through with pad delays, four-state run |
| `make model` | the Murphi models (outside CI) |
| `make image` | the layout picture of the placed design |

`build/` holds every generated file. A whole `make signoff` from a clean
`build/` takes about three hours on 8 to 14 cores: routing with its antenna
repair about an hour, the ECOs about 40 minutes, sign-off about 30 minutes.
