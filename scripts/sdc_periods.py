#!/usr/bin/env python3
"""Checks the clock periods of a hand-off folder's constraints against a clock rate.

    python3 scripts/sdc_periods.py FOLDER CORE RX RING

The functional SDC must create core_clk, rx_clk0 to rx_clk3 and ring_clk with the given periods in ps, and
the shift SDC every one of them at the tester's 10 ns, each exactly once.
"""
import re
import sys
from pathlib import Path

SHIFT_PERIOD = 10000.0


def periods(path):
    found = {}
    for line in path.read_text().splitlines():
        if not line.startswith("create_clock"):
            continue
        match = re.match(r"^create_clock -name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]$", line)
        if not match:
            sys.exit(f"sdc_periods: {path}: cannot read '{line}'")
        name, period, port = match.groups()
        if name in found or name != port:
            sys.exit(f"sdc_periods: {path}: clock {name} twice or not on its own port")
        found[name] = float(period)
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    core, rx, ring = (float(value) for value in sys.argv[2:])
    wanted = {
        "func": {"core_clk": core, "ring_clk": ring, **{f"rx_clk{lane}": rx for lane in range(4)}},
        "shift": {name: SHIFT_PERIOD for name in ["core_clk", "ring_clk"] + [f"rx_clk{lane}" for lane in range(4)]},
    }
    failed = False
    for mode, clocks in wanted.items():
        path = folder / f"saury_ttd_{mode}.sdc"
        if not path.is_file():
            sys.exit(f"sdc_periods: no {path}")
        found = periods(path)
        for name, period in clocks.items():
            if name not in found:
                print(f"FAIL: {path.name} creates no clock {name}")
                failed = True
            elif abs(found[name] - period) > 0.001:
                print(f"FAIL: {path.name} gives {name} {found[name]:g} ps, not {period:g}")
                failed = True
            else:
                print(f"{path.name}: {name} {found[name]:g} ps")
        for name in sorted(set(found) - set(clocks)):
            print(f"FAIL: {path.name} creates the clock {name}, which the rate does not have")
            failed = True
    print("SDC PERIODS FAIL" if failed else "SDC PERIODS PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
