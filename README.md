# Fling-AMB

Fling-AMB is the buffer chip of one SDRAM module in a daisy chain of eight.
It repeats link frames in both directions, takes the frames addressed to its
own module, drives two ranks of x8 SDR SDRAM, and returns read data in empty
northbound frames at a programmed latency. The design is one flat chip in
IHP SG13G2 with its pad ring (94 pads), eight two-port SRAM macros and a
137.5 MHz core.

![Routed design](doc/layout_final.png)

The picture, drawn by flow/layout_image.py in the final stage, is the final
layout of run `release_4` (runs/final_5.rst): the die with its pad ring on
the left, and the core enlarged on the right, with the SRAM macros and each
cell coloured by its unit. Supply straps and wires are not drawn, and filler
cells are pale grey.

## Status

The design is not signed off. Run `release_4` took a clean checkout of the
frozen RTL through synthesis, scan, clock tree, routing, the timing ECOs on
the routed database, the GDS with seal ring and fill, `signoff run` on every
group in `func`, `shift` and `bist` at the slow, typical and fast corners,
and the project's own checks, in one `make signoff SIGNOFF_ARGS=--record
THREADS=8 CPUS=0-7` on a clean clone of commit 06ad9ae with no edit while it
ran (runs/final_5.rst). The sign-off record at commit 646f7e6, on the same
layout, gives SIGNOFF OPEN: 26 groups pass, and slack and electrical are
open with every failing item in `signoff/pending`. Every register path
meets setup and hold in every mode at every corner. What stays open in
sign-off is the read direction of `dram_dq`, which only the tool's port
model fails (`tool:` rows, with the read path timed with the SDRAM's own
edge standing in), and the `dram_dq` pad load of review finding P4. Of the
project's own checks only the power ratios miss. The design is one flat
level, so its sign-off timing is the flat timing.

The run's own sign-off step said SIGNOFF FAIL, only because the pending
list of 06ad9ae still held a row (hold in shift at the slow corner) under
which nothing failed any more; commit 646f7e6 removed it. Between the two
commits only the bench's SRAM model, the sign-off configuration's macro
model and the pending list changed, none of which a flow stage reads. Run
`release_4_repeat`, the same `make signoff` on a clean clone of commit
c6fb715, built databases identical to those of `release_4` (the routed and
final databases byte for byte, the GDS equal in content), and its own
sign-off step gave SIGNOFF OPEN with the same recorded figures.

Since run `release_3`, the tree stage aims the flops that sample the
receive domains 0.35 ns later, which closed the northbound pass-through,
and the ECO scripts ran as committed from the start, which closed hold in
shift at the slow corner and halved the hold delay cells. The RTL did not
change.

| target | limit | measured | run, commit |
|---|---|---|---|
| full-load throughput (`read_return_cycles`) | 24 core cycles | 24 | sign-off bench, `release_4`, 646f7e6 |
| southbound pass-through, RTL pin to pin (`sb_pass_cycles`) | 10 core cycles (RTL held to 9) | 6.94 | `release_4`, 646f7e6 |
| northbound pass-through, RTL pin to pin (`nb_pass_cycles`) | 10 core cycles (RTL held to 9) | 8.03 | `release_4`, 646f7e6 |
| pass-through with pad and clock delays from timing | 10 core cycles | 7.97 southbound, 9.01 northbound at the testbench's start phase; 9.9 northbound at the worst start phase (*Fling-AMB specification*, Pass-through latency) | `make check-pass-latency`, `release_4`, 06ad9ae |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; 99.2% lines, 98.5% branches; 29 of 30 and 20 of 20 | `release_4`, 646f7e6 |
| gate-level runs (synthesized and final netlist, four starts each) | every run passes | 24 of 24, `modes` and memory BIST included | `release_4`, 646f7e6 |
| setup slack, every mode, slow and typical corner | 0 | every register path met (worst +0.0095 ns at the slow corner); the eight `dram_dq` read inputs miss by up to 4.24 ns at the slow corner and two by up to 0.064 ns at the typical corner under the tool's port model (`tool:`); +4.54 ns with the SDRAM's own edge (`make check-read-path`) | `release_4`, 646f7e6 |
| hold slack, every mode and corner | 0 | met everywhere: worst +0.024 ns (shift, slow corner), +0.052 ns at the fast corner; read data +0.259 ns with the SDRAM's edge | `release_4`, 646f7e6 |
| recovery, removal, gating, pulse width | 0 | met in every mode and corner | `release_4`, 646f7e6 |
| clock-pin slew at the typical corner | 150 ps | 129 ps | `release_4`, 646f7e6 |
| port-register skew | 0.5 ns (macros 3%) | met on every clock, `dram_rclk` included | `release_4`, 646f7e6 |
| slew, capacitance, fanout | Liberty's and the constraints' | every pin within its limits but the `dram_dq` pad pins, which carry 10.36 to 10.39 pF against the kit's 10 pF and load the board's driver model with the same (open) | `release_4`, 646f7e6 |
| utilization of the core region | 53% | 52.8% at floorplan; 59.5% after repair, tree and ECO cells | `release_4`, 06ad9ae |
| cells | 13,500 planned, at most 27,000 | 12,772 without buffers, 13,577 with, from synthesis; 20,061 placed cells | `release_4`, 06ad9ae |
| die area | at most 10,562,500 um2 | 10,562,500 um2 (3250 um square) | `release_4`, 646f7e6 |
| core clock insertion, pad to every sink, slow corner | 3.5 ns | 2.14 to 3.20 ns rising sinks, 2.14 to 2.26 ns falling sinks | `make insertion`, `release_4`, 06ad9ae |
| idle core power over full load | 20% (19% budgeted) | 42.7%: 5.13 mW against 12.01 mW (open) | `make power-budget` on the final netlist with extracted parasitics, `release_4`, 06ad9ae |
| quarter load power over full load | 45% | 61.0%: 7.32 mW; access increment 0.319 against 0.32 (open) | same |
| static IR drop at workload power | 1.6% | 0.094% (1.13 mV) | sign-off, `release_4`, 646f7e6 |
| static IR drop of each workload at 1.25 times its power | 2% | 0.23% VDD and 0.32% VSS at full load (14.9 mW on the grid); idle and quarter lower | `make workload-ir`, `release_4`, 06ad9ae |
| static IR drop in scan shift | 2% | 0.121% VDD, 0.128% VSS (12.8 mW of core power in shift) | `make scan-ir`, `release_4`, 06ad9ae |
| scan flush of every chain | pass | pass, 8 chains of 370 or 371 flops, 53,504 checks | `make scan-flush`, `release_4`, 06ad9ae |
| four-state run of the netlist after reset | no unknown output | every output known from cycle 4, one cycle after `rst_n` went low | `make check-four-state`, `release_4`, 06ad9ae |
| hand-off views against the database | every view present, 94 pads | 13 of 13 views present and agreeing with the database | `make views`, `release_4`, 06ad9ae |
| DRC | clean | 0 markers | `release_4`, 646f7e6 |
| LVS | clean | pass | `release_4`, 646f7e6 |
| antennas | none | none | `release_4`, 646f7e6 |

### Closed

- Sign-off of run `release_4` (record at 646f7e6): design, size,
  structure, antenna, placement, crossings, equiv, grid, routing, lvs,
  parasitics, corners, exceptions, clocks, constrained, sdc, bench, macros,
  power, coverage, ir, drc, gatesim, mutants, rtl and goals pass;
  `runs/signoff.csv` holds the recorded figures. lock is not applicable in
  a clone without the lock's folder; `signoff lock` passes in the project's
  own checkout.
- Setup of every register path in every mode at every corner (worst
  +0.0095 ns at the slow corner, the phase flop into a `cmd_queue` gate
  enable).
- Hold in every mode at every corner, shift at the slow corner included
  (+0.024 ns; -0.129 ns in run `release_3`). The delay cells for endpoints
  that `repair_timing` leaves run ahead of it from the second round of each
  hold stage.
- Pass-through with pad and clock delays: 7.97 cycles southbound and 9.01
  northbound (10.01 in run `release_3`). The tree stage now aims the flops
  that sample the receive domains at 2.75 ns, and after routing they come
  0.14 to 0.15 ns after the receive clocks at their capture flops.
- The read data with the SDRAM's own edge: hold +0.259 ns at the slow
  corner and +0.668 ns at the fast corner, setup +4.54 and +5.81 ns
  (`make check-read-path`).
- The read-data setup rows are `tool:` rows: only the eight `dram_dq` read
  inputs fail the slow and typical corners' setup items, under the tool's
  one-driver model of a bidirectional port, and the read path with the
  SDRAM's own edge stands in. They were tried again in run `release_4` and
  fail as before.
- The board model, the output and bidirectional pads held to their tables,
  the gate-level run `modes`, the read capture clocked only for read beats,
  the branch-gate enables, the power breakdown by branch, the hand-off
  views, the pin list (doc/pins.rst) and the integration notes
  (doc/integration.rst), from run `release_2`.
- Mutant survivors 27, 98 and 104 are caught by checks of the bench, and 93
  (`wbuf_read` stuck at 1) by the collision check of the bench's SRAM model
  (`tb/sram_2p_model.sv`). That check flags a write and another access of
  one macro address at the same clock edge, which the write-data buffer row
  of *Fling-AMB interface*, Shared resources, rules out. With the mutant
  applied it stops 10 of the 12 runs.
- Continuous integration (`.ci/run`) passes on a clean clone.

### Open

- The `dram_dq` pad pins carry 10.36 to 10.39 pF against the 10 pF to
  which the kit's bidirectional pads are characterized (review finding P4),
  and load the board's driver model with the same.
- The read-data setup under the tool's port model (`tool:` rows, above).
- The power ratios: idle 42.7% and quarter load 61.0% of full load (5.13,
  7.32 and 12.01 mW on the final netlist with extracted parasitics, typical
  corner) against 20% and 45%. The access increment, 0.319 of the
  workload's access power, meets its budget of 0.32. Three attempts are
  behind these figures: unit gating; the branch gates moved to the root of
  the tree, which a trial tree showed to save nothing
  (runs/power_tree_trial.rst); and the refresh timers on a gate of their
  own, which a trial tree showed to lower idle by 0.22 mW and full load by
  1.07 mW, so that both ratios rose (runs/power_refresh_gate_trial.rst).
  The always-on set alone is 27.4% of full load (`make power-breakdown`):
  the ungated trunk, the receive and return trees, the always-on gates'
  trees and the flops that run at idle.
- The review finding R1 (the beat-0 capture margin at tRCD 1 is counted,
  not run, because the SDRAM model rejects tRCD 1 at this clock).
- Mutant survivor 6 (the northbound retrain hold loaded with 3 instead of
  7). No run within the specification tells it apart: the receive domain
  is released 3.0 to 3.9 UI after the stop instead of 5.0 to 5.9 UI, and
  the first training pattern arrives 9.0 to 9.9 UI after it, so both
  designs reach the same state at that pattern. A sweep of the `retrain`
  run over eight receive phases gave identical outputs. Only input outside
  the protocol (frames moved by five UI or more against the retained
  boundary, or a second retrain inside the hold) would show it, and the
  tool's proof left it undecided.
- The setup margin of the worst register path at the slow corner is
  0.0095 ns.
- The Liberty views are written with the board's `sg13g2_buf_8` driving
  each input, so every arc from an input clock carries the driver's delay
  (0.16 to 0.18 ns at the slow corner); a reader that adds its own driver
  counts it twice. A trial without the driving cell gave an arc with INF
  delays on the falling edge of `dram_clk`, so the views were left as
  they are.
- `make signoff` ends with status 1 while any project check misses: in run
  `release_4` the power budget, and the sign-off step's stale pending row
  (Status, above).
- Test inputs: the project's checks take no committed input files (their
  bad inputs for the fail-once checks are made in `build/`), so there is
  nothing in `tests/cases` or `tests/fixtures` yet.
- `signoff/pending` lists every open sign-off item with its figure and
  cause.

## Releases

| version | commit | run of record | verdict | what changed |
|---|---|---|---|---|
| 1.0 | a9e94ed | `release_2` | SIGNOFF OPEN | first full pass to GDS with seal ring and fill, with the hand-off views, the pin list and the integration notes |
| 1.0.1 | c6fb715 | `release_4_repeat` | SIGNOFF OPEN | same RTL with every register path met, hold closed in shift, pass-through 9.01 cycles northbound |

Git tags are not carried with the repository, so this table is the record
of each release. A release is the layout and hand-off of its run of record:
the GDS with seal ring and fill, the views of `make views`, the pin list
(doc/pins.rst) and the integration notes (doc/integration.rst). Neither
release is signed off. `signoff run --release` was not run, because nothing
may be open for it, and every miss of a release stands with its figure and
cause in `signoff/pending` at its commit. Those of 1.0.1 are listed under
*Open* above.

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
| `make test` | the continuous-integration checks, as `.ci/run` calls them: lock, design, bench, coverage and mutants, the idle clock check, the flow through placement with its floorplan check, and the early sign-off |
| `make bench` | builds the testbench in Verilator and runs every run |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `route`, `eco`, `final` | the flow, one database per stage under `build/flow/` (`FLOW_DIR` moves it); `eco` runs the timing ECOs on the routed database at sign-off's corners and RC |
| `make signoff` | the whole design to GDS, `signoff run` on every group, and the project's checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make insertion`, `scan-flush`, `scan-ir`, `power-budget`, `project-checks` | the project's own checks: clock insertion, scan flush, IR drop in scan shift, power by unit, utilization, pass-through with pad delays, four-state run, and the read path with the SDRAM's own edge (`check-read-path`) |
| `make power-breakdown`, `workload-ir` | core power by clock branch, and the static IR drop of each workload at 1.25 times its power |
| `make check-idle-clocks`, `check-idle-clocks-mutant` | the edges of the gated clocks that must stop at idle, counted over the `idle` run's idle window, with a FAIL for one that runs there (`runs/idle_clocks.rst`), and the same check required to fail on a copy of `dram_io` with the return clock gate held open; each builds its own bench, 4 min 31 s to 5 min 16 s at `THREADS=2`, and the first is part of CI |
| `make views`, `pin-list` | the hand-off views under `build/views/` with their check against the database, and the pin list `doc/pins.rst` |
| `make route-resume` | detailed routing from the saved global route, after the global-route timing gate has stopped `make route` |
| `make model` | the Murphi models (outside CI) |
| `make image` | the layout picture of the placed design |

`build/` holds every generated file. A whole `make signoff THREADS=8`
from a clean `build/` takes 2 h 31 min to 2 h 37 min on an otherwise idle
15-core machine (runs `release_4_repeat` and `release_4`), and up to
4 h 36 min when other jobs share the machine (a clean `make signoff
THREADS=8 CPUS=0-7` of commit deb11f0). In run `release_4`, routing with
its antenna repair took about 50 minutes, the
ECOs about 55, sign-off about 25 and the project's checks about 25. The
flow's result can differ with the thread count, so give `THREADS`
with every run that is compared with another. Note that
`make signoff` calls `make views` and the power targets again, which
rebuild the ECO stages and the GDS when an ECO script is newer than their
databases: change no flow script while it runs.
