# Fling-AMB

Fling-AMB is the buffer chip of one SDRAM module in a daisy chain of eight.
It repeats link frames in both directions, takes the frames addressed to its
own module, drives two ranks of x8 SDR SDRAM, and returns read data in empty
northbound frames at a programmed latency. The design is one flat chip in
IHP SG13G2 with its pad ring (94 pads), eight two-port SRAM macros and a
137.5 MHz core.

![Routed design](doc/layout_final.png)

The picture, drawn by flow/layout_image.py in the final stage, is the final
layout of run `release_20`, the run of record of release 1.4.2
(runs/final_15.rst): the die with its pad ring on the left, and the core
enlarged on the right, with the SRAM macros and each cell coloured by its
unit. Supply straps and wires are not drawn, and filler cells are pale grey.

## Status

The design is not signed off. The hand-off is release 1.4.2, run
`release_20`, with SIGNOFF OPEN on the rows that were open before (the
`dram_dq` read-setup `tool:` rows, now at the typical corner too, and the
`dram_dq` pad load, review finding P4), and the power ratios in the
project's rows. Release 1.4.1 (1869a8a, run `release_19`) is the same RTL
and constraints; its GDS breaks the kit's antenna rule and TM2.bR, which
sign-off does not show.

Release 1.4.2 (run `release_20`, runs/final_15.rst) mends two faults of
release 1.4.1's GDS that sign-off does not show: two nets into `u_rdata_buf`
macros broke the kit's antenna rule (236 and 230 against 200, measured with
the metal and gates inside the macros), and the core rings stood 4 um apart
on TopMetal2 against TM2.bR's 5 um beside a wide line. Each macro input and
each gate that a macro output drives now gets a diode beside it
(`flow/macro_diodes.tcl`), the rings stand 5 um apart, and two project checks
of the final GDS (`make layout-rules`) measure both rules. On `release_20`'s
final GDS, with fill and seal ring, the strict antenna check marks no gate
at the rule's 200 and TM2.bR has no marker. The diodes' placement moved two
sign-off items, which the ECO clock and mend stages now mend (999d9c6,
dcb23da): a clock leaf's far flops get a second buf_16, and a clock gate's
enable gets useful skew at the gate. `release_20` is `make signoff
THREADS=8 CPUS=7-14 SIGNOFF_ARGS=--record` on a clean clone of 291036b up to
the read ECO stage, continued on the same tree at dcb23da from the clock
stage (c6533c5, between the two, changes only a comment of
`flow/macro_diodes.tcl`, whose date was set back so that make kept the route
and ECO stages), with its records commit f11199e (which changes no script)
pulled before sign-off: SIGNOFF OPEN, 26 groups passed, slack and electrical open
only on the rows of the pending list. Every register path meets setup (worst
+0.119 ns at the slow corner), hold is met everywhere (+0.032 ns at worst),
and the clock slew is 128.75 ps at worst. The run is not one clean `make
signoff` of one commit. Its project checks pass but the power budget, and
`make signoff` ends with status 2 on that miss, as before; every figure of
the table below is `release_20`'s (stage checksums in
runs/release_20.checksums). CI passed on a clean
clone of f11199e with an empty HOME in 81 min, on seven cores beside that
run.

The design is the frozen RTL with the patches of `eco/`, which
`make sources` applies to a copy in `build/src`: the error counters of
release 1.2 (a write with bit 16 set subtracts, an event in a write's cycle
counts) and six mends (*Fling-AMB specification*, Write sequence numbers,
Return-path reset, Calibration, Timing, Initialization and Scheduling):

- A queued write keeps a data mark once its data is in, so it is issued with
  its own data however many channel writes pass it, for example while the
  module initializes. A write-data frame that falls on the entry of a
  waiting marked write is not stored.
- A return-path reset is asserted on a `dram_rclk` edge, so it changes no
  read-return entry but that of a read in flight.
- Calibration times the round trip, and after one of more than one SDRAM
  cycle a WRITE follows a READ one cycle later, so return-clock delays up to
  26 ns work. Read latency 11 stays enough with CL 2 and 3 up to one cycle
  of delay; beyond it CL 3 needs 12 (*Sizes and margins*, Read latency).
- A `t_rp` of 0 is taken as one cycle in the bank times.
- The power-up wait is 7,000 SDRAM cycles, 101.8 us at 7.27 ns.
- A read in second place passes a head write that waits for its data, if the
  read is of another bank, so that after a long round trip at CL 3 the queue
  still holds at most eight accesses at `QUEUE_DEPTH` 8 (*Fling-AMB
  specification*, Queue occupancy).

The version field reads 0x04. The layout is a new run of the patched design
from synthesis. The metal and cell ECO of releases 1.2 and 1.2.1
(`flow/eco1*.mk`, `flow/eco1_*.tcl`, `flow/eco_diff.py`,
`signoff/amb_chip_eco1.toml`) is outside the build and runs at 911c1b4.

Release 1.4.2, run `release_20` (N below):

| target | limit | measured | run, commit |
|---|---|---|---|
| full-load throughput (`read_return_cycles`) | 24 core cycles | 24, at `QUEUE_DEPTH` 8 and 24 | sign-off bench and `make bench-depths`, N |
| pass-through, RTL pin to pin (`sb_pass_cycles`, `nb_pass_cycles`) | 10 core cycles (RTL held to 9) | 6.94 and 8.03 | N |
| bench | every run passes | 12 of 12 sign-off runs and the 6 extra runs (`counters`, `init_writes`, `return_reset_load`, `long_return`, `precharge_zero`, `burst_refresh`), at `QUEUE_DEPTH` 8 and 24 | N |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.3% lines, 98.6% branches; 28 of 30 and 20 of 20 | N |
| gate-level runs (synthesized and final netlist, four starts each) | every run passes | 24 of 24; the 6 extra runs pass on the final netlist (`counters` in 921 s, the others in 7 to 37 s) | N |
| crossings | every crossing listed, with its structure | 16 of 16 entries; the return-path hold into the return reset synchronizer's first stage | N |
| setup slack, every mode, slow and typical corner | 0 | every register path met (worst +0.119 ns at the slow corner, `u_config_regs` to `u_cmd_queue`; the `u_wdata_buf` write gate's enable +0.161 ns); the `dram_dq` read inputs miss under the tool's port model (`tool:`) by up to 4.715 ns at the slow corner (eight) and 0.363 ns at the typical corner (six) | N |
| hold slack, every mode and corner | 0 | met everywhere: worst +0.032 ns (func and bist, at the fast and the slow corner) | N |
| clock slew | 150 ps | 128.75 ps at worst (typical corner) | N |
| slew, capacitance, fanout | Liberty's and the constraints' | every pin within its limits but the `dram_dq` pad pins, which carry 10.36 to 10.39 pF against the kit's 10 pF and load the board's driver model with the same (open) | N |
| cells | 13,500 planned, at most 27,000 | 14,902 logic cells, 15,928 with buffers, from synthesis; 25,280 placed cells, the 2,720 macro diodes among them; 2,987 registers | N |
| utilization of the core region | 53% | 59.31% after repair, tree, diode and ECO cells | N |
| die area | at most 10,562,500 um2 | 10,562,500 um2 (3250 um square) | N |
| idle core power over full load | 20% (19% budgeted) | 36.7%: 3.470 mW against 9.459 mW (open) | `make power-budget` on the final netlist with extracted parasitics, N (in a copy of its tree) |
| quarter load power over full load | 45% | 56.5%: 5.345 mW (open) | same |
| static IR drop at workload power | 1.6% | 0.112% (1.34 mV) | sign-off, N |
| project checks | pass | insertion 1.747 to 3.434 ns against 3.5 ns; read path with the SDRAM's own edge setup +4.061 ns and hold +0.263 ns at the slow corner; pass-through with pad delays 7.92 cycles southbound and 9.04 northbound; four-state, scan flush (8 chains, 53,904 checks), utilization, views (13 of 13), scan IR (0.111% `VSS`) and workload IR (0.359% at worst) pass, and the power budget misses | N |
| DRC, LVS, antennas, supply grid | clean | sign-off's: 0 markers; pass; none; pass. `make layout-rules` on the final GDS: the antenna rule with a diode or driver counted only from the metal that joins it marks no gate at 200, and TM2.bR has no marker | N |

N: run `release_20`, 291036b to the read stage and dcb23da from the clock stage, with f11199e's pending list at sign-off.

### Closed

- The queue bound at `QUEUE_DEPTH` 8 after a long calibration round trip at
  CL 3: the bench run `burst_refresh` drops an access on release 1.3's RTL
  (10 of 35 trials) and passes on 1.4's at depths 8 and 24, and `make
  queue-bound` fails on 1.3's scheduler (85 cycles against 84) and passes on
  1.4's (77) (runs/final_14.rst).
- The documents state tMRD as fixed, `sdram_ready` one SDRAM cycle after
  MODE REGISTER SET and `dram_dqm` low tMRD after it, and derive the host
  contract for the default refresh interval, whose 248-cycle refresh
  spacing they give (*Fling-AMB specification*, Timing, Initialization and
  Host contract).
- The five faults of release 1.2.1, each with a bench run or check that
  fails on 1.2.1's RTL and passes on 1.3's (runs/final_13.rst).
- The `reset` crossing of mode `func` waives only what its reason covers:
  `rst_n`, the BIST select and the retrain holds into the domains they stop.
  The return-path hold is a `synchroniser` crossing into the return reset
  synchronizer's first stage, and sign-off finds that structure.
- The antenna faults at the SRAM macros and TM2.bR at the core rings of
  release 1.4.1's GDS (`u_rdata_buf/g_pair[0].u_high` `A_ADDR[7]`, 236 on
  Metal3, and `g_pair[0].u_low` `B_BIST_ADDR[0]`, 230 on Metal2, against
  200; `amb_chip:drc:rule/TM2.bR` at (1624.80, 970.36) and (1624.80,
  2276.66)): on `release_20`'s final GDS with fill and seal ring, `make
  check-antenna` marks no gate at the rule's 200 and `make check-tm2-space`
  finds no marker; `make test-layout-rules` shows both checks failing on bad
  test layouts (runs/final_15.rst).
- Setup of every register path in every mode at every corner (worst +0.119
  ns, run `release_20`), hold in every mode at every corner (+0.032 ns),
  port skew, recovery, removal, pulse width and the clock slew at every
  register clock pin (128.75 ps at worst against 150).
- The core clock's insertion within 3.5 ns at every sink (`make insertion`
  on `release_20`'s final database, 1.747 to 3.434 ns).
- The read data with the SDRAM's own edge (`make check-read-path` on
  `release_20`'s final database: setup +4.061 ns and hold +0.263 ns at the
  slow corner, +5.610 and +0.674 ns at the fast) stands in for the
  `dram_dq` read-setup `tool:` rows: only those inputs fail, under the
  tool's one-driver model of a bidirectional port.
- The return clock gate's enable held at 1 (sign-off's survivor 15) changes
  no output; `make check-idle-clocks` counts the edges of every gated clock
  that must stop at idle and fails on that mutant (runs/idle_clocks.rst).
- Continuous integration (`.ci/run`) passes on a clean clone.

### Open

- Nothing checks that each macro pin's diode joins it on the pin's own
  metal; the router decides that. On `release_20`'s database after its first
  hold stage one macro pin (`u_wdata_buf/g_pair[1].u_low` `A_DIN[22]`) stood
  at 201.6, within the allowance of 220; on the final GDS none reaches 200.
- The diodes slow the flow: `release_20`'s route stage took 1 h 48 min, about
  twice `release_19`'s, and its ECO rounds 6 to 11 minutes each, so one
  `make signoff` takes longer than the 3 h 35 min given under Use and longer
  than a working session; `release_20` ran in two.
- The `dram_dq` pad pins carry 10.36 to 10.39 pF against the 10 pF to which
  the kit's bidirectional pads are characterized (review finding P4), and
  load the board's driver model with the same.
- The read-data setup under the tool's port model at the slow and the
  typical corner (`tool:` rows): the typical-corner rows, met in release
  1.4.1 (+0.166 ns), miss by 0.363 ns again in release 1.4.2.
- The power ratios: idle 36.7% and quarter load 56.5% of full load (3.470,
  5.345 and 9.459 mW, run `release_20`; the same ratios in release 1.4.1,
  38.9% and 58.0% in release 1.3) against 20% and 45%. Four attempts are behind these figures
  (runs/power_tree_trial.rst, runs/power_refresh_gate_trial.rst,
  runs/power_recovery_trial.rst); the receive units, which keep their rate,
  set the floor (*Fling-AMB specification*, Power).
- With CL 3 and a return-clock delay over one SDRAM cycle, the read latency
  must be 12, not 11 (*Sizes and margins*, Read latency).
- The round-trip mark sits about 3.5 ns below the return delay at which the
  testbench's reads fail without the extra cycle; on silicon pad and clock
  tree delays shift the two differently, which is not analysed.
- Weaknesses of the bench checks (runs/final_13.rst, runs/final_14.rst): the
  `dram_dq` contention check misses a chip byte that adds no bit to the
  SDRAM's; `return_reset_load` catches 1.2.1's fault only at return delays of
  10.1 to 10.85 ns; a core reset within 0.85 ns of a port A write edge would
  trip the macro model's timing check on a correct design; `burst_refresh`
  sends one split of the banks and one order, and overflows on 1.3 at 2 of
  its 7 refresh places; the reference model's early data for a passing read
  does not check that the chip passed; and (g) no longer waits for a refresh,
  so no run takes the second entry during a refresh with the queue full.
- Mutant survivors: 5 (the northbound retrain hold loaded with 3, which no
  input within the specification tells apart) and 15 (the return clock
  gate's enable held at 1, which `make check-idle-clocks` catches, above);
  the control draw's 20 are all caught, mutant 93 by `init_writes`.
- A saturated counter with an event in a write's cycle is not tested: only
  the busy-slot counter's events can be put in a write's cycle, and
  saturating it takes 65,535 busy slots.
- Runs of one flow are not always equal stage by stage: `release_17` and
  its trial part at the receive ECO stage, for a cause not traced
  (runs/final_13.rst, runs/determinism.rst). `release_19` and its trial on
  `release_18`'s routed database report equal edits and timing in the fix,
  receive, read and clock stages' logs, while their databases' checksums
  differ. A repeat of c6533c5 from a clean clone wrote the same DEF as
  `release_20` at `2_floorplan`, `3_place`, `5_route` and `5_eco` while the
  databases' checksums differ from `2_floorplan` on (runs/final_15.rst), so
  `flow/stage_checksums.py` may name a stage at which two runs only seem to
  part.
- The run of record is not one clean `make signoff` of one commit: it ran
  at 291036b to the read stage and at dcb23da from the clock stage, with
  c6533c5's comment change to `flow/macro_diodes.tcl` dated back so that
  make kept the route and ECO stages (Status, runs/final_15.rst).
- The scheduler's Murphi model (*Protocol models*) puts rank 1's refresh
  exactly half an interval after rank 0's, so it never sees the 248-cycle
  spacing of the RTL.
- The margins are small: hold +0.032 ns and an insertion of 3.434 ns
  against 3.5 (the clock stage, at maximum RC, read 3.596 ns and could not
  trim it), so another run of the same flow may miss one of them by a few
  picoseconds.
- `make signoff` ends with status 2 while a project check misses: the power
  budget.
- `signoff/pending` lists every open sign-off item with its figure and
  cause. `signoff run --release` was not run, since items are open.

## Releases

| version | commit | run of record | verdict | what changed |
|---|---|---|---|---|
| 1.0 | a9e94ed | `release_2` | SIGNOFF OPEN | first full pass to GDS with seal ring and fill, with the hand-off views, the pin list and the integration notes |
| 1.0.1 | c6fb715 | `release_4_repeat` | SIGNOFF OPEN | same RTL with every register path met, hold closed in shift, pass-through 9.01 cycles northbound |
| 1.1 | 2e15a68 | `release_10` | SIGNOFF OPEN | the power-recovery clock structure (idle 37.9% and quarter load 57.2% of full load, against 42.7% and 61.0%), root gates in their rows' orientation, port skew held as sign-off measures it; the same open items as 1.0.1 |
| 1.1.1 | 4b3ab76 | `release_11` | SIGNOFF OPEN | the RTL and constraints of 1.1 with the last hold stage (`flow/eco_mend.tcl`), which times every mode at each corner alone after the last edit: hold +0.031 ns at worst (shift, slow corner); the same open items as 1.1 |
| 1.2 | 1caa1eb | `release_14` (base), `eco1_7` (ECO) | SIGNOFF OPEN (base), SIGNOFF OPEN (ECO) | the error counters' ECO on the layout of 1.1.1: a write with bit 16 set subtracts, an event in a write's cycle counts, version 0x02; 2,034 patch and 312 repair cells, none of the start cells moved; open: six counter registers miss setup by up to 0.030 ns at the slow corner, with the open items of 1.1.1 |
| 1.2.1 | 911c1b4 | `release_16` (base), `eco1_9` (ECO) | SIGNOFF OPEN (base), SIGNOFF OPEN (ECO) | the ECO of 1.2 with 0.9 ns of repair margin before its route and `improve_placement` after each legalization: the counters meet setup by +0.217 ns, every register path is met, 2,034 patch and 322 repair cells, none of the start cells moved; open: only the open items of 1.1.1 (the `dram_dq` `tool:` rows, the pad load and the power ratios) |
| 1.3 | a9fb018 | `release_17` | SIGNOFF OPEN | a new run of the frozen RTL with the counters of 1.2 and five mends: writes queued before calibration kept with their data, a return-path reset asserted on `dram_rclk`, one more idle bus cycle after a long calibration round trip (return delays up to 26 ns), `t_rp` 0 taken as 1 in the bank times, a 101.8 us power-up wait; version 0x03; the documents' corrections; open: only the open items of 1.2.1 |
| 1.4 | d1ef345 | `release_18` (resumed after the ECO fix stage stopped) | SIGNOFF FAIL | a read in second place passes a head write that waits for its data; version 0x04; not a clean run; failed: the clock slew at three `u_cmd_queue` flops (158.68 ps), three `u_config_regs` setup paths (-0.063 ns), the insertion check (3.649 ns), with the open items of 1.3 |
| 1.4.1 | 1869a8a | `release_19` (f2fdd9b to the read stage, 1869a8a from the clock stage) | SIGNOFF OPEN | the design of 1.4 with the ECO stages changed: far clock loads and late registers in the fix stage, a clock stage for insertion and the typical-corner clock slew, setup mended by useful skew in the mend stages; worst register path +0.007 ns, clock slew 142.65 ps, insertion 3.428 ns; open: only the open items of 1.3 but the typical-corner `dram_dq` rows, which pass |
| 1.4.2 | f11199e | `release_20` (291036b to the read stage, dcb23da from the clock stage, f11199e's pending list) | SIGNOFF OPEN | an antenna diode at each SRAM input and each gate that an SRAM output drives, the core rings 5 um apart on TopMetal2, and ECO mends for what the diodes' placement moved (a second buf_16 for a clock leaf's far flops, useful skew at clock gates); the strict antenna check and TM2.bR pass on the final GDS; worst register path +0.119 ns, hold +0.032 ns, clock slew 128.75 ps; insertion 3.434 ns; open: the open items of 1.4.1 and the typical-corner `dram_dq` `tool:` rows again (0.363 ns); the project checks pass but the power budget, as before |

Git tags are not carried with the repository, so this table is the record
of each release. A release is the layout and hand-off of its run of record:
the GDS with seal ring and fill, the views of `make views`, the pin list
(doc/pins.rst) and the integration notes (doc/integration.rst). No release
is signed off. `signoff run --release` was not run, because nothing may be
open for it, and every miss of a release stands with its figure and cause
in `signoff/pending` at its commit (for 1.4.1, at the commit of its records,
which follows 1869a8a and changes no script). Those of 1.4.2 are listed
under *Open* above. But for the typical-corner `dram_dq` `tool:` rows, which
release 1.4.1 passed and releases 1.0 to 1.3 failed under the tool's port
model, release 1.4.2 fails no sign-off item that release 1.4.1 passed. Releases 1.2
and 1.2.1 are layout ECOs on release 1.1.1's layout, made by the scripts
that run at 911c1b4.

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
| `eco/` | the changes since the frozen RTL as patches of the RTL (`eco/rtl.patch`) and of the bench and reference model (`eco/bench.patch`), which `make sources` applies to a copy in `build/src` that the flow, the bench and sign-off read |
| `tests/` | the idle clock check (`tests/idle_clocks/`) and the test layouts of the layout-rule checks (`tests/antenna/`) |
| `runs/` | the table of runs (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`, written by `signoff run --record`) and a record of each run that decided something |

## Use

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` with
OpenROAD-flow-scripts' platform in `$FLOW_HOME`, and the sign-off command
`signoff`, which is the project's sign-off and which the project needs.
The Murphi models need the Debian package rumur.

| command | what it does |
|---|---|
| `make test` | the continuous-integration checks, as `.ci/run` calls them: lock, design, bench, coverage and mutants, the idle clock check, the layout-rule checks on their test layouts, every bench run at queue depths 8 and 24, the flow through placement with its floorplan check, and the early sign-off |
| `make sources` | the frozen RTL, bench and model with every patch of `eco/` applied, in `build/src` |
| `make bench` | builds the patched testbench in Verilator and runs every run, the twelve of sign-off's bench and the six extra runs (`counters`, `init_writes`, `return_reset_load`, `long_return`, `precharge_zero`, `burst_refresh`) |
| `make bench-depths` | every bench run at `QUEUE_DEPTH` 8 and 24, and the full-load `read_return_cycles` equal at both |
| `make gate-extra` | the six extra runs on a netlist of the final database (`GATE_ODB` names another), with the power runs' gate-level build |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `route`, `eco`, `final` | the flow, one database per stage under `build/flow/` (`FLOW_DIR` moves it); `eco` runs the timing ECOs on the routed database at sign-off's corners and RC |
| `make signoff` | the whole design to GDS, `signoff run` on every group, and the project's checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make insertion`, `scan-flush`, `scan-ir`, `power-budget`, `project-checks` | the project's own checks: clock insertion, scan flush, IR drop in scan shift, power by unit, utilization, pass-through with pad delays, four-state run, and the read path with the SDRAM's own edge (`check-read-path`) |
| `make layout-rules` (`check-antenna`, `check-tm2-space`) | two of the kit's layout rules that sign-off's deck does not show, on the final GDS (`LAYOUT_GDS` names another): the antenna rule with a diode or driver counted only from the metal that joins it (the kit's antenna deck, changed at run time; a ratio up to 220 stands, against the rule's 200; about 15 minutes or more), and TopMetal2's space beside a line wider than 5 um (TM2.bR); `make signoff` runs them beside sign-off |
| `make test-layout-rules` | both layout-rule checks on test layouts that must fail and on ones that must pass (`tests/antenna/run.sh`, part of CI) |
| `make power-breakdown`, `workload-ir` | core power by clock branch, and the static IR drop of each workload at 1.25 times its power |
| `make check-idle-clocks`, `check-idle-clocks-mutant` | the edges of the gated clocks that must stop at idle, counted over the `idle` run's idle window, with a FAIL for one that runs there (`runs/idle_clocks.rst`), and the same check required to fail on a copy of `dram_io` with the return clock gate held open; each builds its own bench (5 to 12 minutes), and the first is part of CI |
| `make views`, `pin-list` | the hand-off views under `build/views/` with their check against the database, and the pin list `doc/pins.rst` |
| `make route-resume` | detailed routing from the saved global route, after the global-route timing gate has stopped `make route` |
| `python3 flow/stage_checksums.py write build/flow` | a checksum of every stage output of a run, and `compare A B` names the first stage at which two runs part |
| `make model` | the Murphi models (outside CI) |
| `make queue-bound` | the queue bound of *Sizes and margins* in a cycle-by-cycle cost model of the scheduler, which must pass, and without the passing of a waiting write, which must fail (outside CI, 2 minutes) |
| `make image` | the layout picture of the placed design |

`build/` holds every generated file. One clean `make signoff THREADS=8
CPUS=7-14` took 3 h 35 min before the macro diodes (run `release_17`,
release 1.3, with a trial's checks and CI on the other cores); in it the
flow to GDS took about 2 h, sign-off about 30 min and the project's checks
the rest, of which each bench build takes 10 to 12 minutes. With the diodes
(run `release_20`) the flow to the read ECO stage took 4 h 45 min, the clock,
mend and final stages about an hour, sign-off 50 minutes and the strict
antenna check 30 to 40 minutes beside it. The flow's result can differ with the thread count,
so give `THREADS` with every run that is compared with another. Note that
`make signoff` calls `make views` and the power targets again, which
rebuild the flow's stages when a flow script or a patch is newer than their
databases: change no flow script or patch while it runs. OpenROAD reads
its script as it goes, so a script changed under a running stage stops it
with a garbled command.
