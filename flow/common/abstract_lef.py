#!/usr/bin/env python3
"""Closes the named layers of a block's exact abstract, away from its edges, and clears its pins.

Shapes within the edge distance of the boundary stay as they are, for pin access; the rest of each
closed layer becomes one obstruction. Other layers keep their exact shapes, whose gaps the parent
routes through.

The exact abstract also holds each pin's own metal as an obstruction of no net: the pin shape itself
and the block's wire that leaves it. A parent wire that ends on the pin then has that metal inside
its end-of-line keep-out, and the router's rule check marks it, although in the layout it is the
same net. So an obstruction that lies within a pin is dropped, and one that touches a pin loses
what lies within the pin gap of the pin's ends. The gap clears the keep-out and the end-to-end spacing of a
line end (0.048 and 0.04 um on M4 and M5) and is narrower than a wire with its spacing on both
sides (0.072 um), so that no other net can be routed through it."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("exact")
    parser.add_argument("output")
    parser.add_argument("--closed-layers", nargs="+", required=True)
    parser.add_argument("--edge", type=float, required=True, help="microns of exact shapes along the boundary")
    parser.add_argument("--pin-gap", type=float, required=True,
                        help="microns of a pin's own obstruction that are cleared around the pin")
    args = parser.parse_args()

    try:
        with open(args.exact) as handle:
            text = handle.read()
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
        start = text.find("\n  OBS")
        end = text.find("\n  END", start + 1)
        if not size or start < 0 or end < 0:
            raise ValueError("no SIZE or no closed OBS section")
    except (OSError, ValueError) as error:
        print(f"abstract_lef: {args.exact}: {error}", file=sys.stderr)
        return 1
    width, height = float(size.group(1)), float(size.group(2))
    inner = (args.edge, args.edge, width - args.edge, height - args.edge)
    pins = read_pins(text[:start])
    if not pins:
        print(f"abstract_lef: {args.exact}: no pin shapes", file=sys.stderr)
        return 1
    dropped = clipped = 0

    blocks = {}
    order = []
    layer = None
    for line in text[start:end].splitlines()[2:]:
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            if layer not in blocks:
                blocks[layer] = []
                order.append(layer)
            continue
        rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if not rect or layer is None:
            print(f"abstract_lef: unread line in OBS: {line.strip()}", file=sys.stderr)
            return 1
        box = tuple(map(float, rect.groups()))
        x1, y1, x2, y2 = box
        if layer in args.closed_layers and x1 >= inner[0] and y1 >= inner[1] and x2 <= inner[2] and y2 <= inner[3]:
            continue
        touching = [pin for pin in pins.get(layer, []) if touches(box, pin)]
        if not touching:
            blocks[layer].append(line)
            continue
        if any(inside(box, pin) for pin in touching):
            dropped += 1
            continue
        pieces = [box]
        for pin in touching:
            # along the pin only: metal that the block's wire has beside the pin stays closed
            if pin[2] - pin[0] >= pin[3] - pin[1]:
                gap = (pin[0] - args.pin_gap, pin[1], pin[2] + args.pin_gap, pin[3])
            else:
                gap = (pin[0], pin[1] - args.pin_gap, pin[2], pin[3] + args.pin_gap)
            pieces = [part for piece in pieces for part in subtract(piece, gap)]
        clipped += 1
        blocks[layer].extend("      RECT  {:g} {:g} {:g} {:g} ;".format(*piece) for piece in pieces)
    missing = [name for name in args.closed_layers if name not in blocks]
    if missing:
        print(f"abstract_lef: no obstruction on {', '.join(missing)}", file=sys.stderr)
        return 1

    lines = ["  OBS"]
    count = 0
    for name in order:
        lines.append(f"    LAYER {name} ;")
        if name in args.closed_layers:
            lines.append("      RECT  {:g} {:g} {:g} {:g} ;".format(*inner))
            count += 1
        lines.extend(blocks[name])
        count += len(blocks[name])
    with open(args.output, "w") as handle:
        handle.write(text[:start + 1] + "\n".join(lines) + text[end:])
    print(f"abstract_lef: {count} obstruction shapes, {', '.join(args.closed_layers)} closed "
          f"{args.edge:g} um inside the edge; {dropped} within pins dropped, {clipped} touching pins "
          f"cleared {args.pin_gap:g} um around them")
    return 0


def read_pins(text):
    """Signal pin shapes by layer, from the PIN sections ahead of OBS."""
    pins = {}
    for section in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", section.group(2), re.M):
            continue
        layer = None
        for line in section.group(2).splitlines():
            match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if match:
                layer = match.group(1)
                continue
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if rect and layer is not None:
                pins.setdefault(layer, []).append(tuple(map(float, rect.groups())))
    return pins


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def subtract(a, b):
    """The parts of rectangle a outside rectangle b, as up to four rectangles."""
    if not (a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]):
        return [a]
    parts = []
    if a[1] < b[1]:
        parts.append((a[0], a[1], a[2], b[1]))
    if b[3] < a[3]:
        parts.append((a[0], b[3], a[2], a[3]))
    low, high = max(a[1], b[1]), min(a[3], b[3])
    if a[0] < b[0]:
        parts.append((a[0], low, b[0], high))
    if b[2] < a[2]:
        parts.append((b[2], low, a[2], high))
    return parts


if __name__ == "__main__":
    sys.exit(main())
