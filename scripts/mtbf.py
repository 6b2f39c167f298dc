#!/usr/bin/env python3
"""MTBF of every synchronizer from the layout's slack and the flops' measured tau and T0.

    python3 scripts/mtbf.py SYNC_SLACK.rpt RX_PERIOD_PS METASTABILITY_SUMMARY.txt ... [--out REPORT]

The resolution time is the setup slack of the path from the first stage to the second at SS, which
already leaves out the uncertainty and the derates. For each first stage the cell's 6 to 10 tau fit is
taken, with the larger tau and T0 of its two data edges. A two-flop synchronizer of a continuous stream
gets an MTBF, MTBF = exp(t_r / tau) / (T0 f_clock f_data); one of a level that changes on events (a reset,
a run flag, a four-phase handshake) gets the probability of a failure at each change, T0 f_clock
exp(-t_r / tau). A reset synchronizer's first register is listed unjudged: it resolves through three more
stages, and its cell's recovery metastability is not measured.
"""
import argparse
import math
import re
import sys


def read_tau(paths):
    cells = {}
    lines = [line for path in paths for line in open(path)]
    for line in lines:
        fields = line.split()
        if len(fields) >= 5 and fields[2] == "6-10" and re.match(r"\w+_ASAP7_75t_\w+$", fields[0]):
            tau, t0 = float(fields[3]), float(fields[4])
            old = cells.get(fields[0], (0.0, 0.0))
            cells[fields[0]] = (max(old[0], tau), max(old[1], t0))
    if not cells:
        sys.exit(f"mtbf: no 6-10 tau fit in {' '.join(paths)}")
    return cells


def data_rate(name, rx_hz):
    """Changes per second at the first stage, or None for a level that changes on events."""
    gray = re.search(r"u_sync_gray\.meta\[([0-3])\]", name)
    if gray:
        bit = int(gray.group(1))
        # A 4-bit reflected Gray count of one word per rx cycle: bit k changes every 2^(k+1) words, the
        # top bit every 8.
        return rx_hz / 2 ** min(bit + 1, 3)
    if "u_sync_toggle.meta" in name:
        return rx_hz
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slack")
    parser.add_argument("rx_period_ps", type=float)
    parser.add_argument("summaries", nargs="+")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    cells = read_tau(arguments.summaries)
    rx_hz = 1e12 / arguments.rx_period_ps

    rows = []
    pattern = re.compile(r"^(\S+)\s+(\S+)\s+(rise|fall)\s+([\d.]+)\s+(-?[\d.]+)\s+(\S+)\s+(\S+)$")
    for line in open(arguments.slack):
        match = pattern.match(line.strip())
        if match:
            rows.append(match.groups())
    if not rows:
        sys.exit(f"mtbf: no synchronizer lines in {arguments.slack}")

    lines = [f"{'first stage':52s} {'cell':20s} {'period':>7s} {'t_r':>7s} {'tau':>6s} {'T0':>5s} "
             f"{'f_data':>9s} {'MTBF or failure a change':>26s}",
             f"{'':52s} {'':20s} {'ps':>7s} {'ps':>7s} {'ps':>6s} {'ps':>5s} {'MHz':>9s}"]
    unjudged = []
    worst_years = math.inf
    for name, clock, edge, period, slack, first, second in rows:
        period, slack = float(period), float(slack)
        if first.startswith("DFFASRHQN"):
            lines.append(f"{name:52s} {first:20s} {period:7.1f} {slack:7.1f}  not judged: released through three "
                         "more stages, recovery metastability not measured")
            continue
        if first not in cells:
            unjudged.append(f"{name} ({first})")
            lines.append(f"{name:52s} {first:20s} {period:7.1f} {slack:7.1f}  no tau measured for this cell")
            continue
        tau, t0 = cells[first]
        clock_hz = 1e12 / period
        exponent = slack / tau
        rate = data_rate(name, rx_hz)
        if rate is None:
            probability = t0 * 1e-12 * clock_hz * math.exp(-exponent)
            verdict = f"{probability:.1e} a change"
            rate_text = "events"
        else:
            seconds = math.exp(exponent) / (t0 * 1e-12 * clock_hz * rate)
            years = seconds / 3.156e7
            worst_years = min(worst_years, years)
            verdict = f"{years:.2e} years"
            rate_text = f"{rate / 1e6:.1f}"
        lines.append(f"{name:52s} {first:20s} {period:7.1f} {slack:7.1f} {tau:6.2f} {t0:5.2f} {rate_text:>9s} "
                     f"{verdict:>26s}")
    streams = sum(1 for row in rows if data_rate(row[0], rx_hz) is not None)
    lines.append("")
    lines.append(f"synchronizers of a stream: {streams}, least MTBF {worst_years:.2e} years; "
                 f"without a measured tau: {len(unjudged)}")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as channel:
            channel.write(text + "\n")
    if unjudged:
        sys.exit("mtbf: no tau for " + ", ".join(unjudged))


if __name__ == "__main__":
    main()
