#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_components(path):
    masters = []
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                masters.append(words[2])
    return masters


parser = argparse.ArgumentParser(description="threshold mix and size of a placed or routed DEF")
parser.add_argument("def_file")
parser.add_argument("--max-slvt-pct", type=float, required=True)
parser.add_argument("--estimate", type=int, required=True)
parser.add_argument("--max-cells", type=int, required=True)
parser.add_argument("--exclude-master", action="append", default=[],
                    help="a hardened block's master, counted apart from the cells")
arguments = parser.parse_args()

masters = read_components(arguments.def_file)
blocks = [name for name in masters if name in arguments.exclude_master]
cells = [name for name in masters if not PHYSICAL.match(name) and name not in arguments.exclude_master]
if not cells:
    print("FAIL cell_mix: no cells in " + arguments.def_file)
    sys.exit(1)
slvt = sum(1 for name in cells if name.endswith("_SL"))
lvt = sum(1 for name in cells if name.endswith("_L"))
share = 100.0 * slvt / len(cells)

print("cell_mix: %d instances, %d cells without taps, fill and %d blocks (estimate %d, %.2f times)"
      % (len(masters), len(cells), len(blocks), arguments.estimate, len(cells) / arguments.estimate))
print("cell_mix: SLVT %d (%.1f%%), LVT %d (%.1f%%), RVT %d"
      % (slvt, share, lvt, 100.0 * lvt / len(cells), len(cells) - slvt - lvt))

failed = False
if share > arguments.max_slvt_pct:
    print("FAIL slvt_share: %.1f%%, limit %.1f%%" % (share, arguments.max_slvt_pct))
    failed = True
if len(cells) > arguments.max_cells:
    print("FAIL cells: %d, limit %d" % (len(cells), arguments.max_cells))
    failed = True
if failed:
    sys.exit(1)
print("PASS cell_mix")
