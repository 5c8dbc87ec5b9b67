#!/usr/bin/env python3
# ============================================================================
# spef_drop.py : SPEF with the changed nets taken from estimates
# ============================================================================

import argparse
import re


def unescape(name):
    return name.replace("\\", "")


def name_map(path):
    names = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("*NAME_MAP"):
                inside = True
                continue
            if inside:
                if line.startswith("*D_NET") or line.startswith("*PORTS"):
                    break
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
    return names


SCALES = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def units(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] in ("*C_UNIT", "*R_UNIT"):
                found[words[0]] = float(words[1]) * SCALES[words[2].upper()]
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
    return found["*C_UNIT"], found["*R_UNIT"]


# A block of the estimate goes into the other file with its map indices
# replaced by the names they stand for and its values in that file's units.
def estimate_blocks(path, wanted, target_units):
    names = name_map(path)
    capacitance, resistance = units(path)
    cap_scale = capacitance / target_units[0]
    res_scale = resistance / target_units[1]
    blocks = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                name = line.split()[1]
                key = unescape(names.get(name, name))
                current = [] if key in wanted else None
                if current is not None:
                    blocks[key] = current
                section = "net"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = "conn"
            if current is None:
                continue
            line = re.sub(r"\*(\d+)", lambda match: names.get(match.group(0), match.group(0)), line)
            words = line.split()
            scale = {"net": cap_scale, "cap": cap_scale, "res": res_scale}.get(section)
            if scale is not None and len(words) >= 2 and not words[-1].startswith("*"):
                try:
                    words[-1] = f"{float(words[-1]) * scale:.6g}"
                    line = " ".join(words) + "\n"
                except ValueError:
                    pass
            current.append(line)
            if line.startswith("*END"):
                current = None
    return blocks


def main():
    parser = argparse.ArgumentParser(description="Copies a SPEF without the listed nets, and with the "
                                     "estimate's parasitics of those nets where one is given.")
    parser.add_argument("source")
    parser.add_argument("nets", help="net names, one a line, as odb gives them")
    parser.add_argument("target")
    parser.add_argument("--add", help="SPEF of estimated parasitics")
    args = parser.parse_args()

    with open(args.nets) as handle:
        dropped = {unescape(line.strip()) for line in handle if line.strip()}
    indices = set()
    found = set()
    section = None
    skipping = False
    kept = 0
    removed = 0
    with open(args.source) as reader, open(args.target, "w") as writer:
        for line in reader:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                name = line.split()[1]
                key = unescape(name)
                skipping = name in indices or key in dropped
                if skipping:
                    removed += 1
                else:
                    kept += 1
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2 and unescape(words[1]) in dropped:
                    indices.add(words[0])
                    found.add(unescape(words[1]))
            if not skipping:
                writer.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
        added = {}
        if args.add:
            added = estimate_blocks(args.add, dropped, units(args.source))
            for key in sorted(added):
                writer.write("\n")
                writer.writelines(added[key])
    print(f"spef_drop: {removed} nets dropped, {kept} kept, {len(added)} taken from the estimate")
    if args.add:
        for name in sorted(dropped - set(added)):
            print(f"spef_drop: no estimate of {name}")


if __name__ == "__main__":
    main()
