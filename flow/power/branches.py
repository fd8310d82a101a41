#!/usr/bin/env python3
"""Core power by clock branch of the three workloads."""

import re
import sys
from collections import defaultdict

RUNS = ["idle", "quarter", "workload"]
SECTIONS = [
    "Flops and latches by unit",
    "Clock gate cells",
    "Ungated root trees",
    "Clock tree under each root gate, unit-level subtrees included",
    "Hold delay cells by unit",
    "Repair buffers by unit",
    "Other logic by unit",
]
ALWAYS_ON_SHARE = 0.9
ALWAYS_ON_MIN_MW = 0.001
TOLERANCE = 0.01


def read_branches(path):
    """Return {(kind, group, clock): [internal, switching, leakage, total, cells, clocked]} and the delay-cell counts."""
    groups = {}
    delay_cells = None
    with open(path) as handle:
        header = next(handle).split()
        if header[:3] != ["kind", "group", "clock"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            match = re.fullmatch(r"# delay cells (\d+) in clock tree (\d+)\s*", line)
            if match:
                delay_cells = (int(match.group(1)), int(match.group(2)))
                continue
            words = line.split()
            if len(words) != 9:
                sys.exit(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            groups[tuple(words[:3])] = [float(word) for word in words[3:]]
    if delay_cells is None:
        sys.exit(f"{path}: no delay-cell count")
    return groups, delay_cells


def read_core_total(path):
    """Return the core total of a unit table, summed as the budget sums it."""
    with open(path) as handle:
        next(handle)
        return sum(float(line.split()[4]) for line in handle if line.strip())


def condense(name):
    """Fold the generate indices of a gate name, so that a bank of gates takes one row."""
    return re.sub(r"\[\d+\]", "[*]", name)


def short(name):
    """Drop the core prefix and the wrapper cell of a gate or multiplexer name."""
    return re.sub(r"/u_cell$", "", re.sub(r"^u_core/", "", name))


def row_name(kind, group, clock):
    """Return the section and the row of one group."""
    if kind == "flops":
        return "Flops and latches by unit", group
    if kind == "gate_root":
        return "Clock gate cells", "root level (clock pin on an ungated tree)"
    if kind == "gates_below":
        return "Clock gate cells", "unit level (clock pin below another gate)"
    if kind == "tree_below":
        return "Clock tree under each root gate, unit-level subtrees included", short(condense(group))
    if kind == "tree_root":
        source, reach = group.split(":")
        reach = {"to_gates": "to gates", "to_flops": "to flops", "to_other": "to other loads",
                 "shared": "shared by several kinds of load"}[reach]
        return "Ungated root trees", f"{source} trunk {reach}"
    if kind == "clock_pad":
        return "Ungated root trees", f"{clock} pad net"
    if kind in ("mux", "tree_mux"):
        return "Ungated root trees", f"{clock} {short(group)} and tree under it"
    if kind == "hold":
        return "Hold delay cells by unit", group
    if kind == "buffers":
        return "Repair buffers by unit", group
    if kind == "logic":
        return "Other logic by unit", group
    if kind == "macros":
        return "Other logic by unit", f"{group} macros"
    if kind == "input_pads":
        return "Other logic by unit", "input pad nets (data)"
    if kind == "other":
        return "Other logic by unit", "fill, antenna and ties outside the units"
    sys.exit(f"unknown group kind {kind}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: branches.py POWER_DIR OUT_FILE")
    power_dir, out_path = sys.argv[1:]

    # Read every run and its core total
    tables = {}
    delay_cells = None
    core_totals = {}
    for run in RUNS:
        print(f"reading {power_dir}/{run}_branches.txt")
        tables[run], delay_cells = read_branches(f"{power_dir}/{run}_branches.txt")
        core_totals[run] = read_core_total(f"{power_dir}/{run}_units.txt")

    # Gather the groups into rows; each row holds mW per run, cells, clocked per run, leakage per run
    sections = {section: [] for section in SECTIONS}
    rows = defaultdict(lambda: {"mw": [0.0] * 3, "leakage": [0.0] * 3, "cells": 0.0, "clocked": [0.0] * 3})
    details = defaultdict(lambda: defaultdict(lambda: [0.0] * 3))
    detail_cells = defaultdict(lambda: defaultdict(float))
    for index, run in enumerate(RUNS):
        for (kind, group, clock), values in tables[run].items():
            section, name = row_name(kind, group, clock)
            if name not in sections[section]:
                sections[section].append(name)
            row = rows[(section, name)]
            row["mw"][index] += values[3]
            row["leakage"][index] += values[2]
            row["clocked"][index] += values[5]
            if run == "workload":
                row["cells"] += values[4]
            if kind in ("gate_root", "gates_below", "tree_below"):
                key = (short(condense(group)), clock)
                details[key][kind][index] += values[3]
                if kind == "gate_root":
                    details[key]["open"][index] += values[5]
                if run == "workload":
                    detail_cells[key][kind] += values[4]

    sums = [sum(row["mw"][index] for row in rows.values()) for index in range(3)]
    increments = [sums[1] - sums[0], sums[2] - sums[0]]

    def always_on(row):
        dynamic = [row["mw"][index] - row["leakage"][index] for index in range(3)]
        return dynamic[0] >= ALWAYS_ON_MIN_MW and dynamic[0] >= ALWAYS_ON_SHARE * dynamic[2]

    # The increment column adds up to the access increment of the design
    def format_row(name, cells, mw, clocked, mark):
        increment = (mw[1] - mw[0]) / increments[1]
        share = 100 * (mw[2] - mw[0]) / increments[1]
        own = f"{(mw[1] - mw[0]) / (mw[2] - mw[0]):6.2f}" if mw[2] - mw[0] > 0.005 else f"{'':6s}"
        cells_text = f"{cells:7.0f}" if cells else f"{'':7s}"
        clocked_text = f"{clocked[0]:8.1f} {clocked[2]:8.1f}" if any(clocked) else f"{'':8s} {'':8s}"
        return (f"  {name:44s} {cells_text} " + " ".join(f"{value:8.3f}" for value in mw)
                + f" {clocked_text} {increment:7.3f} {share:6.1f} {own}  {mark}")

    # Tabulate mW by section and row, with the share of each access increment
    lines = [f"  {'group':44s} {'cells':>7s} {'idle':>8s} {'quarter':>8s} {'workload':>8s} "
             f"{'idle_clk':>8s} {'work_clk':>8s} {'incr':>7s} {'dw_%':>6s} {'q/w':>6s}  on",
             f"  {'':44s} {'':7s} {'mW':>8s} {'mW':>8s} {'mW':>8s} {'/cycle':>8s} {'/cycle':>8s}"]
    always_on_mw = [0.0] * 3
    for section in sections:
        lines.append("")
        lines.append(section)
        subtotal = [0.0] * 3
        subtotal_cells = 0.0
        names = sections[section]
        if section.startswith(("Flops", "Hold", "Repair")):
            names = sorted(names, key=lambda name: -rows[(section, name)]["mw"][2])
        elif section.startswith("Ungated"):
            names = sorted(names)
        for name in names:
            row = rows[(section, name)]
            mark = "*" if always_on(row) else ""
            if mark:
                always_on_mw = [total + value for total, value in zip(always_on_mw, row["mw"])]
            lines.append(format_row(name, row["cells"], row["mw"], row["clocked"], mark))
            subtotal = [total + value for total, value in zip(subtotal, row["mw"])]
            subtotal_cells += row["cells"]
        lines.append(format_row("subtotal", subtotal_cells, subtotal, [0.0] * 3, ""))

    # Break each root gate into its own cell, the gates below it and their tree
    lines.append("")
    lines.append("Root gates in detail: mW of the gate cell, the gates below it and the tree below both, "
                 "and the gate's output edges per core cycle")
    lines.append(f"  {'root gate':44s} {'clock':9s} {'cell_i':>6s} {'cell_w':>6s} {'gates':>5s} {'below_i':>7s} "
                 f"{'below_w':>7s} {'tree':>5s} {'tree_i':>6s} {'tree_w':>6s} {'sum_i':>6s} {'sum_q':>6s} {'sum_w':>6s} "
                 f"{'open_i':>6s} {'open_q':>6s} {'open_w':>6s}")
    for (name, clock) in sorted(details, key=lambda key: -sum(sum(part) for part in details[key].values())):
        parts = details[(name, clock)]
        cells = detail_cells[(name, clock)]
        branch = [parts["gate_root"][index] + parts["gates_below"][index] + parts["tree_below"][index]
                  for index in range(3)]
        lines.append(f"  {name:44s} {clock:9s} {parts['gate_root'][0]:6.3f} {parts['gate_root'][2]:6.3f} "
                     f"{cells['gates_below']:5.0f} {parts['gates_below'][0]:7.3f} {parts['gates_below'][2]:7.3f} "
                     f"{cells['tree_below']:5.0f} {parts['tree_below'][0]:6.3f} {parts['tree_below'][2]:6.3f} "
                     + " ".join(f"{value:6.3f}" for value in branch)
                     + "".join(f" {parts['open'][index] / cells['gate_root']:6.2f}" for index in range(3)))

    # Check the sum against the unit budget and close with the summary lines
    lines.append("")
    lines.append(f"{'':46s} {'':7s} " + " ".join(f"{run:>8s}" for run in RUNS))
    lines.append(f"{'sum of groups':46s} {'':7s} " + " ".join(f"{value:8.3f}" for value in sums))
    lines.append(f"{'core total of the unit budget':46s} {'':7s} " + " ".join(f"{value:8.3f}" for value in core_totals.values()))
    differences = [sums[index] - core_totals[run] for index, run in enumerate(RUNS)]
    lines.append(f"{'difference':46s} {'':7s} " + " ".join(f"{value:8.4f}" for value in differences))
    lines.append(f"{'always-on set (rows marked *)':46s} {'':7s} " + " ".join(f"{value:8.3f}" for value in always_on_mw))
    lines.append(f"{'always-on set over workload':46s} {'':7s} {100 * always_on_mw[0] / sums[2]:7.1f}%")
    lines.append(f"{'access increment (q - i) / (w - i)':46s} {'':7s} "
                 f"{increments[0] / increments[1]:8.3f}")
    lines.append(f"{'delay cells in the database, in the clock tree':46s} {'':7s} {delay_cells[0]:8d} {delay_cells[1]:8d}")

    text = "\n".join(lines) + "\n"
    with open(out_path, "w") as handle:
        handle.write(text)
    print(text, end="")

    # Fail when the groups miss the core total
    failed = False
    for index, run in enumerate(RUNS):
        if abs(differences[index]) > TOLERANCE * core_totals[run]:
            print(f"{run}: sum of groups {sums[index]:.3f} mW differs from the core total "
                  f"{core_totals[run]:.3f} mW by more than {100 * TOLERANCE:.0f}%")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
