#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

MACROS = ("fakeram7_256x32", "fakeregfile_64x64")
MACRO_INPUT = re.compile(r"^(ce_in|we_in|addr_in|wd_in|ren_in|raddr_in|wen_in|waddr_in|wdata_in|wmask_in)")
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
NOT_LOGIC = re.compile(r"^(FILLER|TAP|PHY_|DECAP)")


def fail(text):
    print(f"FAIL: {text}")
    print("MACRO CHANNELS FAIL")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not (units and components and nets):
        fail(f"{path} lacks UNITS, COMPONENTS or NETS")
    return int(units.group(1)), components.group(1), nets.group(1)


def main():
    parser = argparse.ArgumentParser(
        description="Hold buffers at the macro inputs and the use of the channels between macros, from a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells and macros")
    arguments = parser.parse_args()
    sizes = {}
    for path in arguments.lef:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    missing = [master for master in MACROS if master not in sizes]
    if missing:
        fail("no LEF size for " + " and ".join(missing))

    dbu, component_text, net_text = read_def(arguments.def_file)

    # COMPONENTS
    cells = {}
    for statement in component_text.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s.*?(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, int(x) / dbu, int(y) / dbu, orient)
    macros = {name: cell for name, cell in cells.items() if cell[0] in MACROS}
    if len(macros) != 15:
        fail(f"{len(macros)} macros in the DEF, not 15")

    # CHANNELS
    # A channel is a gap of more than 1 um between two macros of the north band that face each other across x.
    boxes = []
    for name, (master, x, y, orient) in macros.items():
        width, height = sizes[master]
        boxes.append((x, y, x + width, y + height, name))
    boxes.sort()
    channels = []
    for left, right in zip(boxes, boxes[1:]):
        bottom = max(left[1], right[1])
        top = min(left[3], right[3])
        if right[0] > left[2] + 1.0 and top > bottom:
            channels.append((left[2], bottom, right[0], top, f"{left[4]} | {right[4]}"))
    if not channels:
        fail("no channel between macros found")

    # NETS
    drivers = {}
    loads = defaultdict(list)
    wires = []
    for block in net_text.split(";"):
        block = block.strip()
        if not block.startswith("-"):
            continue
        head, _, routing = block.partition("+ ROUTED")
        net = head.split()[1]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst == "PIN":
                continue
            if pin in ("Y", "QN", "Q", "GCLK") or pin.startswith("rd_out") or pin.startswith("rdata_out"):
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
        for segment in re.split(r"\bNEW\b", routing):
            layer = re.match(r"\s*(M\d)", segment)
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
            if not layer or len(points) < 2:
                continue
            x0, y0 = (int(value) for value in points[0])
            for x, y in points[1:]:
                x1 = x0 if x == "*" else int(x)
                y1 = y0 if y == "*" else int(y)
                wires.append((layer.group(1), x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))
                x0, y0 = x1, y1
    if not wires:
        fail("no routed wires in the DEF")
    input_nets = {}
    for net, pins in loads.items():
        for inst, pin in pins:
            if inst in macros and MACRO_INPUT.match(pin):
                input_nets[(inst, pin)] = net

    # HOLD CHAINS
    # Buffers named hold* between a macro input and its first other driver.
    hold_per_macro = defaultdict(int)
    for (macro, pin), net in input_nets.items():
        seen = set()
        while net in drivers and drivers[net][0].startswith("hold") and net not in seen:
            seen.add(net)
            inst = drivers[net][0]
            hold_per_macro[macro] += 1
            upstream = [name for name, pins in loads.items() if (inst, "A") in pins]
            if not upstream:
                break
            net = upstream[0]

    print(f"{len(input_nets)} macro inputs, {sum(hold_per_macro.values())} hold buffers in chains ending on them")
    print(f"{'macro':44s} {'inputs':>6s} {'hold buffers':>12s}")
    for macro in sorted(macros):
        inputs = sum(1 for key in input_nets if key[0] == macro)
        print(f"{macro:44s} {inputs:6d} {hold_per_macro[macro]:12d}")

    # CHANNEL USE
    print()
    print(f"{'channel':64s} {'width':>6s} {'cells':>5s} {'hold':>4s} {'cell%':>6s} "
          + " ".join(f"{layer:>5s}" for layer in PITCH))
    for x0, y0, x1, y1, name in channels:
        area = (x1 - x0) * (y1 - y0)
        cell_area = 0.0
        count = 0
        hold = 0
        for inst, (master, x, y, orient) in cells.items():
            if master in MACROS or NOT_LOGIC.match(inst) or not (x0 <= x < x1 and y0 <= y < y1):
                continue
            count += 1
            hold += inst.startswith("hold")
            if master not in sizes:
                fail(f"no LEF size for {master}")
            cell_area += sizes[master][0] * sizes[master][1]
        use = {}
        for layer in PITCH:
            length = 0.0
            for wire_layer, wx0, wy0, wx1, wy1 in wires:
                if wire_layer != layer:
                    continue
                if wy0 == wy1 and y0 <= wy0 <= y1:
                    length += max(0.0, min(max(wx0, wx1), x1) - max(min(wx0, wx1), x0))
                elif wx0 == wx1 and x0 <= wx0 <= x1:
                    length += max(0.0, min(max(wy0, wy1), y1) - max(min(wy0, wy1), y0))
            use[layer] = 100.0 * length * PITCH[layer] / area
        print(f"{name:64s} {x1 - x0:6.2f} {count:5d} {hold:4d} {100.0 * cell_area / area:5.1f}% "
              + " ".join(f"{use[layer]:4.1f}%" for layer in PITCH))
    print("wire use is routed length times pitch over the channel's area, in either direction on every layer")


if __name__ == "__main__":
    main()
