#!/usr/bin/env python3
"""Write the design description of a functional change: design.json with the RTL and the bench taken
from the patched copy in a build folder. Everything else (clocks, resets, runs, data, model) stays.

    python3 scripts/eco_design.py design.json SOURCE_FOLDER OUT.json
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base, source, out = sys.argv[1:]
    design = json.load(open(base))

    def moved(path):
        copy = os.path.join(source, path)
        if not os.path.isfile(copy):
            sys.exit(f"eco_design: {copy} is missing from the patched copy")
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    with open(out, "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")


if __name__ == "__main__":
    main()
