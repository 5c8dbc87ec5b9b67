#!/usr/bin/env python3
# ============================================================================
# spare_plan.py : spare masters and the gate plan of a patch
# ============================================================================

import argparse
import glob
import gzip
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl  # noqa: E402


def liberty_cells(patterns):
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.expandvars(pattern)))
        if not found:
            sys.exit(f"spare_plan: no Liberty file matches {pattern}")
        paths.extend(found)
    return nl.read_liberty(paths)


# ----------------------------------------------------------------------------
# Spare masters
# ----------------------------------------------------------------------------
# Logic spares are the single-output gates among the spare instances. Buffers,
# delay cells and ties stay out of the mapping, and are kept for timing.
def masters(args):
    cells = liberty_cells(args.liberty)
    module = nl.read_verilog(args.database)
    counts = {}
    buffers = set()
    for instance in module.instances:
        if not instance.name.startswith(args.prefix):
            continue
        cell = cells.get(instance.master)
        if cell is None or cell.kind != "comb" or len(cell.outputs) != 1:
            continue
        (pin, tree), = cell.outputs.items()
        if instance.pins.get(pin):
            continue
        if tree[0] == "const":
            continue
        if tree[0] == "var":
            buffers.add(instance.master)
            continue
        counts[instance.master] = counts.get(instance.master, 0) + 1
    if not counts:
        sys.exit(f"spare_plan: no free spare gate named {args.prefix}* in {args.database}")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "spare_masters.txt"), "w") as handle:
        for master in sorted(counts):
            handle.write(f"{master} {counts[master]}\n")
    # ABC's mappers need a buffer in the library, though area mapping of a
    # patch leaves none behind
    smallest = sorted(buffers, key=lambda name: (len(name), name))[:1]
    write_library(args.liberty, set(counts) | set(smallest), os.path.join(args.out, "spares.lib"))
    for master in sorted(counts):
        print(f"spare_plan: {counts[master]:4d} free {master}")


# ABC maps onto every cell that it reads, so the mapping reads a run-time
# library of the spare masters alone, cut from the kit's Liberty files.
def write_library(patterns, wanted, path):
    header = None
    templates = {}
    groups = {}
    for pattern in patterns:
        for source in sorted(glob.glob(os.path.expandvars(pattern))):
            opener = gzip.open if source.endswith(".gz") else open
            with opener(source, "rt") as handle:
                text = handle.read()
            first = re.search(r"^\s*cell\s*\(", text, re.M)
            if first is None:
                continue
            if header is None:
                header = text[:first.start()]
            for match in re.finditer(r"^\s*(lu_table_template|power_lut_template)\s*\((\w+)\)", text[:first.start()],
                                     re.M):
                templates.setdefault(match.group(2), group_text(text, match.start()))
            for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
                if match.group(1) in wanted and match.group(1) not in groups:
                    groups[match.group(1)] = group_text(text, match.start())
    missing = wanted - set(groups)
    if missing:
        sys.exit(f"spare_plan: no Liberty view of {sorted(missing)}")
    for name, text in templates.items():
        if not re.search(r"\(\s*" + name + r"\s*\)", header):
            header += text + "\n"
    # Every spare counts the same, so each cell gets unit area and area
    # mapping takes the fewest gates.
    with open(path, "w") as handle:
        handle.write(header)
        for name in sorted(groups):
            handle.write(re.sub(r"^(\s*area\s*:\s*)[0-9.eE+-]+", r"\g<1>1", groups[name], count=1, flags=re.M) + "\n")
        handle.write("}\n")


def group_text(text, start):
    depth = 0
    position = text.index("{", start)
    while True:
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
        position += 1


# ----------------------------------------------------------------------------
# Gate plan
# ----------------------------------------------------------------------------
# One line a gate or connection, for flow/eco_metal.tcl:
#   gate NAME MASTER PIN TOKEN ...
#   point INSTANCE PIN TOKEN OLD_NET
# A token is cut:NET (a database net), new:NAME (a net of the patch) or
# const:0 and const:1 (the nearest spare tie).
def plan(args):
    with open(args.patch) as handle:
        patch = json.load(handle)
    module = nl.read_verilog(args.mapped)
    cuts = {entry["port"]: entry["net"] for entry in patch["cuts"]}
    outputs = {name for name, direction in module.ports.items() if direction == "output"}

    source = {}
    for left, right in module.aliases:
        if left not in outputs:
            sys.exit(f"spare_plan: unexpected assign to {left} in {args.mapped}")
        source[left] = right

    def token(net):
        if net in nl.CONSTANTS:
            return f"const:{nl.CONSTANTS[net]}"
        if net in cuts:
            return f"cut:{cuts[net]}"
        if net in source:
            return token(source[net])
        return f"new:{net}"

    allowed = set()
    with open(args.masters) as handle:
        for line in handle:
            if line.strip():
                allowed.add(line.split()[0])

    lines = []
    used = {}
    for index, instance in enumerate(module.instances):
        if instance.master not in allowed:
            sys.exit(f"spare_plan: the mapping used {instance.master}, which is no spare master")
        used[instance.master] = used.get(instance.master, 0) + 1
        pins = []
        for pin, bits in sorted(instance.pins.items()):
            if len(bits) != 1:
                sys.exit(f"spare_plan: pin {pin} of {instance.name} is not a single bit")
            pins.append(f"{pin} {token(bits[0])}")
        lines.append(f"gate g{index} {instance.master} {' '.join(pins)}")
    for entry in patch["points"]:
        lines.append(f"point {entry['instance']} {entry['pin']} {token(entry['port'])} {entry['old_net']}")
    for line in lines:
        if re.search(r"[{}\"]", line):
            sys.exit(f"spare_plan: a name in '{line}' cannot be passed on")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for master in sorted(used):
        print(f"spare_plan: {used[master]:4d} {master} in the patch")
    print(f"spare_plan: {len(module.instances)} gates, {len(patch['points'])} pins to rewire")


def main():
    parser = argparse.ArgumentParser(description="Spare masters of a database, and the gate plan of a mapped patch.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("masters")
    first.add_argument("--liberty", action="append", required=True)
    first.add_argument("--database", required=True, help="netlist written from the database")
    first.add_argument("--prefix", default="spare_")
    first.add_argument("--out", required=True)
    second = commands.add_parser("plan")
    second.add_argument("--mapped", required=True, help="patch mapped onto the spare masters")
    second.add_argument("--patch", required=True, help="patch.json of logic_diff.py")
    second.add_argument("--masters", required=True, help="spare_masters.txt")
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    masters(args) if args.command == "masters" else plan(args)


if __name__ == "__main__":
    main()
