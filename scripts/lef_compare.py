#!/usr/bin/env python3
"""Compare two abstracts of one block by content: the macro's class, size and site, and every pin and
obstruction as a set of shapes, so that the order in which a writer lists them does not count. Obstruction
shapes on the layers given with --listed (for example the threshold-voltage implants that a new cell flavour
brings) are printed where they differ but do not fail the comparison.

    python3 scripts/lef_compare.py OLD.lef NEW.lef [--listed LAYER,LAYER]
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
    arguments = sys.argv[1:]
    listed = set()
    if len(arguments) == 4 and arguments[2] == "--listed":
        listed = set(arguments[3].split(","))
        arguments = arguments[:2]
    if len(arguments) != 2:
        sys.exit(__doc__)
    old, new = (read(path) for path in arguments)
    faults = []
    if old[0] != new[0]:
        faults.append(f"macro header differs: {sorted(set(old[0]) ^ set(new[0]))[:4]}")
    for name in sorted(set(old[1]) | set(new[1])):
        if name not in new[1] or name not in old[1]:
            faults.append(f"pin {name} is in one abstract only")
        elif old[1][name] != new[1][name]:
            faults.append(f"pin {name} differs")
    for shape in sorted(set(old[2]) ^ set(new[2])):
        side = "old" if shape in old[2] else "new"
        if shape[0] in listed:
            print(f"LISTED: obstruction on {shape[0]} {' '.join(shape[1])} in the {side} abstract only")
        else:
            faults.append(f"obstruction on {shape[0]} {' '.join(shape[1])} in the {side} abstract only")
    for fault in faults:
        print(f"FAIL: {fault}")
    shapes = sum(len(pin["shapes"]) for pin in new[1].values())
    verdict = "PASS" if not faults else "FAIL"
    print(f"LEF COMPARE {verdict}: {len(new[1])} pins with {shapes} shapes, {len(new[2])} obstruction shapes")
    sys.exit(0 if not faults else 1)


if __name__ == "__main__":
    main()
