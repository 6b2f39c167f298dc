#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time
from pathlib import Path


def children_map():
    children = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry.name))
    return children


def tree(root):
    children = children_map()
    found, queue = [], [root]
    while queue:
        pid = queue.pop()
        found.append(pid)
        queue.extend(children.get(pid, []))
    return found


def memory_kib(pid):
    rss = pss = 0
    name = "?"
    try:
        name = Path(f"/proc/{pid}/comm").read_text().strip()
        for line in Path(f"/proc/{pid}/smaps_rollup").read_text().splitlines():
            if line.startswith("Rss:"):
                rss = int(line.split()[1])
            elif line.startswith("Pss:"):
                pss = int(line.split()[1])
    except OSError:
        pass
    return rss, pss, name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        sys.exit("tree_memory: no command")
    if not Path("/proc/self/smaps_rollup").exists():
        sys.exit("tree_memory: /proc/PID/smaps_rollup is missing, so the tree cannot be sampled")

    # GNU time gives the largest single process, but a sign-off runs many at once, so each sample sums
    # the resident and the proportional set size (shared pages split among their users) over the tree.
    start = time.time()
    process = subprocess.Popen(command)
    samples = 0
    peak = {"rss": (0, 0.0, []), "pss": (0, 0.0, [])}
    while process.poll() is None:
        rows = [memory_kib(pid) + (pid,) for pid in tree(process.pid)]
        total_rss = sum(row[0] for row in rows)
        total_pss = sum(row[1] for row in rows)
        now = time.time() - start
        samples += 1
        if total_rss > peak["rss"][0]:
            peak["rss"] = (total_rss, now, rows)
        if total_pss > peak["pss"][0]:
            peak["pss"] = (total_pss, now, rows)
        time.sleep(arguments.interval)
    status = process.returncode
    elapsed = time.time() - start

    lines = [f"command: {' '.join(command)}",
             f"exit status {status} after {elapsed:.0f} s, {samples} samples every {arguments.interval:g} s", ""]
    for kind in ("pss", "rss"):
        total, at, rows = peak[kind]
        lines.append(f"peak {kind.upper()} of the tree: {total / 1048576:.2f} GiB at {at:.0f} s, "
                     f"{len(rows)} processes")
    lines.append("")
    lines.append("processes at the PSS peak, largest first (RSS and PSS in MiB):")
    for rss, pss, name, pid in sorted(peak["pss"][2], key=lambda row: -row[1])[:15]:
        lines.append(f"  {pid:>8} {name:<16} {rss / 1024:9.0f} {pss / 1024:9.0f}")
    if samples == 0:
        lines.append("TREE MEMORY FAIL: no sample was taken")
        status = status or 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))
    sys.exit(status)


if __name__ == "__main__":
    main()
