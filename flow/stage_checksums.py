#!/usr/bin/env python3
# Stage checksums of the physical flow
import argparse
import hashlib
import os
import re
import struct
import sys

FLOW_MAKEFILE = "flow/flow.mk"
GDS_DATED_RECORDS = {0x0102, 0x0502}
LINE = re.compile(r"^(?P<name>\S+) (?:(?P<size>\d+) (?P<digest>[0-9a-f]{64})|(?P<missing>missing))$")
SETTING = re.compile(r"^# (?P<key>[A-Z_]+)=(?P<value>\S*)$")


# Stop with a message and status 2, nothing compared, unless told otherwise
def fail(message, status=2):
    print(f"stage_checksums: {message}", file=sys.stderr)
    sys.exit(status)


def logical_lines(path):
    with open(path) as handle:
        text = handle.read()
    return text.replace("\\\n", " ").split("\n")


# List the databases that a script writes under a literal name
def script_outputs(script, seen=None):
    seen = set() if seen is None else seen
    if script in seen:
        return []
    seen.add(script)
    if not os.path.isfile(script):
        fail(f"{script}, named in {FLOW_MAKEFILE}, does not exist")
    names = []
    for line in logical_lines(script):
        if line.lstrip().startswith("#"):
            continue
        for sourced in re.findall(r"^\s*source\s+(flow/[\w/]+\.tcl)\s*$", line):
            names += script_outputs(sourced, seen)
        names += [(name, False) for name in re.findall(r"write_db\s+\$flow_dir/(\w+)\.odb\s*$", line)]
        names += [(name, True) for name in re.findall(r"^\s*eco_(?:finish|close)\s+\S+\s+\S+\s+(\w+)\b", line)]
    return names


# Read the stage outputs in the order the make rules write them. A database
# that an ECO stage writes or extracts comes with NAME.spef, NAME_max.spef and
# NAME_min.spef.
def flow_stages(makefile):
    if not os.path.isfile(makefile):
        fail(f"no {makefile}: run from the top of the repository")
    order = []
    extracted = set()

    def add(name):
        if name not in order:
            order.append(name)

    target = None
    in_define = False
    for line in logical_lines(makefile):
        if re.match(r"^define\b", line):
            in_define = True
            continue
        if in_define:
            in_define = not re.match(r"^endef\b", line)
            continue
        if line.startswith("\t") and target:
            for key, name in re.findall(r"\b(HOLD_FROM|ECO_FROM|EXTRACT_FROM|HOLD_TO|ECO_TO)=(\w+)", line):
                if key.endswith("_FROM"):
                    add(name + ".odb")
            for script in re.findall(r"\b(flow/[\w/]+\.tcl)\b", line):
                for name, eco in script_outputs(script):
                    add(name + ".odb")
                    if eco:
                        extracted.add(name)
            for key, name in re.findall(r"\b(HOLD_TO|ECO_TO|EXTRACT_FROM)=(\w+)", line):
                add(name + ".odb")
                if key != "HOLD_TO":
                    extracted.add(name)
            continue
        if target:
            add(target)
            target = None
        match = re.match(r"^\$\(FLOW_DIR\)/(\w+\.(?:v|odb|gds))\s*:(?!=)", line)
        if match:
            target = match.group(1)
    if target:
        add(target)
    if not order or order[0] != "1_synth.v" or not order[-1].endswith(".gds"):
        fail(f"cannot read the stage order from {makefile}: {' '.join(order) or 'no stages'}")

    stages = []
    for name in order:
        stages.append(name)
        stem = name[:-4] if name.endswith(".odb") else None
        if stem in extracted:
            stages += [f"{stem}.spef", f"{stem}_max.spef", f"{stem}_min.spef"]
    return stages


# Hash a GDS with the dates of the library and of every structure zeroed.
# The stream writer stamps them with the time of writing, so two identical
# layouts differ in those bytes alone.
def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            fail(f"{path}: truncated record at byte {offset}")
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            fail(f"{path}: bad record length {length} at byte {offset}")
        if record in GDS_DATED_RECORDS:
            digest.update(data[offset:offset + 4] + bytes(length - 4))
        else:
            digest.update(data[offset:offset + length])
        offset += length
        if record == 0x0400:
            return digest.hexdigest()
    fail(f"{path}: no end of library record")


# Hash a SPEF without its header's date, which the extractor takes from the
# clock; the size is that of the text hashed, since the date's length varies
def spef_digest(path):
    with open(path, "rb") as handle:
        data = handle.read()
    header = data[:4096]
    match = re.search(rb'^\*DATE "[^"\n]*"$', header, re.MULTILINE)
    if match:
        data = data[:match.start()] + b'*DATE ""' + data[match.end():]
    return len(data), hashlib.sha256(data).hexdigest()


# Hash a database or netlist as it is: write_db and Yosys stamp no time, path or user
def file_digest(path):
    if path.endswith(".gds"):
        return os.path.getsize(path), gds_digest(path)
    if path.endswith(".spef"):
        return spef_digest(path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return os.path.getsize(path), digest.hexdigest()


# Checksum every stage output of a flow folder
def write(args):
    stages = flow_stages(args.makefile)
    if not os.path.isdir(args.flow_dir):
        fail(f"no flow folder {args.flow_dir}")
    unknown = sorted(set(name for name in os.listdir(args.flow_dir) if name.endswith(".odb")) - set(stages))
    if unknown:
        fail(f"databases in {args.flow_dir} that are no stage of {args.makefile}: {' '.join(unknown)}")
    out = args.out or os.path.join(args.flow_dir, "checksums.txt")
    lines = [f"# THREADS={os.environ.get('THREADS', '')}"]
    missing = []
    for name in stages:
        path = os.path.join(args.flow_dir, name)
        if not os.path.isfile(path):
            lines.append(f"{name} missing")
            missing.append(name)
            print(f"  {name:28} missing", flush=True)
            continue
        size, digest = file_digest(path)
        lines.append(f"{name} {size} {digest}")
        print(f"  {name:28} {size:>10} {digest[:16]}", flush=True)
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {out}: {len(stages) - len(missing)} of {len(stages)} stage outputs")
    if missing and not args.partial:
        fail(f"{len(missing)} stage outputs missing, first {missing[0]}", 1)


# Read a checksum file, failing on any line it cannot read
def read_checksums(path):
    if not os.path.isfile(path):
        fail(f"no checksum file {path}")
    entries = []
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            setting = SETTING.match(line.rstrip("\n"))
            if setting:
                settings[setting["key"]] = setting["value"]
                continue
            match = LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            entries.append((match["name"], None if match["missing"] else (int(match["size"]), match["digest"])))
    if not entries:
        fail(f"{path} holds no stage")
    return entries, settings


def describe(entry):
    return "missing" if entry is None else f"{entry[1][:16]} ({entry[0]} bytes)"


# Name the first stage at which two runs part
def compare(args):
    first, first_settings = read_checksums(args.first)
    second, second_settings = read_checksums(args.second)
    # Warn on a different thread count, which alone can part two runs
    if first_settings != second_settings:
        print(f"Note: the runs differ in their settings, {first_settings} against {second_settings}")
    stages = flow_stages(args.makefile)
    for path, entries in ((args.first, first), (args.second, second)):
        if [name for name, _ in entries] != stages:
            fail(f"{path} does not list the stages of {args.makefile}")
    pairs = [(name, left, right) for (name, left), (_, right) in zip(first, second)]
    unchecked = [name for name, left, right in pairs if left is None and right is None]
    parted = [index for index, (_, left, right) in enumerate(pairs) if left != right]
    if unchecked:
        print(f"Missing in both runs, not compared: {len(unchecked)} stage outputs from {unchecked[0]}")
    if parted:
        name, left, right = pairs[parted[0]]
        same = sum(1 for _, left_before, _ in pairs[:parted[0]] if left_before is not None)
        print(f"Runs part at {name}: {describe(left)} against {describe(right)}")
        print(f"{same} stage outputs identical before it, {len(parted) - 1} more differ after it")
        sys.exit(1)
    if unchecked:
        sys.exit(3)
    print(f"Identical: all {len(pairs)} stage outputs")


def main():
    parser = argparse.ArgumentParser(description="Checksum every stage output of a flow run, or compare two runs")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write FLOW_DIR/checksums.txt")
    writer.add_argument("flow_dir", nargs="?", default="build/flow")
    writer.add_argument("--out", help="checksum file (FLOW_DIR/checksums.txt)")
    writer.add_argument("--partial", action="store_true", help="record missing stages without failing")
    writer.add_argument("--makefile", default=FLOW_MAKEFILE)
    comparer = commands.add_parser("compare", help="name the first stage at which two runs part")
    comparer.add_argument("first")
    comparer.add_argument("second")
    comparer.add_argument("--makefile", default=FLOW_MAKEFILE)
    args = parser.parse_args()
    if args.command == "write":
        write(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
