#!/usr/bin/env python3
# ==============================================================
# design_json.py
# design.json of a patched copy of the sources
# ==============================================================

import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: design_json.py SOURCE_JSON SOURCE_DIR TARGET_JSON")
    source_json, source_dir, target_json = sys.argv[1:]

    with open(source_json) as handle:
        design = json.load(handle)

    missing = []

    def moved(path):
        copy = os.path.join(source_dir, path)
        if not os.path.exists(copy):
            missing.append(copy)
        return copy

    # Sources, bench and model from the patched copy
    for key in ("files", "inc", "verilog"):
        if design.get(key):
            design[key] = [moved(path) for path in design[key]]

    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            if bench.get(key):
                bench[key] = [moved(path) for path in bench[key]]

    if design.get("model"):
        design["model"] = moved(design["model"])

    if missing:
        sys.exit("not in the patched copy: " + " ".join(missing))

    # The specification, flow settings and constraints stay those of
    # the checkout, which the ECO does not patch.
    temporary = target_json + ".new"
    with open(temporary, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    os.replace(temporary, target_json)


if __name__ == "__main__":
    main()
