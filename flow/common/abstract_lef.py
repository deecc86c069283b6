#!/usr/bin/env python3
"""Closes the named layers of a block's exact abstract, away from its edges, and clears its pins.

Shapes within the edge distance of the boundary stay as they are, for pin access; the rest of each
closed layer becomes one obstruction. Other layers keep their exact shapes, whose gaps the parent
routes through.

The exact abstract also holds each pin's own metal as an obstruction of no net: the pin shape itself
and the block's wire that leaves it. A parent wire that ends on the pin then has that metal inside
its end-of-line keep-out, and the router's rule check marks it, although in the layout it is the
same net. So an obstruction that lies within a pin is dropped, and one that touches a pin loses
what lies within the pin gap of the pin's ends. The gap clears the keep-out and the end-to-end
spacing of a line end (0.048 and 0.04 um on M4 and M5) and is narrower than a wire with its spacing
on both sides (0.072 um), so that no other net fits into it where the block's wire goes on in line
beyond it. Where that wire turns off right behind the pin (to a via or a jog), the track beyond the
gap is free, and a parent wire of another net could end in the gap on the pin's own metal (two
shorts in the top's LVS of run 40, through a via's enclosure 4 nm into it). There the metal in the
gap becomes part of the pin, so that the parent's router sees it as the pin's net.

The exact abstract holds no via cuts. Where the block's own via sits at a pin's end, the parent's
router may then put its via on the same pin or in the gap closer than the cut spacing (VIA4 cuts
0.024 um apart at the tile pins of run 39). So, given the routed DEF, every cut of the block that
lies within the cut reach of a signal pin becomes an obstruction on its cut layer, and the parent's
router keeps its own cuts at their spacing from it."""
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
                        help="microns of a pin's own obstruction that are cleared beyond its ends")
    parser.add_argument("--routed-def", help="the block's routed DEF, whose cuts near pins become obstructions")
    parser.add_argument("--tech-lef", help="the technology LEF that defines the DEF's fixed vias")
    parser.add_argument("--cut-reach", type=float, default=0.1,
                        help="microns around a signal pin within which the block's cuts are kept")
    args = parser.parse_args()
    if bool(args.routed_def) != bool(args.tech_lef):
        parser.error("--routed-def and --tech-lef go together")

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
    pins, owners = read_pins(text[:start])
    if not pins:
        print(f"abstract_lef: {args.exact}: no pin shapes", file=sys.stderr)
        return 1
    dropped = clipped = 0
    candidates = []  # (layer, pin, gap, the pin's own metal in the gap)
    kept = {}  # obstruction rectangles by layer, as written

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
            kept.setdefault(layer, []).append(box)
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
            own = intersect(box, gap)
            if own:
                candidates.append((layer, pin, gap, [part for part in subtract(own, pin)
                                                     if part[0] < part[2] and part[1] < part[3]]))
        clipped += 1
        blocks[layer].extend("      RECT  {:g} {:g} {:g} {:g} ;".format(*piece) for piece in pieces)
        kept.setdefault(layer, []).extend(pieces)
    cut_count = 0
    if args.routed_def:
        try:
            cuts = pin_cuts(args.routed_def, args.tech_lef, pins, args.cut_reach)
        except (OSError, ValueError) as error:
            print(f"abstract_lef: {error}", file=sys.stderr)
            return 1
        if not cuts:
            print(f"abstract_lef: {args.routed_def}: no cut within {args.cut_reach:g} um of a pin", file=sys.stderr)
            return 1
        for name in sorted(cuts):
            if name not in blocks:
                blocks[name] = []
                order.append(name)
            blocks[name].extend("      RECT  {:g} {:g} {:g} {:g} ;".format(*box) for box in sorted(cuts[name]))
            cut_count += len(cuts[name])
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
    # The metal in a gap joins its pin where no obstruction goes on in line beyond the gap.
    extra = {}
    for layer, pin, gap, own in candidates:
        if pin[2] - pin[0] >= pin[3] - pin[1]:
            beyond = [(gap[0] - 0.001, pin[1], gap[0], pin[3]), (gap[2], pin[1], gap[2] + 0.001, pin[3])]
        else:
            beyond = [(pin[0], gap[1] - 0.001, pin[2], gap[1]), (pin[0], gap[3], pin[2], gap[3] + 0.001)]
        if own and not any(intersect(strip, rect) for strip in beyond for rect in kept.get(layer, [])):
            extra.setdefault(owners[(layer, pin)], []).extend((layer, part) for part in own)
    head = text[:start + 1]
    added = 0
    for name, shapes in extra.items():
        section = re.search(rf"^\s*PIN\s+{re.escape(name)}\s*$.*?^(\s*)END\s*$", head, re.M | re.S)
        if not section:
            print(f"abstract_lef: no port of pin {name} to extend", file=sys.stderr)
            return 1
        rects = "".join(f"      LAYER {layer} ;\n        RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;\n"
                        for layer, box in sorted(set(shapes)))
        head = head[:section.start(1)] + rects + head[section.start(1):]
        added += len(set(shapes))
    with open(args.output, "w") as handle:
        handle.write(head + "\n".join(lines) + text[end:])
    print(f"abstract_lef: {count} obstruction shapes, {', '.join(args.closed_layers)} closed "
          f"{args.edge:g} um inside the edge; {dropped} within pins dropped, {clipped} touching pins "
          f"cleared {args.pin_gap:g} um around them, {added} shapes of own metal in a gap added to "
          f"{len(extra)} pins; {cut_count} cuts within {args.cut_reach:g} um of pins")
    return 0


def read_pins(text):
    """Signal pin shapes by layer, from the PIN sections ahead of OBS, and each shape's pin name."""
    pins = {}
    owners = {}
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
                box = tuple(map(float, rect.groups()))
                pins.setdefault(layer, []).append(box)
                owners[(layer, box)] = section.group(1)
    return pins, owners


def via_cuts(tech_lef, def_text, dbu):
    """Cut rectangles of each via the DEF may name, in microns about the via's origin."""
    vias = {}
    with open(tech_lef) as handle:
        lef = handle.read()
    cut_layers = set(re.findall(r"^LAYER\s+(\S+)\s*$\s*TYPE\s+CUT\s*;", lef, re.M))
    for match in re.finditer(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", lef, re.M | re.S):
        layer, cuts = None, []
        for line in match.group(2).splitlines():
            name = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if name:
                layer = name.group(1)
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if rect and layer in cut_layers:
                cuts.append((layer, tuple(map(float, rect.groups()))))
        vias[match.group(1)] = cuts
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        cuts = []
        for layer, *box in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement):
            if layer in cut_layers:
                cuts.append((layer, tuple(int(v) / dbu for v in box)))
        rule = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+).*?\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+.*?"
                         r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", statement, re.S)
        if rule:
            if re.search(r"\+\s*(ORIGIN|OFFSET|PATTERN)", statement):
                raise ValueError(f"via {name.group(1)}: ORIGIN, OFFSET and PATTERN are not read")
            width, height, layer, space_x, space_y = rule.groups()
            width, height, space_x, space_y = (int(v) / dbu for v in (width, height, space_x, space_y))
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
            rows, cols = map(int, rowcol.groups()) if rowcol else (1, 1)
            left = -(cols * width + (cols - 1) * space_x) / 2
            bottom = -(rows * height + (rows - 1) * space_y) / 2
            for row in range(rows):
                for col in range(cols):
                    x = left + col * (width + space_x)
                    y = bottom + row * (height + space_y)
                    cuts.append((layer, (x, y, x + width, y + height)))
        if not cuts:
            raise ValueError(f"via {name.group(1)}: no cut read")
        vias[name.group(1)] = cuts
    return vias


def pin_cuts(routed_def, tech_lef, pins, reach):
    """The block's cuts, by cut layer, that lie within reach of a signal pin of any layer."""
    with open(routed_def) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ValueError(f"{routed_def}: no UNITS")
    dbu = int(units.group(1))
    vias = via_cuts(tech_lef, text, dbu)
    zones = [(x1 - reach, y1 - reach, x2 + reach, y2 + reach)
             for shapes in pins.values() for x1, y1, x2, y2 in shapes]
    # zones by 1 um bins, since the routed DEF holds hundreds of thousands of vias
    bins = {}
    for zone in zones:
        for bx in range(int(zone[0] // 1), int(zone[2] // 1) + 1):
            for by in range(int(zone[1] // 1), int(zone[3] // 1) + 1):
                bins.setdefault((bx, by), []).append(zone)
    cuts = {}
    for section in ("NETS", "SPECIALNETS"):
        body = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
        if not body:
            raise ValueError(f"{routed_def}: no {section} section")
        tokens = re.findall(r"\(|\)|[^\s()]+", body.group(1))
        x = y = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "-"):
                # a layer or a net's name follows
                x = y = None
                index += 2
                continue
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) >= 2 and all(re.fullmatch(r"-?\d+|\*", value) for value in values[:2]):
                    x = x if values[0] == "*" else int(values[0])
                    y = y if values[1] == "*" else int(values[1])
                index = close + 1
                continue
            if token in ("RECT", "VIRTUAL"):
                # a patch or a jog that DEF gives relative to the last point: no via there
                index += 1
                while index < len(tokens) and tokens[index] == "(":
                    index = tokens.index(")", index) + 1
                continue
            if token in vias and x is not None:
                if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                    raise ValueError(f"{routed_def}: via arrays (DO ... BY) are not read")
                for layer, (a, b, c, d) in vias[token]:
                    box = (round(x / dbu + a, 4), round(y / dbu + b, 4), round(x / dbu + c, 4), round(y / dbu + d, 4))
                    near = bins.get((int(box[0] // 1), int(box[1] // 1)), []) + bins.get((int(box[2] // 1), int(box[3] // 1)), [])
                    if any(touches(box, zone) for zone in near):
                        cuts.setdefault(layer, set()).add(box)
            index += 1
    return cuts


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def intersect(a, b):
    """The common part of rectangles a and b, or None where they share no area."""
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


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
