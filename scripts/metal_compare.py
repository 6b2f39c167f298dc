#!/usr/bin/env python3
"""What a metal-only change moved: the release's final DEF against the variant's.

Usage: metal_compare.py RELEASE.def VARIANT.def TOUCHED_NETS.txt

Reports cells added, removed, changed in master or moved, pins changed, special nets (the grid) changed,
and the nets whose connections or wires differ, split into the nets that the edit touched and all
others. It is a report for the run record; sign-off's frozen check judges the base layers. It exits 2
if a file lacks a section it reads or holds a statement it cannot parse.
"""
import re
import sys


def fail(text):
    print(f"metal_compare: {text}", file=sys.stderr)
    sys.exit(2)


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    entries = {}
    for statement in re.split(r";\s*\n", match.group(2)):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            fail(f"{path}: cannot parse in {name}: {statement[:80]}")
        words = statement.split()
        entries[words[1]] = " ".join(words[2:])
    if len(entries) != int(match.group(1)):
        fail(f"{path}: {name} declares {match.group(1)} entries and holds {len(entries)}")
    return entries


def split_net(body):
    """Connections and wiring of a net's DEF entry."""
    head, _, routed = body.partition("+ ROUTED")
    routed = re.sub(r"\+ USE \w+|\+ NONDEFAULTRULE \S+|\+ SOURCE \w+", "", routed)
    connections = sorted(re.findall(r"\( (\S+ \S+) \)", head))
    return connections, " ".join(routed.split())


def main():
    if len(sys.argv) != 4:
        fail("usage: metal_compare.py RELEASE.def VARIANT.def TOUCHED_NETS.txt")
    release_path, variant_path, touched_path = sys.argv[1:]
    release = open(release_path).read()
    variant = open(variant_path).read()
    touched = {line.strip() for line in open(touched_path) if line.strip()}

    lines = [f"Metal-only change: {variant_path} against {release_path}", ""]
    comps = [section(text, "COMPONENTS", path) for text, path in ((release, release_path), (variant, variant_path))]
    added = sorted(set(comps[1]) - set(comps[0]))
    removed = sorted(set(comps[0]) - set(comps[1]))
    changed = sorted(name for name in set(comps[0]) & set(comps[1]) if comps[0][name] != comps[1][name])
    lines.append(f"cells: {len(comps[0])} in the release, {len(comps[1])} in the variant; "
                 f"added {len(added)}, removed {len(removed)}, changed or moved {len(changed)}")
    for name in (added + removed + changed)[:20]:
        lines.append(f"  {name}: {comps[0].get(name, '-')} -> {comps[1].get(name, '-')}")

    pins = [section(text, "PINS", path) for text, path in ((release, release_path), (variant, variant_path))]
    pin_changes = sorted(name for name in set(pins[0]) | set(pins[1]) if pins[0].get(name) != pins[1].get(name))
    lines.append(f"pins: {len(pins[0])}, changed {len(pin_changes)}")

    special = [section(text, "SPECIALNETS", path) for text, path in ((release, release_path), (variant, variant_path))]
    special_changes = sorted(name for name in set(special[0]) | set(special[1])
                             if special[0].get(name) != special[1].get(name))
    lines.append(f"special nets (the grid): {len(special[0])}, changed {len(special_changes)}")

    nets = [section(text, "NETS", path) for text, path in ((release, release_path), (variant, variant_path))]
    new_nets = sorted(set(nets[1]) - set(nets[0]))
    gone_nets = sorted(set(nets[0]) - set(nets[1]))
    rewired, rerouted = [], []
    for name in sorted(set(nets[0]) & set(nets[1])):
        before, after = split_net(nets[0][name]), split_net(nets[1][name])
        if before[0] != after[0]:
            rewired.append(name)
        elif before[1] != after[1]:
            rerouted.append(name)
    lines.append(f"nets: {len(nets[0])} in the release, {len(nets[1])} in the variant; new {len(new_nets)}, "
                 f"gone {len(gone_nets)}")
    lines.append(f"nets with changed connections: {len(rewired)}")
    for name in rewired:
        lines.append(f"  {name}{'' if name in touched else '  (not in the edit)'}")
    others = [name for name in rerouted if name not in touched]
    lines.append(f"nets with the same connections and new wires: {len(rerouted)}, "
                 f"of them not touched by the edit: {len(others)}")
    for name in rerouted:
        lines.append(f"  {name}{'' if name in touched else '  (moved by the router)'}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
