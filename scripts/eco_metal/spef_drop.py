#!/usr/bin/env python3
# ============================================================================
# spef_drop.py : SPEF without the nets that an ECO changes
# ============================================================================

import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop.py IN.spef NET_LIST OUT.spef")
    source, net_list, target = sys.argv[1:]
    with open(net_list) as handle:
        dropped = {unescape(line.strip()) for line in handle if line.strip()}
    indices = set()
    found = set()
    section = None
    skipping = False
    kept = 0
    removed = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                name = line.split()[1]
                key = unescape(name)
                skipping = name in indices or key in dropped
                if skipping:
                    found.add(key if key in dropped else name)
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
    print(f"spef_drop: {removed} nets dropped, {kept} kept")
    missing = dropped - found
    # Nets that the ECO created have no parasitics yet
    for name in sorted(missing):
        print(f"spef_drop: not in the SPEF (new net): {name}")


if __name__ == "__main__":
    main()
