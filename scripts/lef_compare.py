#!/usr/bin/env python3
"""Compare two abstracts of one block by content: the macro's class, size and site, and every pin and
obstruction as a set of shapes, so that the order in which a writer lists them does not count.

    python3 scripts/lef_compare.py OLD.lef NEW.lef
"""
import re
import sys


def read(path):
    macro = {}
    pins = {}
    obstructions = []
    header = []
    current = None
    shapes = None
    layer = None
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = True
            continue
        if not inside:
            continue
        if words[0] == "PIN":
            current = words[1]
            pins[current] = {"attributes": [], "shapes": []}
            shapes = pins[current]["shapes"]
            continue
        if words[0] == "OBS":
            current = "OBS"
            shapes = obstructions
            continue
        if words[0] == "END" and len(words) > 1 and current is not None and words[1] == current:
            current = None
            shapes = None
            continue
        if words[0] == "END" and len(words) == 1 and current == "OBS":
            current = None
            shapes = None
            continue
        if words[0] == "END" and len(words) > 1 and current is None:
            inside = False
            continue
        if current is None:
            header.append(" ".join(words))
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shapes.append((layer, tuple(words[1:5])))
        elif words[0] in ("PORT", "END"):
            continue
        elif current != "OBS":
            pins[current]["attributes"].append(" ".join(words))
    if not pins:
        sys.exit(f"lef_compare: no pins in {path}")
    for pin in pins.values():
        pin["attributes"].sort()
        pin["shapes"].sort()
    obstructions.sort()
    header.sort()
    return header, pins, obstructions


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old, new = (read(path) for path in sys.argv[1:])
    faults = []
    if old[0] != new[0]:
        faults.append(f"macro header differs: {sorted(set(old[0]) ^ set(new[0]))[:4]}")
    for name in sorted(set(old[1]) | set(new[1])):
        if name not in new[1] or name not in old[1]:
            faults.append(f"pin {name} is in one abstract only")
        elif old[1][name] != new[1][name]:
            faults.append(f"pin {name} differs")
    if old[2] != new[2]:
        faults.append(f"obstructions differ: {len(old[2])} and {len(new[2])} shapes")
    for fault in faults:
        print(f"FAIL: {fault}")
    shapes = sum(len(pin["shapes"]) for pin in new[1].values())
    verdict = "PASS" if not faults else "FAIL"
    print(f"LEF COMPARE {verdict}: {len(new[1])} pins with {shapes} shapes, {len(new[2])} obstruction shapes")
    sys.exit(0 if not faults else 1)


if __name__ == "__main__":
    main()
