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

The design is not signed off. The latest release is 1.0.1 (*Releases*,
below), whose run `release_4_repeat` gives SIGNOFF OPEN with only the
`dram_dq` read-setup `tool:` rows, the `dram_dq` pad load (review finding
P4) and the power ratios open. The first table below gives that release.

Main holds the power-recovery change of the clock structure since then
(*Fling-AMB specification*, Floorplan and clocking, and Power). The
repeat, merge and frame-check registers and the scheduler's tick group run
on `repeat_clk`, a half-rate root gate beside `u_half_gate`; the deframer
folds each UI into its CRC and loads no register for an idle frame; the
`dram_rclk` domain is gated at its root while no read is expected; and the
tree stage builds the core clock tree by hand with every root gate beside
the root buffer, so that at idle the full-rate tree ends there. Each part
of the RTL change left the chip's pins cycle-identical in every bench run
against the RTL before it, and the whole passes every run with the same
figures.

The change is not released. Its full run `release_7` (one clean `make
signoff` of d2ea470, runs/final_7.rst) reached GDS and sign-off with every
register path met in every mode and corner, northbound pass-through with
pad and clock delays at 9.06 cycles and the receive clocks' port skew met,
and gave SIGNOFF FAIL: the tree stage had placed eight of the root gates
in rows of the other orientation, which shorts `VDD` to `VSS` on Metal1
and cuts their supply pins off (grid, routing, ir, drc and lvs fail), a
crossing entry still named the return hold in BIST (crossings), and the
port skew of `half_clk` (0.513 ns) and `dram_rclk` (0.533 ns) misses the
0.5 ns that release 1.0.1 met (clocks). Commit 5cee9d7 places the root
gates in their rows' orientation, checks every cell's orientation at the
tree and final stages, and corrects the crossing entry; these were checked
on the tree stage and the crossings of that run, but no full run has
been made with them yet. The causes of the two port-skew misses are
not found. On its final netlist idle draws 37.6% and quarter load 57.0% of
full load (3.357, 5.090 and 8.928 mW; 42.7% and 61.0% in release 1.0.1),
against 20% and 45%. Release 1.1 waits for a clean `make signoff` with no
item of 1.0.1 failing.

Before it, run `release_6` (runs/final_6.rst) stopped in the ECOs, with
northbound pass-through at 10.02 cycles: the ECO stages now leave good
receive leaves without far-load buffers, lift the early receive port
registers and aim the receive samplers after the capture clock in a stage
of their own (`flow/eco_receive.tcl`), and open their incremental routes
with congestion allowed.

Release 1.0.1, runs `release_4` and `release_4_repeat`, which built identical
databases (runs/final_5.rst):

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

Main, the power-recovery change, run `release_7` at d2ea470
(runs/final_7.rst; the trial tree in runs/power_recovery_trial.rst):

| target | limit | measured | run, commit |
|---|---|---|---|
| full-load throughput (`read_return_cycles`) | 24 core cycles | 24 | sign-off bench, `release_7`, d2ea470 |
| pass-through, RTL pin to pin (`sb_pass_cycles`, `nb_pass_cycles`) | 10 core cycles (RTL held to 9) | 6.94 and 8.03, as before | `release_7`, d2ea470 |
| pass-through with pad and clock delays from timing | 10 core cycles | 7.91 southbound, 9.06 northbound (10.02 in run `release_6`) | `make check-pass-latency`, `release_7`, d2ea470 |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; 99.2% lines, 98.6% branches; 28 of 30 and 20 of 20 | `release_7`, d2ea470 |
| gate-level runs (synthesized and final netlist) | every run passes | 24 of 24, `modes` and memory BIST included | `release_7`, d2ea470 |
| clocks that must stop at idle | no edge in the idle window | none runs; the scheduler gate 390 edges for 270 refresh ticks and 8 refreshes | `make check-idle-clocks`, 60f1921 |
| setup slack, every mode, slow and typical corner | 0 | every register path met; the eight `dram_dq` read inputs miss by up to 4.74 ns at the slow corner and 0.384 ns at the typical corner under the tool's port model (`tool:`) | `release_7`, d2ea470 |
| hold slack, every mode and corner | 0 | met everywhere, worst +0.047 ns (fast corner) | `release_7`, d2ea470 |
| clock-pin slew at the typical corner | 150 ps | 116 ps | `release_7`, d2ea470 |
| port-register skew | 0.5 ns (macros 3%) | receive clocks 0.321 ns northbound (0.93 ns before the ECO changes) and 0.426 ns southbound; `half_clk` 0.513 ns and `dram_rclk` 0.533 ns at the slow corner (open) | `release_7`, d2ea470 |
| slew, capacitance, fanout | Liberty's and the constraints' | every pin within its limits but the `dram_dq` pad pins (10.36 to 10.39 pF, open as before) | `release_7`, d2ea470 |
| cells | 13,500 planned, at most 27,000 | 12,822 without buffers and 734 buffers from synthesis (sign-off counts 13,630); 19,694 placed cells | `release_7`, d2ea470 |
| utilization of the core region | 53% | 52.85% at floorplan; 57.97% after repair, tree and ECO cells | `release_7`, d2ea470 |
| core clock insertion, pad to every sink, slow corner | 3.5 ns | 2.056 to 3.418 ns rising sinks, 2.214 to 2.327 ns falling sinks | `make insertion`, `release_7`, d2ea470 |
| idle core power over full load | 20% (19% budgeted) | 37.6%: 3.357 mW against 8.928 mW (open; 42.7% in release 1.0.1) | `make power-budget` on the final netlist with extracted parasitics, `release_7`, d2ea470 |
| quarter load power over full load | 45% | 57.0%: 5.090 mW; access increment 0.311 (open; 61.0% in release 1.0.1) | same |
| scan flush, four-state run, hand-off views | pass | scan flush 53,232 checks; every output known from cycle 4; views check passed | `release_7`, d2ea470 |
| DRC, LVS, supply grid, IR drop | clean, one piece | fail: 585 DRC markers on 13 front-end rules, one `VDD`-`VSS` short on Metal1 and 136 supply pins cut off, all at eight root gates placed in rows of the other orientation; IR drop and the scan-shift IR not computed (supply not in one piece). Fixed at 5cee9d7, not yet run | `release_7`, d2ea470 |
| antennas | none | none | `release_7`, d2ea470 |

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
  SDRAM's own edge stands in. They were tried again in runs `release_4`
  and `release_7` and fail as before (`release_7`: the eight inputs by up to
  4.74 ns at the slow corner and 0.384 ns at the typical corner).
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
- The Liberty views are written without the board's driver: each corner's
  view takes the driver's edge at that corner as the input transition, so
  the arcs from input clocks no longer carry the driver's delay (0.127 to
  0.145 ns less at the slow corner). The INF arc of the earlier trial came
  from the forwarded clocks: a clock generated on an output port becomes an
  arc from the port to itself, and the timing model fills the transition
  that the port never makes on an edge with an unset value (INF, or -17.88 ns
  on `dram_clk` in the release 1.0.1 views). The views now model the
  forwarded clocks as outputs on the falling edge of `core_clk`, and the
  views check fails on an arc from a port that is not an input and on any
  value that is not finite (runs/views.rst).
- The layout picture shows the core's cells by unit with the macros and the
  pad ring (flow/layout_image.py), drawn from the final database.
- The power-recovery structure on a trial tree: idle 2.423 mW against
  4.182 mW at the tree stage of release 1.0.1, insertion within 3.4 ns, no
  sink below more than two gates (runs/power_recovery_trial.rst), and the
  global-route gate met after weak drivers on failing paths are buffered
  there (-0.079 ns, -0.922 ns in run `release_5`).
- The return clock gate's enable held at 1 (sign-off's mutant survivor 15)
  changes no output, so no bench run can catch it. `make check-idle-clocks`
  counts the edges of every gated clock that must stop at idle and fails on
  that mutant (runs/idle_clocks.rst). Sign-off still counts it as a
  survivor.
- The design review's findings Q1 to Q5 of the power-recovery change and
  S1 to S4 of its implementation are in doc/design_review.rst, each with the
  run or test that covers it.
- On main (run `release_7`): northbound pass-through with pad and clock
  delays 9.06 cycles, the receive clocks' port skew (0.321 and 0.426 ns),
  every register path in every mode and corner, hold everywhere, insertion
  within 3.5 ns, gate-level runs, scan flush, the four-state run and the
  views check. The `half_clk` hold stage routes clean with congestion
  allowed in the ECOs' incremental routes (GRT-0116 in run `release_6`).
- Continuous integration (`.ci/run`) passes on a clean clone.

### Open

- The `dram_dq` pad pins carry 10.36 to 10.39 pF against the 10 pF to
  which the kit's bidirectional pads are characterized (review finding P4),
  and load the board's driver model with the same.
- The read-data setup under the tool's port model (`tool:` rows, above).
- The power ratios. Release 1.0.1 draws idle 42.7% and quarter load 61.0%
  of full load (5.13, 7.32 and 12.01 mW, final netlist), main 37.6% and
  57.0% (3.357, 5.090 and 8.928 mW on the final netlist of run
  `release_7` with extracted parasitics), against 20% and 45%. Four attempts are
  behind these figures: unit gating; the branch gates at the root of the
  tree (runs/power_tree_trial.rst); the refresh timers on a gate of their
  own (runs/power_refresh_gate_trial.rst); and the power-recovery structure
  (runs/power_recovery_trial.rst). The floor is set by the receive units,
  which keep their rate: with the rows that keep their rate they draw more
  than the idle limit that the smaller access power of the new tree allows
  (*Fling-AMB specification*, Power).
- Main's run `release_7` failed grid, routing, ir, drc and lvs at eight
  root gates placed in rows of the other orientation, and crossings at a
  stale name in the BIST reset entry. Both are corrected at 5cee9d7 and
  checked on the tree stage and on that run's netlist, but no full run has
  been made with them.
- Port skew of `half_clk` (0.513 ns, five `dram_io` pin registers late)
  and of `dram_rclk` (0.533 ns, its eight registers in two groups) at the
  slow corner in func and bist, run `release_7`, against 0.5 ns; release
  1.0.1 met both. The causes are not found (listed in `signoff/pending`).
- Release 1.1 is not made: it waits for one clean `make signoff` of main
  that fails no item that release 1.0.1 passed.
- The tree stage adds delay cells on branches that run at idle (design
  review finding S3), and the floorplan guide that would place the
  always-on logic along the link band was not tried.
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
*Open* above. The power-recovery change on main is not a release: its run
`release_6` did not reach sign-off, and its run `release_7` (d2ea470) gave
SIGNOFF FAIL (*Status*). Release 1.1 waits for a clean `make signoff` of
main with every item of 1.0.1 still met.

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
15-core machine (runs `release_4_repeat` and `release_4`), 2 h 57 min
for run `release_7` with other jobs on the remaining cores, and up to
4 h 36 min when other jobs share the machine (a clean `make signoff
THREADS=8 CPUS=0-7` of commit deb11f0). In run `release_4`, routing with
its antenna repair took about 50 minutes, the
ECOs about 55, sign-off about 25 and the project's checks about 25. The
flow's result can differ with the thread count, so give `THREADS`
with every run that is compared with another. Note that
`make signoff` calls `make views` and the power targets again, which
rebuild the ECO stages and the GDS when an ECO script is newer than their
databases: change no flow script while it runs.
