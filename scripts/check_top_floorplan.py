#!/usr/bin/env python3
"""Floorplan targets of the top, checked on its placed or routed DEF.

The specification's section on the floorplan asks for an outline of about 2:1, the tiles in
two rows of four (pipes 0 to 3 in the south row from west to east, pipes 4 to 7 in the north
row, mirrored about the x axis), plain channels between tiles of at most 12 um, the register
file ports on the south edge, dispatch on the west, the load unit on the north, the test,
clock and reset ports on the west, and top routing up to the limits' top layer. Each item
prints PASS or FAIL; the check exits 1 on any failure and on anything it cannot read.
"""
import argparse
import fnmatch
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}
# port groups by edge, from the specification's port table
EDGE_GROUPS = [
    ("south", ["rf_*"]),
    ("west", ["disp_*"]),
    ("north", ["ld_*"]),
    ("west", ["scan_*", "test_mode", "clk", "rst_n"]),
]


class CheckError(Exception):
    pass


def statements(lines):
    """Statements of a DEF section, each a list of tokens up to its ';'."""
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";"):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)


def sections(path):
    """The DEF's header statements and its named sections' lines."""
    header = []
    found = {}
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS") and len(words) >= 2:
                    current = words[0]
                    found[current] = []
                else:
                    header.append(line)
            elif words[:2] == ["END", current]:
                current = None
            else:
                found[current].append(line)
    if current is not None:
        raise CheckError("section %s of %s has no end" % (current, path))
    return header, found


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def via_levels_from_lef(path):
    """Highest metal of each via that the technology LEF defines."""
    levels = {}
    current = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                current = words[1]
                levels[current] = 0
            elif current and words[0] == "END" and len(words) >= 2 and words[1] == current:
                current = None
            elif current and words[0] == "LAYER" and len(words) >= 2:
                level = layer_level(words[1])
                if level:
                    levels[current] = max(levels[current], level)
    return levels


def number_pair(tokens, at):
    """The two numbers of '( x y )' starting at tokens[at]."""
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise CheckError("expected '( x y )' at %s" % " ".join(tokens[at:at + 4]))
    return int(float(tokens[at + 1])), int(float(tokens[at + 2]))


def read_pins(lines):
    """Each signal pin's name and its shapes as (layer, box)."""
    pins = {}
    for tokens in statements(lines):
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        use = "SIGNAL"
        shapes = []
        pending = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "USE":
                use = tokens[index + 1]
                index += 2
            elif token == "LAYER":
                layer = tokens[index + 1]
                index += 2
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                first = number_pair(tokens, index)
                second = number_pair(tokens, index + 4)
                pending.append((layer, (first, second)))
                index += 8
            elif token in ("PLACED", "FIXED", "COVER"):
                origin = number_pair(tokens, index + 1)
                orientation = tokens[index + 5]
                if orientation not in ORIENTATIONS:
                    raise CheckError("pin %s: unknown orientation %s" % (name, orientation))
                for layer, rect in pending:
                    shapes.append((layer, place_shape(rect, origin, orientation)))
                pending = []
                index += 6
            elif token in ("POLYGON", "VIA"):
                raise CheckError("pin %s: %s shapes are not read by this check" % (name, token))
            else:
                index += 1
        if pending:
            raise CheckError("pin %s has shapes without a placement" % name)
        if use in ("POWER", "GROUND"):
            continue
        if not shapes:
            raise CheckError("pin %s has no shape" % name)
        pins[name] = shapes
    return pins


def place_shape(rect, origin, orientation):
    """Box of a pin shape under DEF's orientations (rotation counter-clockwise, F mirrors in x first)."""
    (x0, y0), (x1, y1) = rect
    points = []
    for x, y in ((x0, y0), (x1, y1)):
        if orientation.startswith("F"):
            x = -x
        turn = orientation[-1]
        if turn == "N":
            x, y = x, y
        elif turn == "W":
            x, y = -y, x
        elif turn == "S":
            x, y = -x, -y
        else:
            x, y = y, -x
        points.append((origin[0] + x, origin[1] + y))
    (ax, ay), (bx, by) = points
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def read_components(lines, block_master):
    """Placement of each instance of the block master: name -> (x, y, orientation)."""
    blocks = {}
    for tokens in statements(lines):
        if len(tokens) < 3 or tokens[0] != "-" or tokens[2] != block_master:
            continue
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                x, y = number_pair(tokens, index + 1)
                blocks[tokens[1]] = (x, y, tokens[index + 5])
                break
        else:
            raise CheckError("block %s is not placed" % tokens[1])
    return blocks


def read_via_levels(lines):
    """Highest metal of each via that the DEF defines."""
    levels = {}
    for tokens in statements(lines):
        if not tokens or tokens[0] != "-":
            continue
        level = 0
        for token in tokens[2:]:
            found = layer_level(token)
            if found:
                level = max(level, found)
        levels[tokens[1]] = level
    return levels


def routing_above(lines, top_level, via_levels):
    """Signal nets with a wire or a via above the top layer."""
    above = set()
    for tokens in statements(lines):
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        for index, token in enumerate(tokens):
            if token in ROUTE_KEYWORDS and index + 1 < len(tokens):
                level = layer_level(tokens[index + 1])
                if level and level > top_level:
                    above.add(name)
            elif via_levels.get(token, 0) > top_level:
                above.add(name)
    return above


def block_size(lef_path, master):
    with open(lef_path) as text:
        inside = False
        for line in text:
            words = line.replace(";", " ").split()
            if words[:2] == ["MACRO", master]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
            elif inside and words[:2] == ["END", master]:
                break
    raise CheckError("no SIZE of %s in %s" % (master, lef_path))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--tile-lef", required=True, help="abstract of the tile, for its size")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--limits", required=True, help="the top's limits, for routing.top_layer")
    parser.add_argument("--tile", default="exu_pipe")
    parser.add_argument("--ratio", type=float, default=2.0)
    parser.add_argument("--ratio-tolerance", type=float, default=0.02, help="share of the ratio")
    parser.add_argument("--max-channel", type=float, default=12.0, help="um")
    arguments = parser.parse_args()

    failures = []

    def report(ok, item, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", item, detail))
        if not ok:
            failures.append(item)

    try:
        header, found = sections(arguments.def_file)
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in found:
                raise CheckError("no %s section in %s" % (name, arguments.def_file))
        text = " ".join(header)
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise CheckError("no units or no rectangular die area in " + arguments.def_file)
        dbu = int(units.group(1))
        die_x0, die_y0, die_x1, die_y1 = (int(value) for value in die.groups())
        with open(arguments.limits) as limits:
            top = re.search(r'^\s*top_layer\s*=\s*"(M\d+)"', limits.read(), re.M)
        if not top:
            raise CheckError("no routing.top_layer in " + arguments.limits)
        top_layer = top.group(1)
        tile_width, tile_height = block_size(arguments.tile_lef, arguments.tile)
        blocks = read_components(found["COMPONENTS"], arguments.tile)
        pins = read_pins(found["PINS"])
        via_levels = via_levels_from_lef(arguments.tech_lef)
        via_levels.update(read_via_levels(found.get("VIAS", [])))
        if not via_levels:
            raise CheckError("no via found in " + arguments.tech_lef)
    except (OSError, CheckError, IndexError, ValueError) as error:
        print("FAIL setup: %s" % error)
        print("top floorplan check: cannot run")
        return 1

    def um(value):
        return value / dbu

    # outline
    width = um(die_x1 - die_x0)
    height = um(die_y1 - die_y0)
    ratio = width / height
    report(abs(ratio - arguments.ratio) <= arguments.ratio_tolerance * arguments.ratio, "outline",
           "die %.3f x %.3f um, ratio %.3f, target %.1f within %.0f%%"
           % (width, height, ratio, arguments.ratio, 100 * arguments.ratio_tolerance))

    # two rows of four
    names = ["u_pipe%d" % pipe for pipe in range(8)]
    missing = [name for name in names if name not in blocks]
    extra = sorted(set(blocks) - set(names))
    report(not missing and not extra, "tiles",
           "%d instances of %s, missing %s, unexpected %s" % (len(blocks), arguments.tile, missing or "none",
                                                            extra or "none"))
    rows_ok = not missing
    row_detail = []
    boxes = {}
    if rows_ok:
        for name in names:
            x, y, orientation = blocks[name]
            turned = orientation in ("E", "W", "FE", "FW")
            dx = round((tile_height if turned else tile_width) * dbu)
            dy = round((tile_width if turned else tile_height) * dbu)
            boxes[name] = (x, y, x + dx, y + dy)
        south = names[:4]
        north = names[4:]
        for row, members, orientation in (("south", south, "N"), ("north", north, "FS")):
            wrong = [name for name in members if blocks[name][2] != orientation]
            if wrong:
                rows_ok = False
                row_detail.append("%s row not %s: %s" % (row, orientation, wrong))
            if len({boxes[name][1] for name in members}) != 1:
                rows_ok = False
                row_detail.append("%s row not level" % row)
            xs = [boxes[name][0] for name in members]
            if xs != sorted(xs) or len(set(xs)) != 4:
                rows_ok = False
                row_detail.append("%s row not west to east" % row)
        if min(boxes[name][1] for name in north) <= max(boxes[name][1] for name in south):
            rows_ok = False
            row_detail.append("north row not above the south row")
        inside = all(die_x0 <= box[0] and box[2] <= die_x1 and die_y0 <= box[1] and box[3] <= die_y1
                     for box in boxes.values())
        if not inside:
            rows_ok = False
            row_detail.append("a tile reaches past the die")
    report(rows_ok, "tile_rows",
           "; ".join(row_detail) if row_detail else
           "pipes 0 to 3 south (N), 4 to 7 north (FS), each row level and west to east")

    # channels between neighbouring tiles, by pipe number
    channels = []
    if not missing:
        for members in (names[:4], names[4:]):
            for west, east in zip(members, members[1:]):
                channels.append(("%s-%s" % (west, east), um(boxes[east][0] - boxes[west][2])))
        channels.append(("centre", um(min(boxes[name][1] for name in names[4:]) -
                                      max(boxes[name][3] for name in names[:4]))))
        wide = [(name, gap) for name, gap in channels if not 0 < gap <= arguments.max_channel + 1e-9]
        report(not wide, "channels",
               "%d channels from %.3f to %.3f um, at most %.1f um%s"
               % (len(channels), min(gap for _, gap in channels), max(gap for _, gap in channels),
                  arguments.max_channel, "; off: %s" % wide if wide else ""))
    else:
        report(False, "channels", "not measured, since tiles are missing")

    # pin edges by port group
    misplaced = []
    unassigned = []
    counts = {}
    for name, shapes in sorted(pins.items()):
        base = name.split("[")[0]
        expected = None
        for edge, patterns in EDGE_GROUPS:
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
                expected = edge
                break
        if expected is None:
            unassigned.append(name)
            continue
        counts[expected] = counts.get(expected, 0) + 1
        for layer, (x0, y0, x1, y1) in shapes:
            edges = []
            if y1 == die_y1:
                edges.append("north")
            if y0 == die_y0:
                edges.append("south")
            if x0 == die_x0:
                edges.append("west")
            if x1 == die_x1:
                edges.append("east")
            if edges != [expected]:
                misplaced.append("%s (%s on %s)" % (name, "/".join(edges) or "no edge", layer))
    report(not misplaced and not unassigned and pins, "pin_edges",
           "%d signal pins (%s); %d off their edge %s; %d in no group %s"
           % (len(pins), ", ".join("%s %d" % item for item in sorted(counts.items())), len(misplaced),
              misplaced[:4], len(unassigned), unassigned[:4]))

    # top routing layer
    top_level = layer_level(top_layer)
    pins_above = sorted(name for name, shapes in pins.items()
                        if any((layer_level(layer) or 0) > top_level for layer, _ in shapes))
    nets_above = sorted(routing_above(found["NETS"], top_level, via_levels))
    report(not pins_above and not nets_above, "routing_layers",
           "%d signal nets and %d pins above %s %s" % (len(nets_above), len(pins_above), top_layer,
                                                      (nets_above + pins_above)[:4]))

    if failures:
        print("top floorplan check: %d items failed" % len(failures))
        return 1
    print("top floorplan check: all items passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
