#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: break_chain.py NETLIST BROKEN_NETLIST")

text = open(sys.argv[1]).read()
flop = re.compile(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", re.M | re.S)
scan_input = re.compile(r"\.SI\(([^()]*)\)")

# the first flop that another flop feeds, so the cut lies inside a chain
for match in flop.finditer(text):
    pins = scan_input.search(match.group(2))
    if pins and not pins.group(1).strip().startswith("scan_in"):
        break
else:
    sys.exit("break_chain: no flop fed by another flop in " + sys.argv[1])

start = match.start(2) + pins.start()
end = match.start(2) + pins.end()
open(sys.argv[2], "w").write(text[:start] + ".SI(1'b0)" + text[end:])
print(f"break_chain: SI of {match.group(1)} tied low, was {pins.group(1).strip()}")
