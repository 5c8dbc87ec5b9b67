#!/usr/bin/env python3
# ============================================================================
# design_copy.py : design description of a patched copy
# ============================================================================

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: design_copy.py COPY/design.json COPY_FOLDER OUT.json")
    source, folder, target = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)
    folder = folder.rstrip("/") + "/"

    def moved(value):
        if isinstance(value, list):
            return [folder + item for item in value]
        return None if value is None else folder + value

    for key in ("files", "inc", "spec", "model"):
        design[key] = moved(design.get(key))
    for key in ("files", "inc", "data"):
        if key in design["bench"]:
            design["bench"][key] = moved(design["bench"][key])
    # The bench opens its cases by a path from the project's root
    defines = design["bench"].setdefault("defines", {})
    defines["PQE_CASE_ROOT"] = '"' + folder + 'tests/cases/"'
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = moved(design["flow"]["sdc"])
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
