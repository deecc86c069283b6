#!/usr/bin/env python3
"""Hot spots of one rail's static drop, from sign-off's per-pin voltages and per-cell power.

The die is cut into square windows. For the windows with the largest drop, the report gives the
drop, the power drawn in the window and the groups of cells that draw it, a group being the first
part of the cell's name (its module, or the kind of cell the flow added). A hard tile has no power
in instances.tsv; --ir-script takes the power that the drop analysis gave each instance from
sign-off's ir/NET.tcl of the same run, the tiles' included."""
import argparse
import csv
import math
import re
import sys
from collections import defaultdict


def group_of(name):
    head = name.split("/")[-1] if "/" in name else name
    match = re.match(r"(u_[a-z_]+)", head)
    if match:
        return match.group(1)
    match = re.match(r"([a-zA-Z_]+?)_?\d", head)
    return match.group(1) if match else head


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("power", help="power/instances.tsv of the same run")
    parser.add_argument("--supply", type=float, required=True, help="volts at the sources")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground")
    parser.add_argument("--window", type=float, default=10.0, help="window side in um")
    parser.add_argument("--top", type=int, default=5, help="windows to report")
    parser.add_argument("--ir-script", help="ir/NET.tcl of the same run, for the tiles' power")
    parser.add_argument("--exclude", help="leave out the pins of instances whose names match this")
    args = parser.parse_args()

    try:
        power = {}
        with open(args.power) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                power[row["instance"]] = float(row["total_w"])
        if args.ir_script:
            with open(args.ir_script) as handle:
                text = handle.read()
            match = re.search(r"set ::so::watts \[list (.*?)\]\n", text)
            if not match:
                raise ValueError(f"no power list in {args.ir_script}")
            pairs = re.findall(r'"([^"]*)" "([^"]*)"', match.group(1))
            if not pairs:
                raise ValueError(f"an empty power list in {args.ir_script}")
            for name, watts in pairs:
                power[name.replace("\\", "")] = float(watts)
        worst = defaultdict(float)
        cells = defaultdict(set)
        with open(args.voltages) as handle:
            for row in csv.DictReader(handle):
                if args.exclude and re.fullmatch(args.exclude, row["Instance"]):
                    continue
                volts = float(row["Voltage"])
                drop = volts if args.ground else args.supply - volts
                key = (math.floor(float(row["X location"]) / args.window),
                       math.floor(float(row["Y location"]) / args.window))
                worst[key] = max(worst[key], drop)
                cells[key].add(row["Instance"])
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL ir_hotspots: {error}")
        return 1
    if not worst:
        print("FAIL ir_hotspots: no pins in the voltage file")
        return 1

    for key in sorted(worst, key=worst.get, reverse=True)[:args.top]:
        groups = defaultdict(float)
        for name in cells[key]:
            groups[group_of(name)] += power.get(name, 0.0)
        total = sum(groups.values())
        x, y = key[0] * args.window, key[1] * args.window
        print(f"window ({x:.0f}, {y:.0f}) to ({x + args.window:.0f}, {y + args.window:.0f}) um: "
              f"{worst[key] * 1000:.2f} mV ({100 * worst[key] / args.supply:.3f} %), "
              f"{total * 1000:.3f} mW in {len(cells[key])} cells")
        for name, watts in sorted(groups.items(), key=lambda item: item[1], reverse=True)[:4]:
            print(f"  {name}: {watts * 1000:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
