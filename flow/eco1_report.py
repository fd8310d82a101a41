#!/usr/bin/env python3
# Figures of the functional ECO stage
import re
import sys
from pathlib import Path

eco1_dir = Path(sys.argv[1])
reports = eco1_dir / "reports"
flow = eco1_dir / "flow"
modes = ["func", "bist", "shift"]
corners = ["slow", "fast", "typ"]
stages = [("eco1_0_base", "base"), ("eco1_3_route", "routed"), ("5_eco_mend", "final")]


def figures(path):
    """Read the name-value lines at the head of a report, up to its first blank line."""
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        values[fields[0]] = fields[1]
    if not values:
        sys.exit(f"{path} holds no figures")
    return values


def last_count(path, pattern):
    """Return the number of the last line of a log that matches pattern."""
    found = re.findall(pattern, path.read_text())
    if not found:
        sys.exit(f"{path}: no line matches '{pattern}'")
    return int(found[-1])


for path in [reports / "eco1_route.txt", reports / "eco1_final.txt"]:
    if not path.exists():
        sys.exit(f"{path} is missing")
route = figures(reports / "eco1_route.txt")
final = figures(reports / "eco1_final.txt")
timing = {}
for stage, _ in stages:
    for mode in modes:
        for corner in corners:
            path = reports / f"timing_{stage}_{mode}_{corner}.txt"
            if not path.exists():
                sys.exit(f"{path} is missing")
            timing[stage, mode, corner] = figures(path)

out = []
out.append("Functional ECO 1 on the base's final database")
out.append("")
out.append("Cells and nets")
out.append(f"  cells added                           {final['cells_added']}")
for kind, label in [("patch", "patch cells"), ("diode", "antenna diodes"), ("hold_fix", "hold cells of the fix step"),
                    ("hold_mend", "hold cells of the last hold stage"), ("repair", "other repair cells")]:
    out.append(f"    {label:36s}{final['cells_added_' + kind]}")
out.append("  added by master")
for name, value in sorted(final.items()):
    match = re.match(r"cells_added_(patch|diode|hold_fix|hold_mend|repair)_(\S+)$", name)
    if match:
        out.append(f"    {match.group(1):10s} {match.group(2):25s} {value}")
out.append(f"  cells removed                         {final['cells_removed']} (reports/removed_cells.txt)")
out.append(f"  start cells moved                     {final['cells_moved']}")
out.append(f"  nets rerouted                         {route['nets_rerouted']} after the ECO route, {final['nets_rerouted']} at the end")
out.append("")

def slacks(mode, corner, key):
    values = [timing[stage, mode, corner][key] for stage, _ in stages]
    return " ".join(f"{float(value):7.3f}" if re.match(r"^-?[0-9.]+$", value) else f"{value:>7s}" for value in values)


out.append("Worst slack in ns over every endpoint, one corner loaded: base, after the ECO route, final")
out.append(f"  {'mode':6s}{'corner':7s}{'setup':^24s}  {'setup, dram_dq aside':^24s}  {'hold':^24s}  {'failing hold':^12s}")
for mode in modes:
    for corner in corners:
        failing = "/".join(timing[stage, mode, corner]["hold_failing"] for stage, _ in stages)
        out.append(f"  {mode:6s}{corner:7s}{slacks(mode, corner, 'setup_wns')}  "
                   f"{slacks(mode, corner, 'setup_wns_without_dram_dq')}  {slacks(mode, corner, 'hold_wns')}  {failing:^12s}")
out.append("")

out.append("Pins over the slew, capacitance and fanout limits: base, after the ECO route, final")
for mode in modes:
    for corner in corners:
        cells = []
        for key in ["max_slew_violations", "max_capacitance_violations", "max_fanout_violations"]:
            cells.append("/".join(timing[stage, mode, corner][key] for stage, _ in stages))
        out.append(f"  {mode:6s}{corner:7s}slew {cells[0]:16s}capacitance {cells[1]:12s}fanout {cells[2]}")
out.append("")

out.append("Port skew in func at the slow corner in ns: base, after the ECO route, final")
for key in sorted(timing["eco1_0_base", "func", "slow"]):
    if key.startswith("port_skew_"):
        values = "/".join(timing[stage, "func", "slow"][key] for stage, _ in stages)
        out.append(f"  {key[10:]:12s}{values}")
out.append("")

out.append("Antennas and detailed-route violations")
out.append(f"  ECO route: {route['antenna_nets']} antenna nets, {route['drc_violations']} violations")
for log in sorted(flow.glob("eco1_fix.log")) + sorted(flow.glob("eco_mend_*.log")):
    count = last_count(log, r"detailed route violations (\d+)") if "detailed route violations" in log.read_text() else 0
    out.append(f"  {log.stem}: {count} violations")
out.append(f"  final database: {final['antenna_nets']} antenna nets")
out.append("")

times = reports / "eco1_times.txt"
if times.exists():
    out.append("Step times, s")
    seen = {}
    for line in times.read_text().splitlines():
        step, seconds = line.split()
        seen[step] = int(seconds)
    timed = {step: seconds for step, seconds in seen.items() if step.startswith("timing_")}
    for step, seconds in seen.items():
        if step not in timed:
            out.append(f"  {step:36s}{seconds:>6d}")
    out.append(f"  {f'timing reports ({len(timed)} sessions)':36s}{sum(timed.values()):>6d}")
print("\n".join(out))
