#!/usr/bin/env python3
import argparse
import json
import sys


def standard_cell_power(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise ValueError(f"{path}: no power_mw figure")
    total = float(figures["power_mw"])
    # macros and pads are not standard cells
    for name in ("macro_power_mw", "pad_power_mw"):
        if name in figures:
            total -= float(figures[name])
    return total


def main():
    parser = argparse.ArgumentParser(description="power of the virus run against the sustained workload")
    parser.add_argument("--virus", required=True, help="report.json of the power check on the virus run")
    parser.add_argument("--workload", required=True, help="report.json of the power check on the workload run")
    parser.add_argument("--min-ratio", type=float, required=True)
    args = parser.parse_args()

    try:
        virus = standard_cell_power(args.virus)
        workload = standard_cell_power(args.workload)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL power_ratio: {error}")
        return 1
    if workload <= 0:
        print(f"FAIL power_ratio: workload power {workload} mW")
        return 1

    ratio = virus / workload
    verdict = "PASS" if ratio >= args.min_ratio else "FAIL"
    print(f"power_ratio: virus {virus:.3f} mW, workload {workload:.3f} mW, ratio {ratio:.3f} (at least {args.min_ratio})")
    print(f"{verdict} power_ratio")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
