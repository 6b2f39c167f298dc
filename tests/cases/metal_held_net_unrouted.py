#!/usr/bin/env python3
"""Bad input for the metal-only route: a copy of an edited DEF with the wire of one clock net taken out.

The net is held, so the route step must find that its wire changed and stop.
Usage: metal_held_net_unrouted.py IN.def OUT.def NET
"""
import re
import sys

source, target, net = sys.argv[1:]
text = open(source).read()
start = re.search(r"^\s*- " + re.escape(net) + r" ", text, re.M)
if not start:
    sys.exit(f"net {net} is not in {source}")
end = text.index(";", start.end())
statement = text[start.start():end]
routed = re.search(r"\+ ROUTED[^+]*", statement)
if not routed:
    sys.exit(f"net {net} has no routed wire in {source}")
statement = statement[:routed.start()] + statement[routed.end():]
open(target, "w").write(text[:start.start()] + statement + text[end:])
print(f"{target}: the wire of {net} taken out")
