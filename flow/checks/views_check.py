#!/usr/bin/env python3
"""Port check of the hand-off views against the final database."""

import re
import subprocess
import sys
from pathlib import Path

PAD_COUNT = 94
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift", "bist"]
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}

DUMP = """
read_db {database}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {{
    puts "PORT [$bterm getName] [$bterm getIoType] [$bterm getSigType] [llength [$bterm getBPins]]"
}}
foreach inst [$block getInsts] {{
    set type [[$inst getMaster] getType]
    if {{[string match PAD_* $type] && $type ne "PAD_SPACER"}} {{
        puts "PAD [$inst getName] [[$inst getMaster] getName]"
    }}
}}
"""

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


def database_ports(database):
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit"],
                            input=DUMP.format(database=database), text=True,
                            capture_output=True, timeout=600)
    if result.returncode != 0:
        sys.exit(f"FAIL database dump of {database}: {result.stderr.strip()[-500:]}")
    ports, supplies, pads = {}, set(), []
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["PORT"]:
            name, io_type, sig_type, shapes = fields[1:5]
            ports[name] = DIRECTIONS[io_type]
            if sig_type in ("POWER", "GROUND"):
                supplies.add(name)
        elif fields[:1] == ["PAD"]:
            pads.append(fields[1:3])
    if not ports or not pads:
        sys.exit(f"FAIL database dump of {database} gave no ports or no pads")
    return ports, supplies, pads


def compare(view, found, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    wrong = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    if missing:
        fail(f"{view}: {len(missing)} ports missing: {' '.join(missing[:8])}")
    if extra:
        fail(f"{view}: {len(extra)} ports not in the database: {' '.join(extra[:8])}")
    for name in wrong[:8]:
        fail(f"{view}: {name} is {found[name]}, the database has {expected[name]}")
    if not (missing or extra or wrong):
        print(f"ok   {view}: {len(found)} ports agree")


def lef_ports(path):
    ports, shapes, name = {}, 0, None
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["PIN"]:
            name = fields[1]
            ports[name] = None
        elif fields[:1] == ["DIRECTION"] and name:
            ports[name] = fields[1].lower()
        elif fields == ["PORT"] and name:
            shapes += 1
        elif fields[:1] == ["END"] and len(fields) > 1 and fields[1] == name:
            name = None
    return ports, shapes


def liberty_ports(path):
    ports, name = {}, None
    for line in path.read_text().splitlines():
        match = re.match(r'\s*(pin|bus)\("?([^")]+)"?\)', line)
        if match:
            name = match.group(2) if match.group(1) == "pin" else None
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if match and name:
            ports[name] = match.group(1)
            name = None
    return ports


def liberty_arcs(path, ports):
    owner, misplaced, unbounded = None, [], []
    for line in path.read_text().splitlines():
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            owner = match.group(1)
            continue
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
        if match and ports.get(match.group(1)) not in ("input", "inout"):
            misplaced.append(f"{owner} from {match.group(1)}")
        match = re.match(r'\s*values\("([^"]*)"\)', line)
        if match and re.search(r"inf|nan", match.group(1), re.I):
            unbounded.append(owner)
    return misplaced, unbounded


def verilog_ports(path):
    text = path.read_text()
    header = re.search(r"^module\s+amb_chip\s*\((.*?)\);\n", text, re.S | re.M)
    if not header:
        fail(f"{path.name}: no module amb_chip")
        return {}
    ports = {}
    for line in text[header.end():].splitlines():
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line)
        if not match:
            if line.strip():
                break
            continue
        direction, msb, lsb, name = match.groups()
        for bit in expand(name, msb, lsb):
            ports[bit] = direction
    listed = {item.strip() for item in header.group(1).split(",")}
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if listed != declared:
        fail(f"{path.name}: port list and declarations differ: {' '.join(sorted(listed ^ declared))}")
    return ports


def verilog_pads(path):
    return len(re.findall(r"^\s*sg13g2_IOPad\w+\s", path.read_text(), re.M))


def spef_ports(path):
    ports, inside = {}, False
    codes = {"I": "input", "O": "output", "B": "inout"}
    with path.open() as handle:
        for line in handle:
            if line.startswith("*PORTS"):
                inside = True
                continue
            if inside:
                fields = line.split()
                if not fields:
                    break
                if fields[0].startswith("*") and not fields[0][1:2].isdigit():
                    break
                ports[fields[0]] = codes.get(fields[1], fields[1])
    return ports


def sdc_names(path):
    names = set()
    for group in re.findall(r"get_ports\s+\{([^}]*)\}", path.read_text()):
        names.update(group.split())
    return names


def main():
    database, views = Path(sys.argv[1]), Path(sys.argv[2])
    print(f"Checking the views in {views} against {database}")
    ports, supplies, pads = database_ports(database)
    signals = {name: direction for name, direction in ports.items() if name not in supplies}
    print(f"ok   database: {len(signals)} signal ports, {len(supplies)} supply ports, {len(pads)} pads")
    if len(pads) != PAD_COUNT:
        fail(f"database: {len(pads)} pads, {PAD_COUNT} expected")

    # Check that every view is present
    files = ["amb_chip.gds", "amb_chip.lef", "amb_chip.v", "amb_chip_pg.v"]
    files += [f"amb_chip_{corner}.{kind}" for corner in CORNERS for kind in ("spef", "lib")]
    files += [f"amb_chip_{mode}.sdc" for mode in MODES]
    present = set()
    for name in files:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{name}: missing or empty")
        else:
            present.add(name)
    print(f"ok   {len(present)} of {len(files)} views present and not empty")

    # Compare the ports of each view
    if "amb_chip.lef" in present:
        lef, shapes = lef_ports(views / "amb_chip.lef")
        compare("amb_chip.lef", lef, ports)
        if shapes != PAD_COUNT:
            fail(f"amb_chip.lef: {shapes} pin shapes, one per pad expected ({PAD_COUNT})")
        else:
            print(f"ok   amb_chip.lef: {shapes} pin shapes, one per pad")
    for corner in CORNERS:
        name = f"amb_chip_{corner}.lib"
        if name in present:
            compare(name, liberty_ports(views / name), ports)
            misplaced, unbounded = liberty_arcs(views / name, ports)
            if misplaced:
                fail(f"{name}: {len(misplaced)} arcs not from an input port: {', '.join(misplaced[:4])}")
            if unbounded:
                fail(f"{name}: tables that are not finite on {' '.join(sorted(set(unbounded))[:8])}")
            if not (misplaced or unbounded):
                print(f"ok   {name}: every arc starts at an input port and every table is finite")
        name = f"amb_chip_{corner}.spef"
        if name in present:
            compare(name, spef_ports(views / name), signals)
    # write_verilog declares every supply port inout
    netlist_ports = dict(ports, **{name: "inout" for name in supplies})
    for name, expected in (("amb_chip.v", signals), ("amb_chip_pg.v", netlist_ports)):
        if name in present:
            compare(name, verilog_ports(views / name), expected)
            count = verilog_pads(views / name)
            if count != PAD_COUNT:
                fail(f"{name}: {count} pad cells, {PAD_COUNT} expected")
            else:
                print(f"ok   {name}: {count} pad cells")
    for mode in MODES:
        name = f"amb_chip_{mode}.sdc"
        if name in present:
            unknown = sorted(sdc_names(views / name) - set(signals))
            if unknown:
                fail(f"{name}: names ports not in the database: {' '.join(unknown[:8])}")
            else:
                print(f"ok   {name}: every port it names is in the database")

    if failures:
        print(f"views check FAILED: {len(failures)} problems")
        return 1
    print("views check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
