# Fling-AMB

Fling-AMB is the buffer chip of one SDRAM module in a daisy chain of eight.
It repeats link frames in both directions, takes the frames addressed to its
own module, drives two ranks of x8 SDR SDRAM, and returns read data in empty
northbound frames at a programmed latency. The design is one flat chip in
IHP SG13G2 with its pad ring (94 pads), eight two-port SRAM macros and a
137.5 MHz core.

![Routed design](doc/layout_final.png)

The picture is the final layout of run `release_3` (runs/final_4.rst): pads
and bond pads, the macro rows with their bands, the core logic in the centre,
and the pad wiring.

## Status

The design is not signed off. Run `release_3` took a clean checkout of the
frozen RTL through synthesis, scan, clock tree, routing, the timing ECOs on
the routed database, the GDS with seal ring and fill, `signoff run` on every
group in `func`, `shift` and `bist` at the slow, typical and fast corners,
and the project's own checks (runs/final_4.rst). Its verdict is SIGNOFF OPEN:
26 groups pass, and slack and electrical are open with every failing item
in `signoff/pending`. Apart from the read direction of `dram_dq`, which only
the tool's port model fails, and the `dram_dq` pad load of review finding
P4, one sign-off item is a true miss: four receive inputs miss hold by up
to 0.129 ns in shift at the slow corner. The design
is one flat level, so its sign-off timing is the flat timing.

Run `release_3` is `make signoff SIGNOFF_ARGS=--record THREADS=4` in a clean
clone of commit 42e40d6. The scripts of the ECO stages changed while it ran,
and each stage ran with those of the commit named in runs/final_4.rst (the
last at 27f2d39). The `signoff run` inside it gave SIGNOFF FAIL, since the
pending list still named the misses of run `release_2`; the verdict and
figures below are from a second `signoff run --record` on the same layout
at commit 27f2d39, whose pending list matches this run's misses. The views,
scan-shift IR and power steps that follow sign-off in `make signoff` were
made by hand with `make -o build/flow/6_final.gds` (runs/final_4.rst, last
section).

Since run `release_2`, the clock-tree stage lifts every register that sits
far ahead of the latest sinks on a net with later loads (the phase flop
among them), which halved the hold repair after the tree, and the ECOs run
in rounds that route, extract and time their result again, with hold
closed last and the read data's hold repaired with the SDRAM's own edge.
The RTL did not change.

| target | limit | measured | run, commit |
|---|---|---|---|
| full-load throughput (`read_return_cycles`) | 24 core cycles | 24 | sign-off bench, `release_3`, 27f2d39 |
| southbound pass-through, RTL pin to pin (`sb_pass_cycles`) | 10 core cycles (RTL held to 9) | 6.94 | `release_3`, 27f2d39 |
| northbound pass-through, RTL pin to pin (`nb_pass_cycles`) | 10 core cycles (RTL held to 9) | 8.03 | `release_3`, 27f2d39 |
| pass-through with pad and clock delays from timing | 10 core cycles | 8.97 southbound; 10.01 northbound (open: the flops that sample the northbound receive domain are clocked 0.04 ns before its capture flops, so a whole cycle is added) | `make check-pass-latency`, `release_3`, 27f2d39 |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; 99.2% lines, 98.5% branches; 29 of 30 and 19 of 20 | `release_3`, 27f2d39 |
| gate-level runs (synthesized and final netlist, four starts each) | every run passes | 24 of 24, `modes` and memory BIST included | `release_3`, 27f2d39 |
| setup slack, every mode, slow and typical corner | 0 | every register path met; the eight `dram_dq` read inputs miss by up to 4.26 ns at the slow corner and two by up to 0.084 ns at the typical corner under the tool's port model (`tool:`); +4.52 ns with the SDRAM's own edge (`make check-read-path`) | `release_3`, 27f2d39 |
| hold slack, every mode and corner | 0 | met in func and bist at every corner and in shift at the typical and fast corners; four `nb_rx_data` inputs miss by 0.006 to 0.129 ns in shift at the slow corner (open); read data +0.278 ns with the SDRAM's edge | `release_3`, 27f2d39 |
| recovery, removal, gating, pulse width | 0 | met in every mode and corner | `release_3`, 27f2d39 |
| clock-pin slew at the typical corner | 150 ps | 98 ps | `release_3`, 27f2d39 |
| port-register skew | 0.5 ns (macros 3%) | met on every clock, `dram_rclk` included | `release_3`, 27f2d39 |
| slew, capacitance, fanout | Liberty's and the constraints' | every pin within its limits but the `dram_dq` pad pins, which carry 10.39 pF against the kit's 10 pF and load the board's driver model with the same (open) | `release_3`, 27f2d39 |
| utilization of the core region | 53% | 52.8% at floorplan; 60.0% after repair, tree and ECO cells | `release_3`, 27f2d39 |
| cells | 13,500 planned, at most 27,000 | 12,772 without buffers, 13,577 with, from synthesis; 20,694 placed cells | `release_3`, 27f2d39 |
| die area | at most 10,562,500 um2 | 10,562,500 um2 (3250 um square) | `release_3`, 27f2d39 |
| core clock insertion, pad to every sink, slow corner | 3.5 ns | 2.13 to 3.21 ns rising sinks, 2.14 to 2.24 ns falling sinks | `make insertion`, `release_3`, 27f2d39 |
| idle core power over full load | 20% (19% budgeted) | 42.4%: 5.09 mW against 12.00 mW (open) | `make power-budget` on the final netlist with extracted parasitics, `release_3`, 27f2d39 |
| quarter load power over full load | 45% | 60.8%: 7.29 mW; access increment 0.319 against 0.32 (open) | same |
| static IR drop at workload power | 1.6% | 0.096% (1.15 mV) | sign-off, `release_3`, 27f2d39 |
| static IR drop of each workload at 1.25 times its power | 2% | 0.29% VDD and VSS at full load (14.9 mW on the grid); idle and quarter lower | `make workload-ir`, `release_3`, 27f2d39 |
| static IR drop in scan shift | 2% | 0.125% VDD, 0.119% VSS (12.9 mW of core power in shift) | `make scan-ir`, `release_3`, 27f2d39 |
| scan flush of every chain | pass | pass, 8 chains of 370 or 371 flops, 53,504 checks | `make scan-flush`, `release_3`, 27f2d39 |
| four-state run of the netlist after reset | no unknown output | every output known from cycle 4, one cycle after `rst_n` went low | `make check-four-state`, `release_3`, 27f2d39 |
| hand-off views against the database | every view present, 94 pads | 13 of 13 views present and agreeing with the database | `make views`, `release_3`, 27f2d39 |
| DRC | clean | 0 markers | `release_3`, 27f2d39 |
| LVS | clean | pass | `release_3`, 27f2d39 |
| antennas | none | none | `release_3`, 27f2d39 |

### Closed

- Sign-off of run `release_3`: design, size, structure, antenna, placement,
  crossings, equiv, grid, routing, lvs, parasitics, corners, exceptions,
  clocks, constrained, sdc, bench, macros, power, coverage, ir, drc, gatesim,
  mutants, rtl and goals pass; `runs/signoff.csv` holds the recorded
  figures. lock is not applicable in a clone without the lock's folder;
  `signoff lock` passes in the project's own checkout.
- Register setup at every corner: the three `u_mbist` paths (-0.60 ns in
  run `release_2`) and the `u_cmd_queue` inputs from the phase flop are met.
  The phase flop is clocked with its loads, and the last ECO buffers the
  weak drivers that repair leaves on failing paths.
- Hold in func and bist at every corner, the scan-data hops included, and
  in shift at the typical and fast corners. The hold stages now run after
  every edit of a clock or a net, and each ECO stage times its routed and
  extracted result again (runs/final_4.rst).
- The read data's hold with the SDRAM's own edge: +0.278 ns at the slow
  corner and +0.677 ns at the fast corner, setup +4.52 and +5.80 ns
  (`make check-read-path`).
- The read-buffer macro pins' slew: every SRAM input is within 0.595 ns.
- The read-data setup rows are `tool:` rows: only the eight `dram_dq` read
  inputs fail the slow and typical corners' setup items, under the tool's
  one-driver model of a bidirectional port, and the read path with the
  SDRAM's own edge stands in.
- The board model, the output and bidirectional pads held to their tables,
  the gate-level run `modes`, the read capture clocked only for read beats,
  the branch-gate enables, the power breakdown by branch, the hand-off
  views, the pin list (doc/pins.rst) and the integration notes
  (doc/integration.rst), from run `release_2`.
- Mutant survivors 27, 98 and 104 are caught by checks of the bench.
- Continuous integration (`.ci/run`) passes on a clean clone.

### Open

- Hold in shift at the slow corner: four `nb_rx_data` inputs miss by 0.006
  to 0.129 ns into their `u_nb_rx` capture flops, whose tester clock comes
  through the receive clock multiplexer about 3 ns after the pin. The shift
  stage saw the miss on its extraction, but `repair_timing` ended without an
  edit; the delay cells for the endpoints that it leaves now run ahead of it
  (commit 27f2d39), after this run's shift stages had run.
- Northbound pass-through with pad and clock delays: 10.01 cycles against
  10. The flops that sample the northbound receive domain are clocked
  0.04 ns before its capture flops at the slow corner after routing (0.05 ns
  after them in run `release_2`), so the check adds a whole core cycle. The
  tree stage aims them at 2.4 ns on placement parasitics, which leaves no
  margin once routed.
- The `dram_dq` pad pins carry 10.39 pF against the 10 pF to which the
  kit's bidirectional pads are characterized (review finding P4), and load
  the board's driver model with the same.
- The read-data setup under the tool's port model (`tool:` rows, above).
- The power ratios: idle 42.4% and quarter load 60.8% of full load (5.09, 7.29 and 12.00 mW on the final netlist with extracted parasitics, typical corner) against 20% and 45%. The access increment, 0.319 of the workload's access power, meets its budget of 0.32. Three attempts are behind these figures: unit
  gating; the branch gates moved to the root of the tree, which a trial tree
  showed to save nothing (runs/power_tree_trial.rst); and the refresh timers
  on a gate of their own, which a trial tree showed to lower idle by
  0.22 mW and full load by 1.07 mW, so that both ratios rose
  (runs/power_refresh_gate_trial.rst). The always-on set alone is
  27.0% of full load (`make power-breakdown`): the ungated trunk, the
  receive and return trees, the always-on gates' trees and the flops that
  run at idle.
- The review finding R1 (the beat-0 capture margin at tRCD 1 is counted,
  not run, because the SDRAM model rejects tRCD 1 at this clock) and the
  surviving mutants 6 and 93, which no run within the specification tells
  apart (the northbound retrain hold loaded with 3 instead of 7, and
  `wbuf_read` stuck at 1).
- Test inputs: the project's checks take no committed input files (their
  bad inputs for the fail-once checks are made in `build/`), so there is
  nothing in `tests/cases` or `tests/fixtures` yet.
- `signoff/pending` lists every open sign-off item with its figure and
  cause.

## Release 1.0

Release 1.0 (git tag `v1.0`) is commit a9e94ed, the commit at which run
`release_2` ran `make signoff SIGNOFF_ARGS=--record`, with its layout from
the stages described under *Status*. It is not signed off: the verdict is
SIGNOFF OPEN, and `signoff run --release` was not run, because nothing may
be open for it. What it contains: the GDS with seal ring and fill, the
hand-off views of `make views` (LEF, Liberty at three corners, netlists,
SPEF at three corners, the SDC of each mode), the pin list (doc/pins.rst)
and the integration notes (doc/integration.rst). These stand as listed
misses, each with its best figure and cause in `signoff/pending`: the
read-data setup under the tool's port model (-3.44 ns; +5.34 ns with the
SDRAM's edge), the read-data hold with the SDRAM's edge at the slow corner
(-0.18 ns), three BIST-controller paths (-0.60 ns) and two command-queue
inputs (-0.04 ns) in setup, two scan-data hops (-0.10 ns) and twelve receive
inputs in shift (-0.34 ns) in hold, two macro pins' slew (0.620 ns against
0.595 ns), the `dram_dq` pad load (10.39 pF against 10 pF), and the power
ratios (42.1% and 60.5% against 20% and 45%).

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
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `route`, `eco`, `final` | the flow, one database per stage under `build/flow/` (`FLOW_DIR` moves it); `eco` runs the timing ECOs on the routed database at sign-off's corners and RC |
| `make signoff` | the whole design to GDS, `signoff run` on every group, and the project's checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make insertion`, `scan-flush`, `scan-ir`, `power-budget`, `project-checks` | the project's own checks: clock insertion, scan flush, IR drop in scan shift, power by unit, utilization, pass-through with pad delays, four-state run, and the read path with the SDRAM's own edge (`check-read-path`) |
| `make power-breakdown`, `workload-ir` | core power by clock branch, and the static IR drop of each workload at 1.25 times its power |
| `make views`, `pin-list` | the hand-off views under `build/views/` with their check against the database, and the pin list `doc/pins.rst` |
| `make route-resume` | detailed routing from the saved global route, after the global-route timing gate has stopped `make route` |
| `make model` | the Murphi models (outside CI) |
| `make image` | the layout picture of the placed design |

`build/` holds every generated file. A whole `make signoff` from a clean
`build/` takes about four hours on 8 to 14 cores: routing with its antenna
repair about an hour, the ECOs about an hour and a half, sign-off about
30 minutes and the project's checks about 40 minutes. Note that
`make signoff` calls `make views` and the power targets again, which
rebuild the ECO stages and the GDS when an ECO script is newer than their
databases: change no flow script while it runs.
