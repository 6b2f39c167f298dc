#!/usr/bin/env python3
import argparse
import math
import re
import sys

SECONDS_A_YEAR = 3.156e7

# Least time between two releases of a reset pin, in ps. Each release follows an assertion, which must last
# a period of the domain clock, and 12 ns (three ring_clk periods) for the core reset. One release per
# period, or per 12 ns, is therefore an upper bound, far above the real rate of power-up and lane restarts.
CORE_RESET_LEAST_PS = 12000.0


# The 6 to 10 tau fit of each cell, with the larger tau and T0 of its edges
def read_tau(paths, label, edges):
    cells = {}
    for path in paths:
        for line in open(path):
            fields = line.split()
            if len(fields) >= 5 and fields[2] == "6-10" and re.match(r"\w+_ASAP7_75t_\w+$", fields[0]):
                if fields[1] not in edges:
                    sys.exit(f"mtbf: {path} holds a {fields[1]} fit of {fields[0]}, not a {label}")
                tau, t0 = float(fields[3]), float(fields[4])
                old = cells.get(fields[0], (0.0, 0.0))
                cells[fields[0]] = (max(old[0], tau), max(old[1], t0))
    if not cells:
        sys.exit(f"mtbf: no 6-10 tau fit in the {label} {' '.join(paths)}")
    return cells


# Bound on the changes a second at a first stage's input, and its kind: a stream, a level, or a release
def change_rate(name, periods):
    core, rx, ring = (1e12 / periods[key] for key in ("core", "rx", "ring"))
    gray = re.search(r"u_sync_gray\.meta\[([0-3])\]", name)
    if gray:
        # A 4-bit reflected Gray count of one word per rx cycle: bit k changes every 2^(k+1) words, the
        # top bit every 8.
        bit = int(gray.group(1))
        return rx / 2 ** min(bit + 1, 3), "stream"
    if "u_sync_toggle.meta" in name:
        return rx, "stream"
    # Each level is a register's output, so it changes at most once a cycle of the register's clock.
    levels = [
        (r"^u_csr\.u_req_sync\.", ring, "ring_clk"),
        (r"^u_csr\.u_drop_sync\.", ring, "ring_clk"),
        (r"^u_ring_node\.u_ack_sync\.", core, "core_clk"),
        (r"^u_ring_node\.u_core_ready_sync\.", core, "core_clk"),
        (r"^u_lane[0-3]\.u_rx_fifo\.u_sync_core_rst\.", core, "core_clk"),
        (r"^u_lane[0-3]\.u_rx_fifo\.u_sync_run\.", rx, "rx_clk"),
        (r"^u_lane[0-3]\.u_rx_fifo\.u_sync_rx_rst\.", rx, "rx_clk"),
        (r"^u_core_rst_sync\.chain\[0\]", 1e12 / max(periods["core"], CORE_RESET_LEAST_PS), "release"),
        (r"^u_rx_rst_sync[0-3]\.chain\[0\]", rx, "release"),
        (r"^u_ring_rst_sync\.chain\[0\]", ring, "release"),
    ]
    for pattern, rate, source in levels:
        if re.search(pattern, name):
            return rate, source
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slack")
    parser.add_argument("--periods", nargs=3, type=float, required=True, metavar=("CORE", "RX", "RING"),
                        help="clock periods in ps")
    parser.add_argument("summaries", nargs="+")
    parser.add_argument("--recovery", nargs="+", default=[])
    parser.add_argument("--target-years", type=float, default=1000.0)
    parser.add_argument("--out")
    arguments = parser.parse_args()
    periods = dict(zip(("core", "rx", "ring"), arguments.periods))
    cells = read_tau(arguments.summaries, "data characterization", ("rise", "fall"))
    recovery = read_tau(arguments.recovery, "recovery characterization", ("release",)) if arguments.recovery else {}

    rows = []
    pattern = re.compile(r"^(\S+)\s+(\S+)\s+(rise|fall)\s+([\d.]+)\s+(-?[\d.]+)\s+(\S+)\s+(\S+)$")
    for line in open(arguments.slack):
        match = pattern.match(line.strip())
        if match:
            rows.append(match.groups())
    if not rows:
        sys.exit(f"mtbf: no synchronizer lines in {arguments.slack}")

    lines = [f"Clock periods {periods['core']:g}, {periods['rx']:g} and {periods['ring']:g} ps "
             "(core_clk, rx_clk, ring_clk)", "",
             f"{'first stage':52s} {'cell':24s} {'period':>7s} {'t_r':>7s} {'tau':>6s} {'T0':>7s} "
             f"{'changes':>9s} {'bound':>8s} {'MTBF':>10s}",
             f"{'':52s} {'':24s} {'ps':>7s} {'ps':>7s} {'ps':>6s} {'ps':>7s} {'MHz':>9s} {'':8s} {'years':>10s}"]
    errors = []
    total_rate = 0.0
    rates = {}
    least = {}
    for name, clock, edge, period, slack, first, second in rows:
        period, slack = float(period), float(slack)
        rate, source = change_rate(name, periods)
        if rate is None:
            errors.append(f"no change rate for {name}")
            lines.append(f"{name:52s} {first:24s} {period:7.1f} {slack:7.1f}  no change rate known")
            continue
        kind = source if source in ("stream", "release") else "level"
        table = recovery if kind == "release" else cells
        if first not in table:
            if kind == "release":
                errors.append(f"no tau for {name} ({first} recovery)")
                lines.append(f"{name:52s} {first:24s} {period:7.1f} {slack:7.1f}  no recovery tau measured for "
                             "this cell")
            else:
                errors.append(f"no tau for {name} ({first})")
                lines.append(f"{name:52s} {first:24s} {period:7.1f} {slack:7.1f}  no tau measured for this cell")
            continue

        # The slack is t_r, since the timer's setup slack at SS already leaves out the uncertainty and derates.
        tau, t0 = table[first]
        failures = t0 * 1e-12 * (1e12 / period) * rate * math.exp(-slack / tau)
        total_rate += failures
        rates[kind] = rates.get(kind, 0.0) + failures
        years = math.inf if failures == 0 else 1 / failures / SECONDS_A_YEAR
        least[kind] = min(least.get(kind, math.inf), years)
        lines.append(f"{name:52s} {first:24s} {period:7.1f} {slack:7.1f} {tau:6.2f} {t0:7.2f} "
                     f"{rate / 1e6:9.2f} {source:>8s} {years:10.2e}")

    streams = sum(1 for row in rows if change_rate(row[0], periods)[1] == "stream")
    releases = sum(1 for row in rows if change_rate(row[0], periods)[1] == "release")
    total_years = math.inf if total_rate == 0 else 1 / total_rate / SECONDS_A_YEAR
    lines.append("")
    lines.append(f"synchronizers: {len(rows)}, of a stream {streams}, least MTBF of a stream "
                 f"{least.get('stream', math.inf):.2e} years, of a level {least.get('level', math.inf):.2e} years")
    if rates.get("stream", 0) > 0:
        lines.append(f"stream synchronizers together: {1 / rates['stream'] / SECONDS_A_YEAR:.2e} years")
    if rates.get("release", 0) > 0:
        lines.append(f"reset releases: {releases}, least MTBF {least['release']:.2e} years, together "
                     f"{1 / rates['release'] / SECONDS_A_YEAR:.2e} years")
    verdict = "PASS" if not errors and total_years >= arguments.target_years else "FAIL"
    lines.append(f"block: {total_years:.2e} years against a target of {arguments.target_years:g} years")
    lines.append(f"MTBF {verdict}")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as channel:
            channel.write(text + "\n")
    if errors:
        sys.exit("mtbf: " + ", ".join(errors))
    if verdict != "PASS":
        sys.exit(f"mtbf: the block's {total_years:.2e} years miss the target of {arguments.target_years:g}")


if __name__ == "__main__":
    main()
