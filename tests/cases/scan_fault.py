#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def middle_flop(chains, chain):
    flops = [name for number, _, name in chains if number == chain]
    if not flops:
        sys.exit(f"chain {chain} is not in the chain list")
    return flops[len(flops) // 2]


def instance_span(text, name):
    escaped = "\\" + name + " "
    start = text.find(escaped)
    if start < 0:
        match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
        if not match:
            sys.exit(f"instance {name} is not in the netlist")
        start = match.start()
    return start, text.index(";", start)


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)", text[start:end])
    if not match:
        sys.exit(f"{name} has no {pin} connection")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = re.sub(r"(\." + pin + r"\s*\()\s*(\\\S+\s|[^)\s]+)\s*\)",
                       lambda match: match.group(1) + net + ")", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a scan-stitched netlist with one fault.")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list of the unchanged netlist (chain, position, flop)")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=("cut", "swap", "enable", "spare"), required=True)
    arguments = parser.parse_args()

    chains = []
    for line in Path(arguments.chains).read_text().splitlines():
        number, position, name = line.split(maxsplit=2)
        chains.append((int(number), int(position), name))
    text = Path(arguments.netlist).read_text()

    # cut: one scan input of chain 9 tied low, which breaks the chain in two.
    # swap: the scan inputs of two flops on chains 6 and 9 exchanged, which crosses the chains.
    # enable: one flop of chain 9 with its scan enable tied low, so it captures instead of shifting.
    # spare: a spare flop spliced into chain 9, which the trace must refuse.
    flop = middle_flop(chains, 9)
    if arguments.fault == "cut":
        text = set_pin(text, flop, "SI", "1'b0")
        change = f"SI of {flop} tied low"
    elif arguments.fault == "enable":
        text = set_pin(text, flop, "SE", "1'b0")
        change = f"SE of {flop} tied low"
    elif arguments.fault == "spare":
        spare = "spare_ctrl_sdfhx1_0"
        start, end = instance_span(text, spare)
        if re.search(r"\.QN\s*\(", text[start:end]):
            sys.exit(f"{spare} drives a net already")
        link = pin_net(text, flop, "SI")
        text = text[:start] + text[start:end].replace("(", "(.QN(spare_splice),", 1) + text[end:]
        text = set_pin(set_pin(text, spare, "SI", link), flop, "SI", "spare_splice")
        text = re.sub(r"(\nmodule saury_ttd\b[^;]*;)", lambda match: match.group(1) + "\n wire spare_splice;", text,
                      count=1)
        change = f"{spare} spliced into chain 9 ahead of {flop}"
    else:
        other = middle_flop(chains, 6)
        first = pin_net(text, flop, "SI")
        second = pin_net(text, other, "SI")
        text = set_pin(set_pin(text, flop, "SI", second), other, "SI", first)
        change = f"SI of {flop} and {other} exchanged"

    header = f"// Written by tests/cases/scan_fault.py --fault {arguments.fault}: {change}.\n"
    Path(arguments.output).write_text(header + text)
    print(f"{arguments.output}: {change}")


if __name__ == "__main__":
    main()
