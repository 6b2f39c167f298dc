#!/usr/bin/env python3
"""Write the design description of a functional change: design.json with the RTL and the bench taken
from the patched copy in a build folder. Everything else (resets, runs, data, model) stays, and so do the
clocks unless a speed grade gives new periods.

    python3 scripts/eco_design.py design.json SOURCE_FOLDER OUT.json [PORT=PERIOD_PS ...]
"""
import json
import os
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    base, source, out = sys.argv[1:4]
    design = json.load(open(base))

    periods = {}
    for item in sys.argv[4:]:
        port, _, period = item.partition("=")
        try:
            periods[port] = round(float(period) / 1000.0, 6)
        except ValueError:
            sys.exit(f"eco_design: {item} is not PORT=PERIOD_PS")
    ports = [clock["port"] for clock in design["clocks"]]
    for port in periods:
        if port not in ports:
            sys.exit(f"eco_design: {port} is not a clock of {base}")
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = periods[clock["port"]]
            clock["target_ns"] = periods[clock["port"]]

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
