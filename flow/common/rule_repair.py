#!/usr/bin/env python3
"""Rule repair of a routed layout: check the whole die, route the marked nets again, and repeat.

The layout router and the open router's checker read a few of the technology's rules differently
(line ends, corners and notches within one net, mostly at patches), so a route that the layout
router finds clean can still hold markers by the checker's reading. Each round runs the checker
over the die in strips, in parallel jobs, and gives every signal net that a marker names to the
route script, which routes those nets again. The stage ends when a check finds no marker, or
after the last round of routing, whose result only sign-off checks: a whole check of the top
takes about a quarter of an hour on 15 cores, most of it over the tiles.

It fails where a tool fails, a report is missing or holds a line that it does not read. The
markers of each check and the nets routed after it are written to the report."""
import argparse
import collections
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MARKER = re.compile(r"violation type: (?P<type>.+)\n\s*srcs:(?P<srcs>.*)\n\s*bbox = \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) - "
                    r"\((?P<x2>[-\d.]+), (?P<y2>[-\d.]+)\) on Layer (?P<layer>\S+)\n")


class RepairError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--in-odb", required=True, help="routed database")
    parser.add_argument("--out-base", required=True, help="path without suffix of the repaired .odb and .def")
    parser.add_argument("--work", required=True, help="folder of the rounds' files")
    parser.add_argument("--report", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="technology LEF first, then the cells and blocks")
    parser.add_argument("--checker", required=True, help="command that runs a Tcl script in the open router")
    parser.add_argument("--check-script", required=True)
    parser.add_argument("--router", required=True, help="command that runs a Tcl script in the layout router")
    parser.add_argument("--route-script", required=True)
    parser.add_argument("--route-log-check", help="command that fails on a bad route log, given the log's path")
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--strips", type=int, required=True, help="strips of the die in the first round")
    parser.add_argument("--rounds", type=int, required=True, help="most rounds of routing")
    parser.add_argument("--gcell", type=float, required=True, help="microns of the checker's grid")
    args = parser.parse_args()
    try:
        return repair(args)
    except (RepairError, OSError) as error:
        print(f"rule_repair: {error}", file=sys.stderr)
        return 1


def repair(args):
    os.makedirs(args.work, exist_ok=True)
    lines = []
    base = os.path.join(args.work, "round0")
    route(args, args.in_odb, base, None)
    die, supplies = read_def_header(base + ".def")
    boxes = strips(die, args.strips)
    checked = False
    for number in range(1, args.rounds + 1):
        markers = check(args, base + ".def", boxes, os.path.join(args.work, f"check{number}"))
        lines.append(f"check {number}: {len(boxes)} strips, {len(markers)} markers")
        lines.extend(f"  {count} {kind} {layer}" for (kind, layer), count in
                     sorted(collections.Counter((m["type"], m["layer"]) for m in markers).items()))
        lines.extend(f"  {m['type']} {m['layer']} ({m['box']}) {' '.join(m['srcs'])}" for m in markers)
        nets = sorted({name for m in markers for name in m["nets"] if name not in supplies})
        if not markers:
            checked = True
            break
        if not nets:
            lines.append("  no signal net is named by these markers")
            break
        following = os.path.join(args.work, f"round{number}")
        nets_file = following + ".nets"
        with open(nets_file, "w") as handle:
            handle.write("\n".join(nets) + "\n")
        route(args, base + ".odb", following, nets_file)
        lines.append(f"round {number}: {len(nets)} nets routed again")
        base = following
    shutil.copyfile(base + ".odb", args.out_base + ".odb")
    shutil.copyfile(base + ".def", args.out_base + ".def")
    if checked:
        lines.append("result: the last check found no marker")
    else:
        lines.append("result: not checked after the last round; sign-off's rule check judges it")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ") or line[2].isdigit()))
    return 0


def route(args, odb, out_base, nets_file):
    env = dict(os.environ, RULE_IN_ODB=os.path.abspath(odb), RULE_OUT_BASE=os.path.abspath(out_base))
    if nets_file:
        env["RULE_NETS"] = os.path.abspath(nets_file)
    log = out_base + ".log"
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.router) + [os.path.abspath(args.route_script)], env=env,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RepairError(f"the route script failed ({status}), see {log}")
    if args.route_log_check and subprocess.run(shlex.split(args.route_log_check) + [log]).returncode != 0:
        raise RepairError(f"the route log shows an error, see {log}")
    for suffix in (".odb", ".def"):
        if not os.path.isfile(out_base + suffix):
            raise RepairError(f"the route script wrote no {out_base}{suffix}")


def read_def_header(path):
    die = None
    units = None
    supplies = set()
    with open(path) as handle:
        section = None
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                section = "special"
            elif line.startswith("END SPECIALNETS"):
                break
            elif section == "special" and line.lstrip().startswith("- "):
                supplies.add(line.split()[1])
    if die is None or len(die) < 4 or not units:
        raise RepairError(f"{path}: no DIEAREA or UNITS")
    xs, ys = die[0::2], die[1::2]
    die = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
    if not supplies:
        raise RepairError(f"{path}: no special nets")
    return die, supplies


def strips(die, count):
    width = (die[2] - die[0]) / count
    return [(die[0] + index * width, die[1], die[0] + (index + 1) * width, die[3]) for index in range(count)]


def check(args, def_path, boxes, folder):
    os.makedirs(folder, exist_ok=True)
    jobs = [[] for _ in range(min(args.jobs, len(boxes)))]
    for index, box in enumerate(boxes):
        jobs[index % len(jobs)].append((f"box{index}", box))

    def run(number):
        env = dict(os.environ, RULE_LEFS=" ".join(os.path.abspath(lef) for lef in args.lefs),
                   RULE_DEF=os.path.abspath(def_path), RULE_DIR=os.path.abspath(folder),
                   RULE_GCELL_UM=str(args.gcell),
                   RULE_BOXES=" ".join(f"{name} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}"
                                       for name, box in jobs[number]))
        log = os.path.join(folder, f"job{number}.log")
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(args.checker) + [os.path.abspath(args.check_script)], env=env,
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        return status, log

    with ThreadPoolExecutor(len(jobs)) as pool:
        results = list(pool.map(run, range(len(jobs))))
    for status, log in results:
        if status != 0:
            raise RepairError(f"the check failed ({status}), see {log}")
    markers = []
    for job in jobs:
        for name, _ in job:
            path = os.path.join(folder, name + ".rpt")
            if not os.path.isfile(path):
                raise RepairError(f"the check wrote no {path}")
            markers.extend(read_report(path))
    return markers


def read_report(path):
    with open(path) as handle:
        text = handle.read()
    markers = []
    position = 0
    for match in MARKER.finditer(text):
        if text[position:match.start()].strip():
            raise RepairError(f"{path}: unread text: {text[position:match.start()].strip()[:80]}")
        position = match.end()
        srcs = match.group("srcs").split()
        markers.append({
            "type": match.group("type").strip(), "layer": match.group("layer"), "srcs": srcs,
            "nets": [src[4:] for src in srcs if src.startswith("net:")],
            "box": " ".join(match.group(key) for key in ("x1", "y1", "x2", "y2")),
        })
    if text[position:].strip():
        raise RepairError(f"{path}: unread text: {text[position:].strip()[:80]}")
    return markers


if __name__ == "__main__":
    sys.exit(main())
