#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")
MODULE = re.compile(r"^module\s+([A-Za-z0-9]+)_ASAP7_75t_R\b.*?^endmodule", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s.*?^endprimitive", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(
        description="Write the kit's cell models for every cell and threshold voltage that netlists use.")
    parser.add_argument("models", help="folder of the kit's RVT cell models")
    parser.add_argument("output")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    used = set()
    for netlist in arguments.netlists:
        used |= set(CELL.findall(Path(netlist).read_text()))

    # The kit models RVT only. Every flavour has the same function, so the RVT model is copied under
    # each name in use.
    modules = {}
    primitives = {}
    for path in sorted(Path(arguments.models).glob("*.v")):
        text = path.read_text()
        for primitive in PRIMITIVE.findall(text):
            primitives.setdefault(primitive.split()[1], primitive)
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match.group(0)

    missing = sorted(f"{base}_ASAP7_75t_{flavour}" for base, flavour in used if base not in modules)
    if missing:
        sys.exit(f"no model for {', '.join(missing)}")

    parts = ["`timescale 1ns/10ps"] + list(primitives.values())
    for base, flavour in sorted(used):
        parts.append(modules[base].replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1))
    Path(arguments.output).write_text("\n\n".join(parts) + "\n")
    print(f"{len(used)} cell models written to {arguments.output}")


if __name__ == "__main__":
    main()
