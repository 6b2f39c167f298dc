#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

LATENCY = re.compile(r"#\s+(\S+)\s+([-0-9.]+) ps \(early ([-0-9.]+), late ([-0-9.]+)\)")
ROW = re.compile(r"^(sdc|model)\s+(func|shift)\s+(slow|fast)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+(pass|FAIL)$")
REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]*)\}\].*-reference_pin \[get_pins \{([^}]*)\}\]")


def reference_clocks(folder):
    clocks = {}
    for mode in ("func", "shift"):
        for line in open(f"{folder}/saury_ttd_{mode}.sdc"):
            match = REFERENCE.search(line)
            if match:
                clocks[match.group(2)] = match.group(1)
    return clocks


def group_of(port):
    return re.sub(r"[0-9]+$", "", re.sub(r"\[[0-9]+\]$", "", port))


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def span(values):
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low:.1f}" if abs(high - low) < 0.05 else f"{low:.1f} to {high:.1f}"


def main():
    trials = [argument.split("=") for argument in sys.argv[1:]]
    if not trials or any(len(trial) != 3 for trial in trials):
        sys.exit("integration_tables: give LABEL=TIMING_FOLDER=TRIAL_REPORT for each folder and rate")

    # LATENCY AT EACH REFERENCE REGISTER
    latency = {}
    for label, folder, _ in trials:
        layout = label.split(",")[0]
        clocks = reference_clocks(folder)
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                path = f"{folder}/saury_ttd_{mode}_{corner}_top.sdc"
                found = 0
                for line in open(path):
                    match = LATENCY.match(line)
                    if match:
                        pin, mean, early, late = match.group(1), *map(float, match.groups()[1:])
                        if pin not in clocks:
                            sys.exit(f"integration_tables: no clock for reference register {pin} in {folder}")
                        latency.setdefault((layout, clocks[pin], pin), {})[corner] = (mean, early, late)
                        found += 1
                if not found:
                    sys.exit(f"integration_tables: {path} lists no reference register")
    rows = []
    for (layout, clock, pin), corners in latency.items():
        cells = [f"{corners[c][0]:.1f} ({corners[c][1]:.1f}, {corners[c][2]:.1f})" for c in ("slow", "fast")]
        rows.append([layout, f"``{clock}``", f"``{pin.rsplit('/', 1)[0]}``", *cells])
    print(table(["Layout", "Clock", "Reference register", "SS, mean (early, late) ps", "FF, mean (early, late) ps"],
                rows, [14, 10, 40, 18, 18]))

    # GAIN AND MODEL DIFFERENCE BY PORT GROUP
    gains = defaultdict(list)
    models = defaultdict(list)
    worst = {}
    layouts = []
    for label, _, report in trials:
        layout = label.split(",")[0]
        if layout not in layouts:
            layouts.append(layout)
        count = 0
        for line in open(report):
            match = ROW.match(line.strip())
            if not match:
                continue
            check, mode, corner, port = match.group(1, 2, 3, 4)
            values = [match.group(7), match.group(10)]
            count += 1
            for value in values:
                if value in ("-", "path"):
                    continue
                key = (group_of(port), layout, corner)
                (gains if check == "sdc" else models)[key].append(float(value))
                if check == "model":
                    for side in ("high", "low"):
                        best = worst.get((label, side))
                        better = float(value) > best[0] if best and side == "high" else float(value) < best[0] if best else True
                        if better:
                            worst[(label, side)] = (float(value), port, mode, corner)
        if not count:
            sys.exit(f"integration_tables: {report} holds no port row")
    groups = sorted({key[0] for key in gains})
    header = ["Port group"] + [f"{layout}, {corner}" for layout in layouts for corner in ("SS", "FF")]
    rows = [[f"``{group}``"] + [span(gains[(group, layout, corner)]) for layout in layouts
                                for corner in ("slow", "fast")] for group in groups]
    print(table(header, rows, [16] + [84 // (2 * len(layouts))] * (2 * len(layouts))))

    rows = []
    for label, _, _ in trials:
        high, low = worst[(label, "high")], worst[(label, "low")]
        rows.append([label, f"{high[0]:+.2f} (``{high[1]}``, {high[2]}, {high[3]})",
                     f"{low[0]:+.2f} (``{low[1]}``, {low[2]}, {low[3]})"])
    print(table(["Folder, rate", "most above flat, ps", "most below flat, ps"], rows, [20, 40, 40]))


if __name__ == "__main__":
    main()
