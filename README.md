# Fling-AMB

Fling-AMB is the buffer chip of one SDRAM module in a daisy chain of eight.
It repeats link frames in both directions, takes the frames addressed to its
own module, drives two ranks of x8 SDR SDRAM, and returns read data in empty
northbound frames at a programmed latency. The design is one flat chip in
IHP SG13G2 with its pad ring (94 pads), eight two-port SRAM macros and a
137.5 MHz core.

![Routed design](doc/layout_final.png)

The picture, drawn by flow/layout_image.py in the final stage, is the final
layout of run `release_10`, the run of record of release 1.1
(runs/final_8.rst): the die with its pad ring on the left, and the core
enlarged on the right, with the SRAM macros and each cell coloured by its
unit. Supply straps and wires are not drawn, and filler cells are pale grey.

## Status

The design is not signed off. The hand-off is release 1.2.1 (commit
911c1b4, base run `release_16`, ECO run `eco1_9`; runs/final_12.rst), one
clean `make signoff-eco1 THREADS=8 CPUS=0-7 SIGNOFF_ARGS=--record`: SIGNOFF
OPEN for the base (26 groups passed) and for the ECO (27 groups passed),
each open only on the base's rows: the `dram_dq` read-setup `tool:` rows
and the `dram_dq` pad load (review finding P4), with the power ratios in
the project's rows. Main after it adds the gate-level `counters` run
(`make eco1-gate-counters`, also part of `make signoff-eco1`) and a lost
write-back in the drop state to the `counters` run (39b5d9f), and the
records.

Release 1.2.1 is release 1.2's functional ECO of the error counters on the
layout of release 1.1.1 (*Fling-AMB specification*, Error counters): a
write with bit 16 set subtracts the value from the counter and stops at
zero, an event in a write's cycle counts, and the version field reads
0x02. The change is in `eco/` as patches; only the new logic is placed and
routed, and the placement, clock tree, scan chains and top-metal wiring of
release 1.1.1 stay. Release 1.2 missed setup at six counter registers by up
to 0.030 ns; in 1.2.1 the ECO repairs the new logic before its route to
0.9 ns of margin and draws the patch's gates back after legalization
(`improve_placement`), so that 0.61 ns is left on placement estimates, of
which the route takes 0.4 ns: the counters meet setup by +0.217 ns at the
slow corner (125 C, 1.08 V).

| item | result | run, commit |
|---|---|---|
| patched bench (`make eco1-bench`) | 13 of 13 runs, the `counters` run with a busy slot in the cycle of three subtractions and three clears | `eco1_9`, 911c1b4 |
| locked bench on the patched RTL (`make eco1-bench-locked`) | fails exactly the version-field checks, as listed (11 runs) | `eco1_9`, 911c1b4 |
| changed registers (`flow/eco_diff.py`) | exactly the 176 counter bits and 2 version payload bits; no clock gate enable | `eco1_9`, 911c1b4 |
| ECO cells | 2,034 patch cells, 322 repair cells, 4 diodes (2,356 added by sign-off's count, at most 2,600); 564 base cells removed; 0 start cells moved or resized; 3,144 nets rerouted (sign-off's count 3,702, at most 4,650) | `eco1_9`, 911c1b4 |
| ECO sign-off (`make eco1-signoff`) | SIGNOFF OPEN: `frozen`, `equiv`, `rtl`, `gatesim` (24 of 24), `bench`, `coverage`, `mutants` (28 of 30, 20 of 20), `drc`, `lvs`, `routing`, `power`, `ir`, `goals` and the rest pass; `slack` and `electrical` open on the base's `dram_dq` rows only | `eco1_9`, 911c1b4 |
| setup after the ECO | every register path met in every mode: +0.217 ns slow (the counters), +2.551 ns fast, +2.157 ns typical | `eco1_9`, 911c1b4 |
| hold after the ECO | +0.032 ns at worst (func and bist, fast corner) | `eco1_9`, 911c1b4 |
| project checks on the ECO database (`make eco1-checks`) | insertion 2.107 to 3.413 ns, pass-through 7.92 and 9.05 cycles, read path, four-state, scan flush, utilization 58.86%, scan IR and workload IR pass; the power ratios miss, as in the base | `eco1_9`, 911c1b4 |
| power after the ECO | idle 3.403, quarter 5.137, full load 8.978 mW: 37.9% and 57.2% (base 3.392, 5.121, 8.950 mW) | `eco1_9`, 911c1b4 |
| gate-level `counters` run (`make eco1-gate-counters`) | pass on the final ECO netlist in 760 s; 25 failed checks on the base's netlist | scratch clone of 39b5d9f on `eco1_9`'s database |
| views and pin list of the ECO database | 13 of 13 views; doc/pins.rst from `eco1_9` | `eco1_9`, 911c1b4 |
| base run | the figures of `release_11` and `release_14`: setup -4.604 ns at the `dram_dq` read inputs only, hold +0.031 ns, 19,611 cells; stage outputs equal to `release_14`'s but `4_2_cts_func.odb` | `release_16`, 911c1b4 |

![ECO layout](doc/layout_eco1.png)

The picture (flow/eco1_image.py, from the GDS of run `eco1_9`) is the
final layout of release 1.2.1: the patch cells in red, repair cells in
orange, the cells of `config_regs` that stay in lilac and the removed cells
as outlines.

The ECO's route still differs byte for byte from run to run on an equal
base, but with the margin before it the counters' slack after the route
was +0.199 ns in both `eco1_9` and the trial `eco1_11`, against -0.531 ns
in every run of release 1.2's scripts; the fix step after the route now
changes a few cells or none (runs/final_12.rst).

Release 1.1 and 1.1.1 came before. The latest full record of the base alone is of release 1.1 (*Releases*,
below): run `release_10`, one clean `make signoff` of commit 2e15a68, gives
SIGNOFF OPEN with only the `dram_dq` read-setup `tool:` rows and the
`dram_dq` pad load (review finding P4) open, as release 1.0.1 did, and the
power ratios unmet (`make power-budget`).

Release 1.1 holds the power-recovery change of the clock structure
(*Fling-AMB specification*, Floorplan and clocking, and Power). The
repeat, merge and frame-check registers and the scheduler's tick group run
on `repeat_clk`, a half-rate root gate beside `u_half_gate`; the deframer
folds each UI into its CRC and loads no register for an idle frame; the
`dram_rclk` domain is gated at its root while no read is expected; and the
tree stage builds the core clock tree by hand with every root gate beside
the root buffer, so that at idle the full-rate tree ends there. Each part
of the RTL change left the chip's pins cycle-identical in every bench run
against the RTL before it, and the whole passes every run with the same
figures. On the final netlist idle draws 37.9% and quarter load 57.2% of
full load (3.392, 5.120 and 8.948 mW), against 42.7% and 61.0% in release
1.0.1 and the specification's 20% and 45%.

Its ECO stages hold the port registers to sign-off's port skew, which
takes the mean over all of a clock's registers (runs/final_8.rst): run
`release_7` had missed it on `half_clk` and `dram_rclk` because the ECOs
took the mean of the port registers alone. Run `release_8` showed that the
root gates now sit in their rows' orientation (grid, routing, ir, drc and
lvs pass) and missed hold in shift by 0.0004 ns at one receive input after
the later ECO stages re-routed a shared net.

Main after release 1.1 adds one flow stage, `flow/eco_mend.tcl` (commit
4b3ab76): after the read stage it times every mode at the slow and fast
corners alone and puts a delay cell where hold is under 0.03 ns. Tried on
the read stage's database of run `release_8`, it put six delay cells in
shift at the slow corner, none elsewhere, and left +0.031 ns there. Its
full run `release_11` (one clean `make signoff` of 4b3ab76) gives SIGNOFF
OPEN with the same open items as release 1.1: the stage put two delay
cells in shift at the slow corner and none in func or bist, hold is met
everywhere with +0.031 ns at worst (shift, slow corner), and every other
figure is within a few picoseconds and microwatts of release 1.1's (idle
3.392, quarter 5.121 and full load 8.950 mW; runs/final_8.rst). Main's
flow is that of run `release_11`, recorded as release 1.1.1, which is the
base of release 1.2.

Release 1.1, run `release_10` at 2e15a68 (runs/final_8.rst; the trial
tree in runs/power_recovery_trial.rst):

| target | limit | measured | run, commit |
|---|---|---|---|
| full-load throughput (`read_return_cycles`) | 24 core cycles | 24 | sign-off bench, `release_10`, 2e15a68 |
| pass-through, RTL pin to pin (`sb_pass_cycles`, `nb_pass_cycles`) | 10 core cycles (RTL held to 9) | 6.94 and 8.03 | `release_10`, 2e15a68 |
| pass-through with pad and clock delays from timing | 10 core cycles | 7.92 southbound, 9.05 northbound at the testbench's start phase; 9.92 northbound at the worst start phase (8.9 cycles of RTL and the 7.40 ns output; *Fling-AMB specification*, Pass-through latency) | `make check-pass-latency`, `release_10`, 2e15a68 |
| bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; 99.2% lines, 98.6% branches; 28 of 30 and 20 of 20 | `release_10`, 2e15a68 |
| gate-level runs (synthesized and final netlist, four starts each) | every run passes | 24 of 24, `modes` and memory BIST included | `release_10`, 2e15a68 |
| clocks that must stop at idle | no edge in the idle window | none runs; the scheduler gate 390 edges for 270 refresh ticks and 8 refreshes | `make check-idle-clocks` on the locked RTL of releases 1.1 and 1.1.1 (unchanged since 60f1921), run again at 159a04a |
| setup slack, every mode, slow and typical corner | 0 | every register path met (worst +0.325 ns at the slow corner); the eight `dram_dq` read inputs miss by up to 4.62 ns at the slow corner and 0.312 ns at the typical corner under the tool's port model (`tool:`); +4.181 ns with the SDRAM's own edge (`make check-read-path`) | `release_10`, 2e15a68 |
| hold slack, every mode and corner | 0 | met everywhere: worst +0.016 ns (shift, slow corner), +0.043 ns at the fast corner; read data +0.393 ns with the SDRAM's edge | `release_10`, 2e15a68 |
| recovery, removal, gating, pulse width | 0 | met in every mode and corner | `release_10`, 2e15a68 |
| clock-pin slew at the typical corner | 150 ps | 119 ps | `release_10`, 2e15a68 |
| port-register skew | 0.5 ns (macros 3%) | `half_clk` 0.347 ns, `dram_rclk` 0.266 ns, `nb_rx_clk` 0.331 ns, `sb_rx_clk` 0.431 ns at the slow corner; `scan_clk` 1.143 ns against 1.5 ns in shift | `release_10`, 2e15a68 |
| slew, capacitance, fanout | Liberty's and the constraints' | every pin within its limits but the `dram_dq` pad pins, which carry 10.36 to 10.39 pF against the kit's 10 pF and load the board's driver model with the same (open) | `release_10`, 2e15a68 |
| cells | 13,500 planned, at most 27,000 | 12,801 logic cells, 13,630 with buffers, from synthesis; 19,607 placed cells; 2,950 registers | `release_10`, 2e15a68 |
| utilization of the core region | 53% | 52.85% at floorplan; 57.94% after repair, tree and ECO cells | `release_10`, 2e15a68 |
| die area | at most 10,562,500 um2 | 10,562,500 um2 (3250 um square) | `release_10`, 2e15a68 |
| core clock insertion, pad to every sink, slow corner | 3.5 ns | 2.078 to 3.419 ns rising sinks, 2.306 to 2.424 ns falling sinks | `make insertion`, `release_10`, 2e15a68 |
| idle core power over full load | 20% (19% budgeted) | 37.9%: 3.392 mW against 8.948 mW (open; 42.7% in release 1.0.1) | `make power-budget` on the final netlist with extracted parasitics, `release_10`, 2e15a68 |
| quarter load power over full load | 45% | 57.2%: 5.120 mW; access increment 0.311 (open; 61.0% in release 1.0.1) | same |
| static IR drop at workload power | 1.6% | 0.078% (0.934 mV) | sign-off, `release_10`, 2e15a68 |
| static IR drop of each workload at 1.25 times its power | 2% | 0.28% `VDD` and 0.35% `VSS` at full load (11.1 mW on the grid); idle and quarter lower | `make workload-ir`, `release_10`, 2e15a68 |
| static IR drop in scan shift | 2% | 0.136% `VDD`, 0.113% `VSS` (9.96 mW of core power in shift) | `make scan-ir`, `release_10`, 2e15a68 |
| scan flush of every chain | pass | pass, 8 chains of 368 or 369 flops, 53,232 checks | `make scan-flush`, `release_10`, 2e15a68 |
| four-state run of the netlist after reset | no unknown output | every output known from cycle 4, one cycle after `rst_n` went low | `make check-four-state`, `release_10`, 2e15a68 |
| hand-off views against the database | every view present, 94 pads | 13 of 13 views present and agreeing with the database | `make views`, `release_10`, 2e15a68 |
| DRC | clean | 0 markers | `release_10`, 2e15a68 |
| LVS, supply grid | clean, one piece | pass | `release_10`, 2e15a68 |
| antennas | none | none | `release_10`, 2e15a68 |

Release 1.0.1 (runs `release_4` and `release_4_repeat`, c6fb715) is
recorded in runs/final_5.rst.

### Closed

- Sign-off of run `release_10` (record at 2e15a68): design, size,
  structure, placement, antenna, grid, crossings, parasitics, corners,
  macros, equiv, bench, constrained, sdc, exceptions, coverage, routing,
  power, lvs, ir, gatesim, mutants, rtl, drc, clocks and goals pass;
  `runs/signoff.csv` holds the recorded figures. lock is not applicable in
  a clone without the lock's folder; `signoff lock` passes in the project's
  own checkout.
- Setup of every register path in every mode at every corner (worst
  +0.325 ns at the slow corner).
- Hold in every mode at every corner (worst +0.016 ns, shift at the slow
  corner).
- Port skew of every clock: the ECO's port-skew step measures it as
  sign-off does, over all of a clock's registers, and brings late port
  registers earlier by moving a cell's clock input up past buffers
  (`half_clk` 0.513 and `dram_rclk` 0.533 ns in run `release_7`, 0.347 and
  0.266 ns in run `release_10`).
- The root gates sit in their rows' orientation, and the tree and final
  stages check every cell's orientation (`check_row_orientation`); grid,
  routing, ir, drc and lvs pass (runs `release_8`, `release_9` and
  `release_10`; 585 DRC markers and a `VDD`-`VSS` short in run
  `release_7`).
- Pass-through with pad and clock delays: 7.92 cycles southbound and 9.05
  northbound. The receive ECO stage aims the flops that sample the receive
  domains 0.25 ns after the receive clocks at their capture flops.
- The read data with the SDRAM's own edge: hold +0.393 ns at the slow
  corner and +0.777 ns at the fast corner, setup +4.181 and +5.618 ns
  (`make check-read-path`).
- The read-data setup rows are `tool:` rows: only the eight `dram_dq` read
  inputs fail the slow and typical corners' setup items, under the tool's
  one-driver model of a bidirectional port, and the read path with the
  SDRAM's own edge stands in. They were tried again in runs `release_4`,
  `release_7`, `release_10` and, with signoff 1.6d, `release_14`, and fail as before (`release_10`: the eight
  inputs by up to 4.62 ns at the slow corner and 0.312 ns at the typical
  corner).
- The board model, the output and bidirectional pads held to their tables,
  the gate-level run `modes`, the read capture clocked only for read beats,
  the branch-gate enables, the power breakdown by branch, the hand-off
  views, the pin list (doc/pins.rst) and the integration notes
  (doc/integration.rst, now at run `release_10`).
- Mutant survivors 27, 98 and 104 are caught by checks of the bench, and 93
  (`wbuf_read` stuck at 1) by the collision check of the bench's SRAM model
  (`tb/sram_2p_model.sv`). That check flags a write and another access of
  one macro address at the same clock edge, which the write-data buffer row
  of *Fling-AMB interface*, Shared resources, rules out. With the mutant
  applied it stops 10 of the 12 runs.
- The Liberty views are written without the board's driver: each corner's
  view takes the driver's edge at that corner as the input transition, so
  the arcs from input clocks no longer carry the driver's delay (0.127 to
  0.145 ns less at the slow corner, run `release_4`). The views model the
  forwarded clocks as outputs on the falling edge of `core_clk`, and the
  views check fails on an arc from a port that is not an input and on any
  value that is not finite (runs/views.rst). Each view is written in a
  session of its own corner.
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
  S1 to S5 of its implementation are in doc/design_review.rst, each with the
  run or test that covers it.
- Continuous integration (`.ci/run`) passes on a clean clone.

### Open

- The ECO's margin before its route (0.9 ns of repair, 0.4 ns kept after
  legalization) is sized on one base (`release_14`'s, equal to
  `release_16`'s from the tree on); release 1.2's counters missed by up to
  0.030 ns (run `eco1_7`) with the old margin (runs/final_11.rst).
- A saturated counter with an event in a write's cycle is not tested by
  any bench run: only the busy-slot counter's events can be put in a
  write's cycle, and saturating it takes 65,535 busy slots, each with an
  SDRAM read. The final bench check that the busy slot meets the write
  after the link move was never seen to fail.
- The `counters` run is a sign-off extra bench, so sign-off's gate-level
  runs do not include it. `make eco1-gate-counters` runs it on a netlist
  of the final ECO database (pass on run `eco1_9`'s in 760 s and on
  `eco1_7`'s in 741 s; 25 failed checks on the base's final netlist), and
  `make signoff-eco1` runs it after the ECO's checks from 39b5d9f on;
  release 1.2.1's own run (911c1b4) did not.
- A write-back that reaches a module in the drop state is lost, and the
  host learns it only from a read after the resynchronization
  (*Fling-AMB specification*, Error counters). The `counters` run sends a
  write-back of 0xFFF0 and a read in the drop state, and checks that the
  read goes unanswered and the counter still reads 0xFFF0 after the
  resynchronization (39b5d9f, after release 1.2.1). Seen to fail with
  configuration writes taken in the drop state (6 failed checks) and with
  reads answered in it (1).
- Stage by stage, `release_14` and `release_15` (one flow, CPUs 0-7 and
  7-14) are equal in all 78 stage outputs; `release_13` of the same flow
  differs from them only in the tree's functional and shift hold databases
  and is equal again from the BIST hold stage on, for a cause not traced;
  `release_16` differs from `release_14` only in the tree's functional
  hold database. The ECO's apply step is equal between runs up to its
  route and parts there (`eco1_2` and `eco1_7`; `eco1_9` and `eco1_11`,
  runs/final_11.rst and runs/final_12.rst; earlier repeats in
  runs/determinism.rst).
- The `dram_dq` pad pins carry 10.36 to 10.39 pF against the 10 pF to
  which the kit's bidirectional pads are characterized (review finding P4),
  and load the board's driver model with the same.
- The read-data setup under the tool's port model (`tool:` rows, above).
- The power ratios: idle 37.9% and quarter load 57.2% of full load in
  release 1.1 (3.392, 5.120 and 8.948 mW, final netlist of run
  `release_10` with extracted parasitics) and in release 1.2.1 (3.403,
  5.137 and 8.978 mW, run `eco1_9`), against 20% and 45%; 42.7% and
  61.0% in release 1.0.1. Four attempts are behind these figures: unit
  gating; the branch gates at the root of the tree
  (runs/power_tree_trial.rst); the refresh timers on a gate of their own
  (runs/power_refresh_gate_trial.rst); and the power-recovery structure
  (runs/power_recovery_trial.rst). The floor is set by the receive units,
  which keep their rate: with the rows that keep their rate they draw more
  than the idle limit that the smaller access power of the new tree allows
  (*Fling-AMB specification*, Power).
- The hold stages repair one mode after another, and a later stage's
  edits and routes move the paths of the modes before it (run `release_8`:
  -0.0004 ns in shift at the slow corner). Release 1.1 has no stage that
  checks every mode after the last edit; main's `flow/eco_mend.tcl` does
  (run `release_11`: +0.031 ns, *Status*), but no release has it yet.
- The southbound receive clock's port skew is 0.431 ns against 0.5 ns, and
  the ECO's port-skew step cannot move its leaves, whose net above is a
  clock gate's output.
- The tree stage adds delay cells on branches that run at idle (design
  review finding S3), the receive ECO stage puts 97 cells on receive clocks
  that run at idle, and the floorplan guide that would place the always-on
  logic along the link band was not tried.
- The review finding R1 (the beat-0 capture margin at tRCD 1 is counted,
  not run, because the SDRAM model rejects tRCD 1 at this clock).
- The mutant that loads the northbound retrain hold with 3 instead of 7
  (sign-off's survivor 5 in run `release_10`). No run within the
  specification tells it apart: the receive domain is released 3.0 to
  3.9 UI after the stop instead of 5.0 to 5.9 UI, and the first training
  pattern arrives 9.0 to 9.9 UI after it, so both designs reach the same
  state at that pattern. A sweep of the `retrain` run over eight receive
  phases gave identical outputs. Only input outside the protocol (frames
  moved by five UI or more against the retained boundary, or a second
  retrain inside the hold) would show it, and the tool's proof left it
  undecided.
- `make signoff` ends with status 2 while any project check misses: in run
  `release_10` the power budget.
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
| 1.1 | 2e15a68 | `release_10` | SIGNOFF OPEN | the power-recovery clock structure (idle 37.9% and quarter load 57.2% of full load, against 42.7% and 61.0%), root gates in their rows' orientation, port skew held as sign-off measures it; the same open items as 1.0.1 |
| 1.1.1 | 4b3ab76 | `release_11` | SIGNOFF OPEN | the RTL and constraints of 1.1 with the last hold stage (`flow/eco_mend.tcl`), which times every mode at each corner alone after the last edit: hold +0.031 ns at worst (shift, slow corner); the same open items as 1.1 |
| 1.2 | 1caa1eb | `release_14` (base), `eco1_7` (ECO) | SIGNOFF OPEN (base), SIGNOFF OPEN (ECO) | the error counters' ECO on the layout of 1.1.1: a write with bit 16 set subtracts, an event in a write's cycle counts, version 0x02; 2,034 patch and 312 repair cells, none of the start cells moved; open: six counter registers miss setup by up to 0.030 ns at the slow corner, with the open items of 1.1.1 |
| 1.2.1 | 911c1b4 | `release_16` (base), `eco1_9` (ECO) | SIGNOFF OPEN (base), SIGNOFF OPEN (ECO) | the ECO of 1.2 with 0.9 ns of repair margin before its route and `improve_placement` after each legalization: the counters meet setup by +0.217 ns, every register path is met, 2,034 patch and 322 repair cells, none of the start cells moved; open: only the open items of 1.1.1 (the `dram_dq` `tool:` rows, the pad load and the power ratios) |

Git tags are not carried with the repository, so this table is the record
of each release. A release is the layout and hand-off of its run of record:
the GDS with seal ring and fill, the views of `make views`, the pin list
(doc/pins.rst) and the integration notes (doc/integration.rst). No release
is signed off. `signoff run --release` was not run, because nothing may be
open for it, and every miss of a release stands with its figure and cause
in `signoff/pending` at its commit. Those of 1.2.1 are listed under *Open*
above. Release 1.2.1 fails no item that release 1.1.1 passed; release 1.2
failed only the setup of its own new logic; release 1.1 fails no item that
release 1.0.1 passed.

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
| `eco/` | the functional ECO of release 1.2 as patches of the frozen RTL, bench and reference model |
| `runs/` | the table of runs (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`, written by `signoff run --record`) and a record of each run that decided something |

## Use

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` with
OpenROAD-flow-scripts' platform in `$FLOW_HOME`, and the sign-off command
`signoff`, which is the project's sign-off and which the project needs.
The Murphi models need the Debian package rumur.

| command | what it does |
|---|---|
| `make test` | the continuous-integration checks, as `.ci/run` calls them: lock, design, bench, coverage and mutants, the idle clock check, design and bench of the ECO's patched copy, the flow through placement with its floorplan check, and the early sign-off |
| `make bench` | builds the testbench in Verilator and runs every run |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `route`, `eco`, `final` | the flow, one database per stage under `build/flow/` (`FLOW_DIR` moves it); `eco` runs the timing ECOs on the routed database at sign-off's corners and RC |
| `make signoff` | the whole design to GDS, `signoff run` on every group, and the project's checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make insertion`, `scan-flush`, `scan-ir`, `power-budget`, `project-checks` | the project's own checks: clock insertion, scan flush, IR drop in scan shift, power by unit, utilization, pass-through with pad delays, four-state run, and the read path with the SDRAM's own edge (`check-read-path`) |
| `make power-breakdown`, `workload-ir` | core power by clock branch, and the static IR drop of each workload at 1.25 times its power |
| `make check-idle-clocks`, `check-idle-clocks-mutant` | the edges of the gated clocks that must stop at idle, counted over the `idle` run's idle window, with a FAIL for one that runs there (`runs/idle_clocks.rst`), and the same check required to fail on a copy of `dram_io` with the return clock gate held open; each builds its own bench, 4 min 31 s to 5 min 16 s at `THREADS=2`, and the first is part of CI |
| `make views`, `pin-list` | the hand-off views under `build/views/` with their check against the database, and the pin list `doc/pins.rst` |
| `make route-resume` | detailed routing from the saved global route, after the global-route timing gate has stopped `make route` |
| `make eco1-sources`, `eco1-synth` | the frozen sources with every patch of `eco/` applied, in `build/eco1/src`, and their synthesis with the base's script (`build/eco1/synth/1_synth.v`) |
| `make eco1-bench`, `eco1-bench-locked` | the patched bench (13 runs, with `counters`) on the patched RTL, and the locked bench on the patched RTL, which must fail exactly the listed checks (the version field) |
| `make eco1-patch` | `flow/eco_diff.py`: every register's next state of the base's and the new netlist compared by output net, a stop unless exactly the 176 counter bits and the version payload bits changed, and the patch of `config_regs` (`build/eco1/patch.json`) |
| `make eco1-stage` | the ECO on the base's final database: apply, place, route, repair, the base's last hold stage over every mode and corner, fill and GDS, timing of every mode at each corner before and after, and the picture with the ECO's cells marked (`build/eco1/flow`) |
| `make eco1-signoff`, `eco1-checks`, `eco1-views` | `signoff run` of `signoff/amb_chip_eco1.toml`, the project's checks on the ECO's database, and its hand-off views |
| `make eco1-gate-counters` | the patched bench's `counters` run on a netlist of the final ECO database (`ECO1_GATE_ODB` names another), with the power runs' gate-level build; about 12 min of simulation |
| `make signoff-eco1` | `make signoff` of the base, then the ECO, its sign-off, its benches, checks and views, and the gate-level counters run |
| `python3 flow/stage_checksums.py write build/flow` | a checksum of every stage output of a run, and `compare A B` names the first stage at which two runs part |
| `make model` | the Murphi models (outside CI) |
| `make image` | the layout picture of the placed design |

`build/` holds every generated file. One clean `make signoff-eco1
THREADS=8 CPUS=0-7` took 3 h 17 min (run `release_16` with `eco1_9`,
release 1.2.1, with trials and CI on the other cores) and 4 h 0 min (run
`release_14` with `eco1_7`, release 1.2, with a second such run on the
other cores for most of it); the gate-level counters run that main adds
to it takes about 25 min more (its build and 13 min of simulation); run
`release_13` took 2 h 20 min of flow, sign-off and checks with ECO trials
on the remaining cores, and the ECO after it (`eco1_2`: stage, sign-off,
benches, checks and views) 1 h 14 min; run `release_12` took 2 h 23 min;
one clean run of 2e15a68 took 5 h 18 min on a 15-core machine with no
other job. A
whole `make signoff THREADS=8`
from a clean `build/` takes 2 h 31 min to 2 h 37 min on an otherwise idle
15-core machine (runs `release_4_repeat` and `release_4`), 2 h 13 min to
2 h 57 min with other jobs on the remaining cores (runs `release_9` and
`release_7`), and up to
4 h 36 min when other jobs share the machine (a clean `make signoff
THREADS=8 CPUS=0-7` of commit deb11f0). In run `release_4`, routing with
its antenna repair took about 50 minutes, the
ECOs about 55, sign-off about 25 and the project's checks about 25. The
flow's result can differ with the thread count, so give `THREADS`
with every run that is compared with another. Note that
`make signoff` calls `make views` and the power targets again, which
rebuild the ECO stages and the GDS when an ECO script is newer than their
databases: change no flow script while it runs.
