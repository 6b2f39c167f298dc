#!/usr/bin/env python3
"""Compare two abstracts of one block by content: the macro's class, size and site, and every pin and
obstruction as a set of shapes, so that the order in which a writer lists them does not count. Obstruction
shapes on the layers given with --listed (for example the threshold-voltage implants that a new cell flavour
brings) are printed where they differ but do not fail the comparison.

With --outline the new abstract is a derivative in another outline of the same width: its size, its
obstructions and its supply pins, which are the grid's straps, are listed where they differ; every signal
pin keeps its direction, use, layer and shape; south pins stand where they stood; north pins keep their x and
move with the north edge, which is listed; anything else fails.

    python3 scripts/lef_compare.py OLD.lef NEW.lef [--listed LAYER,LAYER] [--outline]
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


def size(header):
    for line in header:
        words = line.split()
        if words[0] == "SIZE":
            return float(words[1]), float(words[3])
    sys.exit("lef_compare: no SIZE in the macro header")


def supply(pin):
    return any(a in ("USE POWER ;", "USE GROUND ;") for a in pin["attributes"])


def outline(old, new):
    """Faults of a derivative's abstract against the old one's, and the listed differences."""
    faults = []
    (old_width, old_height), (new_width, new_height) = size(old[0]), size(new[0])
    shift = round(new_height - old_height, 4)
    if [l for l in old[0] if not l.startswith("SIZE")] != [l for l in new[0] if not l.startswith("SIZE")]:
        faults.append("macro header differs beside its size")
    if old_width != new_width:
        faults.append(f"width {new_width} differs from {old_width}")
    if shift:
        print(f"LISTED: size {old_width:g} by {old_height:g} um, now {new_width:g} by {new_height:g} um")
    moved = 0
    for name in sorted(set(old[1]) | set(new[1])):
        if name not in new[1] or name not in old[1]:
            faults.append(f"pin {name} is in one abstract only")
            continue
        before, after = old[1][name], new[1][name]
        if before["attributes"] != after["attributes"]:
            faults.append(f"pin {name} differs in direction or use")
            continue
        if supply(before):
            if before["shapes"] != after["shapes"]:
                print(f"LISTED: supply pin {name}: {len(before['shapes'])} strap shapes, now {len(after['shapes'])}")
            continue
        if before["shapes"] == after["shapes"]:
            if any(float(r[3]) >= old_height for _, r in before["shapes"]) and shift:
                faults.append(f"pin {name} stayed on the old north edge")
            continue
        north = all(float(r[3]) >= old_height for _, r in before["shapes"])
        expected = sorted((layer, tuple(f"{float(v) + (shift if i % 2 else 0):g}" for i, v in enumerate(r)))
                          for layer, r in before["shapes"])
        found = sorted((layer, tuple(f"{float(v):g}" for v in r)) for layer, r in after["shapes"])
        if north and expected == found:
            moved += 1
        else:
            faults.append(f"pin {name} differs")
    if moved:
        print(f"LISTED: {moved} north pins moved {shift:g} um with the north edge, each keeping its x, layer and shape")
    if old[2] != new[2]:
        print(f"LISTED: obstructions follow the outline: {len(old[2])} shapes, now {len(new[2])}")
    return faults


def main():
    arguments = sys.argv[1:]
    listed = set()
    derivative = "--outline" in arguments
    if derivative:
        arguments.remove("--outline")
    if len(arguments) == 4 and arguments[2] == "--listed":
        listed = set(arguments[3].split(","))
        arguments = arguments[:2]
    if len(arguments) != 2:
        sys.exit(__doc__)
    old, new = (read(path) for path in arguments)
    if derivative:
        faults = outline(old, new)
        for fault in faults:
            print(f"FAIL: {fault}")
        verdict = "PASS" if not faults else "FAIL"
        print(f"LEF COMPARE {verdict}: {len(new[1])} pins against the other outline's")
        sys.exit(0 if not faults else 1)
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
