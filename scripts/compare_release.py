import argparse
import hashlib
import sys
from decimal import Decimal, InvalidOperation

MACRO_MASTERS = ("fakeram7_256x32", "fakeregfile_64x64")
SUPPLY_USES = ("POWER", "GROUND")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRE_NAMES = {"STRIPE": "straps", "FOLLOWPIN": "rails", "DRCFILL": "fill patches", "RING": "rings"}


class InputError(Exception):
    pass


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise InputError(f"{where}: '{text}' is not a number")


def microns(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def digest(lines):
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()[:16]


def read_text(path, kind):
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read the {kind} {path}: {error}")


# LEF ABSTRACT
def skip_statement(tokens, index):
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    return index + 1


def lef_port(tokens, index, pin, shapes):
    layer = None
    while index < len(tokens) and tokens[index] != "END":
        keyword = tokens[index]
        end = skip_statement(tokens, index)
        values = tokens[index + 1:end - 1]
        if values[:1] == ["MASK"]:
            values = values[2:]
        if keyword == "LAYER":
            layer = values[0]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise InputError(f"pin {pin} has a {keyword} before any LAYER")
            points = [number(value, f"pin {pin}") for value in values]
            if keyword == "RECT":
                if len(points) != 4:
                    raise InputError(f"pin {pin} has a RECT of {len(points)} numbers")
                left, right = sorted(points[0::2])
                bottom, top = sorted(points[1::2])
                points = [left, bottom, right, top]
            shapes.add((layer, keyword, " ".join(microns(point) for point in points)))
        elif keyword == "VIA":
            place = " ".join(microns(number(value, f"pin {pin}")) for value in values[:2])
            shapes.add((values[2], "VIA", place))
        index = end
    if index >= len(tokens):
        raise InputError(f"pin {pin} has a PORT without END")
    return index + 1


def lef_pin(tokens, index, pins):
    name = tokens[index]
    pin = {"direction": "-", "use": "SIGNAL", "shapes": set()}
    index += 1
    while index < len(tokens) and tokens[index:index + 2] != ["END", name]:
        keyword = tokens[index]
        if keyword == "PORT":
            index = lef_port(tokens, index + 1, name, pin["shapes"])
            continue
        end = skip_statement(tokens, index)
        if keyword == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif keyword == "USE":
            pin["use"] = tokens[index + 1]
        index = end
    if index >= len(tokens):
        raise InputError(f"pin {name} has no END {name}")
    if not pin["shapes"]:
        raise InputError(f"pin {name} has no shape")
    if name in pins:
        raise InputError(f"pin {name} is given twice")
    pins[name] = pin
    return index + 2


def read_lef(path):
    lines = [line.split("#", 1)[0] for line in read_text(path, "LEF").splitlines()]
    tokens = " ".join(lines).replace(";", " ; ").split()
    if "MACRO" not in tokens:
        raise InputError(f"{path} has no MACRO")
    index = tokens.index("MACRO") + 1
    macro = tokens[index]
    outline = {"size": None, "origin": "0 0", "pins": {}}
    index += 1

    while index < len(tokens) and tokens[index:index + 2] != ["END", macro]:
        keyword = tokens[index]
        if keyword == "PIN":
            index = lef_pin(tokens, index + 1, outline["pins"])
        elif keyword == "OBS":
            index = tokens.index("END", index) + 1
        else:
            end = skip_statement(tokens, index)
            values = tokens[index + 1:end - 1]
            if keyword == "SIZE" and len(values) == 3 and values[1] == "BY":
                outline["size"] = f"{microns(number(values[0], 'SIZE'))} {microns(number(values[2], 'SIZE'))}"
            elif keyword == "ORIGIN" and len(values) == 2:
                outline["origin"] = " ".join(microns(number(value, "ORIGIN")) for value in values)
            index = end

    if index >= len(tokens):
        raise InputError(f"{path} ends inside MACRO {macro}")
    if outline["size"] is None:
        raise InputError(f"MACRO {macro} of {path} has no SIZE")
    if not outline["pins"]:
        raise InputError(f"MACRO {macro} of {path} has no pins")
    return outline


# ROUTED DEF
def def_section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise InputError(f"{path} has no {name} section")
    return text[text.index(";", start) + 1:end]


def def_point(tokens, index, previous, where):
    if tokens[index] != "(":
        raise InputError(f"{where}: expected a point at '{tokens[index]}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise InputError(f"{where}: a point of {len(values)} values")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise InputError(f"{where}: '*' in the first point of a wire")
            point.append(previous[axis])
        else:
            point.append(int(value))
    extension = values[2] if len(values) == 3 else ""
    return tuple(point), extension, close + 1


def def_wire(tokens, index, net, segments, vias):
    layer, width = tokens[index], tokens[index + 1]
    index += 2
    shape = "-"
    while tokens[index:index + 1] == ["+"] and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
        if tokens[index + 1] == "SHAPE":
            shape = tokens[index + 2]
        index += 3

    # Segments after a via in the middle of a path keep the layer of the path's start. The grid writes
    # each via as a wire of its own, and a change to such a path still shows in the digest.
    previous = None
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        if tokens[index] == "MASK":
            index += 2
        elif tokens[index] == "(":
            point, extension, index = def_point(tokens, index, previous, f"net {net}")
            if previous is not None:
                start, end = sorted((previous, point))
                length = abs(end[0] - start[0]) + abs(end[1] - start[1])
                text = f"{width} {start[0]} {start[1]} {end[0]} {end[1]} {extension}"
                segments.setdefault((layer, shape), []).append((text, length))
            previous = point
        else:
            if previous is None:
                raise InputError(f"net {net}: via {tokens[index]} without a point")
            name = tokens[index]
            place = [str(previous[0]), str(previous[1])]
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                place.append(tokens[index])
                index += 1
            if tokens[index:index + 1] == ["DO"]:
                place += tokens[index:index + 7]
                index += 7
            vias.setdefault(name, []).append(" ".join(place))
    return index


def def_points(tokens, index, where):
    points = []
    while tokens[index:index + 1] == ["("]:
        point, _, index = def_point(tokens, index, points[-1] if points else None, where)
        points.append(point)
    return points, index


def def_supply_net(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    net = tokens[1]
    segments = {}
    vias = {}
    index = 2
    while index < len(tokens):
        keyword = tokens[index + 1] if tokens[index] == "+" and index + 1 < len(tokens) else None
        if tokens[index] == "NEW":
            index = def_wire(tokens, index + 1, net, segments, vias)
        elif keyword in ("ROUTED", "FIXED", "COVER"):
            index = def_wire(tokens, index + 2, net, segments, vias)
        elif keyword == "SHIELD":
            index = def_wire(tokens, index + 3, net, segments, vias)
        elif keyword in ("RECT", "POLYGON"):
            layer = tokens[index + 2]
            points, index = def_points(tokens, index + 3, f"net {net}")
            if keyword == "RECT":
                (left, right), (bottom, top) = sorted(x for x, _ in points), sorted(y for _, y in points)
                points = [(left, bottom), (right, top)]
            text = " ".join(f"{x} {y}" for x, y in points)
            segments.setdefault((layer, keyword), []).append((text, 0))
        elif keyword == "VIA":
            name = tokens[index + 2]
            orientation = tokens[index + 3] if tokens[index + 3] in ORIENTATIONS else ""
            points, index = def_points(tokens, index + 3 + bool(orientation), f"net {net}")
            vias.setdefault(name, []).extend(f"{x} {y} {orientation}" for x, y in points)
        else:
            index += 1
    return net, segments, vias


def read_def(path):
    text = read_text(path, "DEF")
    if "\nEND DESIGN" not in text:
        raise InputError(f"{path} has no END DESIGN")
    if "\nCOMPONENTS " not in text:
        raise InputError(f"{path} has no COMPONENTS section")
    header = text[:text.find("\nCOMPONENTS ")].split()
    if "DISTANCE" not in header:
        raise InputError(f"{path} gives no UNITS DISTANCE MICRONS")
    scale = number(header[header.index("DISTANCE") + 2], "UNITS")
    outline = {"die": None, "macros": {}, "grid": {}, "vias": {}}

    # DIE AREA
    if "DIEAREA" not in header:
        raise InputError(f"{path} has no DIEAREA")
    start = header.index("DIEAREA") + 1
    area = header[start:header.index(";", start)]
    values = [value for value in area if value not in ("(", ")")]
    if len(values) < 4 or len(values) % 2:
        raise InputError(f"{path} has a DIEAREA of {len(values)} numbers")
    outline["die"] = " ".join(microns(number(value, "DIEAREA") / scale) for value in values)

    # MACROS
    for statement in def_section(text, "COMPONENTS", path).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 3 or tokens[2] not in MACRO_MASTERS:
            continue
        status, place = "UNPLACED", "- - -"
        for status_word in ("FIXED", "PLACED", "COVER"):
            if status_word in tokens:
                at = tokens.index(status_word)
                point, _, after = def_point(tokens, at + 1, None, f"component {tokens[1]}")
                status = status_word
                place = " ".join(microns(Decimal(value) / scale) for value in point) + " " + tokens[after]
        outline["macros"][tokens[1]] = f"{tokens[2]} {status} {place}"
    if not outline["macros"]:
        raise InputError(f"{path} places no macro of {', '.join(MACRO_MASTERS)}")

    # POWER GRID
    for statement in def_section(text, "SPECIALNETS", path).split(";"):
        words = statement.split()
        if "USE" not in words or words[words.index("USE") + 1] not in SUPPLY_USES:
            continue
        net, segments, vias = def_supply_net(statement)
        if not segments:
            raise InputError(f"supply net {net} of {path} has no wiring")
        for (layer, shape), items in segments.items():
            length = microns(Decimal(sum(length for _, length in items)) / scale)
            wires = [entry for entry, _ in items]
            outline["grid"][(net, layer, shape)] = f"segments {len(items)} length {length} digest {digest(wires)}"
        for name, places in vias.items():
            outline["vias"][(net, name)] = f"count {len(places)} digest {digest(places)}"
    if not outline["grid"]:
        raise InputError(f"{path} has no supply net with wiring")
    return outline


# REFERENCE
def write_reference(path, outline, release, tag):
    lines = [f"# Generated by scripts/compare_release.py --write from the hand-off LEF and routed DEF of "
             f"release {release} (tag {tag}).",
             f"release {release}",
             f"size {outline['size']}",
             f"origin {outline['origin']}",
             f"die {outline['die']}"]
    for name, pin in outline["pins"].items():
        for layer, kind, place in sorted(pin["shapes"]):
            lines.append(f"pin {name} {pin['direction']} {pin['use']} {layer} {kind} {place}")
    for name, macro in sorted(outline["macros"].items()):
        lines.append(f"macro {name} {macro}")
    for key, summary in sorted(outline["grid"].items()):
        lines.append(f"grid {' '.join(key)} {summary}")
    for key, summary in sorted(outline["vias"].items()):
        lines.append(f"via {' '.join(key)} {summary}")
    try:
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        raise InputError(f"cannot write {path}: {error}")


def read_reference(path):
    outline = {"release": None, "size": None, "origin": None, "die": None,
               "pins": {}, "macros": {}, "grid": {}, "vias": {}}
    for line_number, line in enumerate(read_text(path, "reference").splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword, values = words[0], words[1:]
        if keyword in ("release", "size", "origin", "die") and values:
            outline[keyword] = " ".join(values)
        elif keyword == "pin" and len(values) >= 6:
            name, direction, use = values[:3]
            pin = outline["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": set()})
            if (pin["direction"], pin["use"]) != (direction, use):
                raise InputError(f"{path} line {line_number}: pin {name} changes its direction or use")
            pin["shapes"].add((values[3], values[4], " ".join(values[5:])))
        elif keyword == "macro" and len(values) == 6:
            outline["macros"][values[0]] = " ".join(values[1:])
        elif keyword == "grid" and len(values) == 9:
            outline["grid"][tuple(values[:3])] = " ".join(values[3:])
        elif keyword == "via" and len(values) == 6:
            outline["vias"][tuple(values[:2])] = " ".join(values[2:])
        else:
            raise InputError(f"{path} line {line_number} is not understood: {line}")
    for part in ("release", "size", "origin", "die", "pins", "macros", "grid"):
        if not outline[part]:
            raise InputError(f"{path} gives no {part}")
    return outline


# COMPARISON
def points(text):
    values = text.split()
    return " ".join(f"({x}, {y})" for x, y in zip(values[0::2], values[1::2]))


def shape_text(shape):
    layer, kind, place = shape
    if kind == "VIA":
        return f"via {layer} at {points(place)}"
    if kind == "POLYGON":
        return f"{layer} polygon {points(place)}"
    return f"{layer} at {points(place)}"


def macro_text(summary):
    master, status, x, y, orientation = summary.split()
    if status == "UNPLACED":
        return f"{master} UNPLACED"
    return f"{master} {status} at ({x}, {y}) {orientation}"


def wiring_text(summary):
    words = summary.split()
    return f"{words[1]} segments of {words[3]} um"


def compare_pins(before, after, release):
    failures = []
    for name, pin in before.items():
        if name not in after:
            failures.append(f"FAIL: pin {name} of release {release} is missing")
            continue
        now = after[name]
        if (pin["direction"], pin["use"]) != (now["direction"], now["use"]):
            failures.append(f"FAIL: pin {name} is {pin['direction']} {pin['use']} in release {release}, "
                            f"now {now['direction']} {now['use']}")
        lost = ", ".join(shape_text(shape) for shape in sorted(pin["shapes"] - now["shapes"]))
        found = ", ".join(shape_text(shape) for shape in sorted(now["shapes"] - pin["shapes"]))
        if lost and found:
            failures.append(f"FAIL: pin {name} on {lost} in release {release}, now on {found}")
        elif lost:
            failures.append(f"FAIL: pin {name} on {lost} in release {release}, now missing there")
        elif found:
            failures.append(f"FAIL: pin {name} now also on {found}, not in release {release}")
    for name in after:
        if name not in before:
            failures.append(f"FAIL: pin {name} is not in release {release}")
    return failures


def compare_summaries(before, after, release, describe, counted):
    failures = []
    for key in sorted(set(before) | set(after)):
        old, new = before.get(key), after.get(key)
        if old == new:
            continue
        if new is None:
            failures.append(f"FAIL: {describe(key)} differ: {counted(old)} in release {release}, now none")
        elif old is None:
            failures.append(f"FAIL: {describe(key)} differ: none in release {release}, now {counted(new)}")
        elif counted(old) == counted(new):
            failures.append(f"FAIL: {describe(key)} differ: {counted(old)} in release {release}, "
                            f"now {counted(new)} at other places")
        else:
            failures.append(f"FAIL: {describe(key)} differ: {counted(old)} in release {release}, now {counted(new)}")
    return failures


def compare(before, after):
    release = before["release"]
    failures = []
    if before["size"] != after["size"]:
        failures.append(f"FAIL: LEF SIZE is {before['size'].replace(' ', ' BY ')} in release {release}, "
                        f"now {after['size'].replace(' ', ' BY ')}")
    if before["origin"] != after["origin"]:
        failures.append(f"FAIL: LEF ORIGIN is {points(before['origin'])} in release {release}, "
                        f"now {points(after['origin'])}")
    if before["die"] != after["die"]:
        failures.append(f"FAIL: die area is {points(before['die'])} in release {release}, now {points(after['die'])}")

    failures += compare_pins(before["pins"], after["pins"], release)

    for name in sorted(set(before["macros"]) | set(after["macros"])):
        old, new = before["macros"].get(name), after["macros"].get(name)
        if old == new:
            continue
        if new is None:
            failures.append(f"FAIL: macro {name} {macro_text(old)} in release {release} is missing")
        elif old is None:
            failures.append(f"FAIL: macro {name} {macro_text(new)} is not in release {release}")
        else:
            failures.append(f"FAIL: macro {name} {macro_text(old)} in release {release}, now {macro_text(new)}")

    def wiring(key):
        net, layer, shape = key
        return f"{net} {layer} {WIRE_NAMES.get(shape, shape.lower() + ' wires')}"

    failures += compare_summaries(before["grid"], after["grid"], release, wiring, wiring_text)
    failures += compare_summaries(before["vias"], after["vias"], release,
                                  lambda key: f"{key[0]} vias {key[1]}", lambda summary: summary.split()[1])
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Compare die, pins, macro places and power grid of a hand-off LEF and routed DEF with a release.")
    parser.add_argument("lef", help="hand-off LEF abstract")
    parser.add_argument("def_file", metavar="def", help="routed DEF")
    parser.add_argument("reference", help="reference text file of the release")
    parser.add_argument("--write", action="store_true", help="write the reference instead of comparing")
    parser.add_argument("--release", help="release name written with --write, such as 1.0")
    parser.add_argument("--tag", help="git tag of that release, written with --write")
    args = parser.parse_args()
    if args.write and not (args.release and args.tag):
        parser.error("--write needs --release and --tag")

    try:
        current = read_lef(args.lef)
        current.update(read_def(args.def_file))
        if args.write:
            write_reference(args.reference, current, args.release, args.tag)
            print(f"wrote {args.reference}: {len(current['pins'])} pins, {len(current['macros'])} macros, "
                  f"{len(current['grid'])} wiring groups, {len(current['vias'])} via groups")
            return 0
        reference = read_reference(args.reference)
    except (InputError, IndexError, ValueError) as error:
        if not isinstance(error, InputError):
            error = f"cannot parse the inputs ({type(error).__name__}: {error})"
        print(f"FAIL: {error}")
        if not args.write:
            print("RELEASE OUTLINE FAIL")
        return 1

    failures = compare(reference, current)
    for line in failures:
        print(line)
    print(f"compared with release {reference['release']}: {len(reference['pins'])} pins, "
          f"{len(reference['macros'])} macros, {len(reference['grid'])} wiring groups, "
          f"{len(reference['vias'])} via groups")
    print("RELEASE OUTLINE FAIL" if failures else "RELEASE OUTLINE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
