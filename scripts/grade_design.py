#!/usr/bin/env python3
# ============================================================================
# grade_design.py: design description at a speed grade's clocks
# ============================================================================

import argparse
import json
import sys
import tomllib


def grade_periods(limits_path):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    periods = {}
    for clock in limits.get("timing", {}).get("clock", []):
        if "func" not in clock.get("modes", ["func"]) or "period_ns" not in clock:
            continue
        for name in clock["name"]:
            periods[name] = clock["period_ns"]
    return periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=CLOCK",
                        help="design clock port and the limits' clock name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    periods = grade_periods(args.limits)
    with open(args.design) as handle:
        design = json.load(handle)

    # every port of the design gets its clock's period
    names = dict(item.split("=", 1) for item in args.clock)
    for clock in design["clocks"]:
        port = clock["port"]
        if port not in names or names[port] not in periods:
            sys.exit(f"grade_design: no period for clock port {port} in {args.limits}")
        clock["period_ns"] = periods[names[port]]
        clock["target_ns"] = periods[names[port]]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"grade_design: {args.out} with " +
          ", ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in design["clocks"]))


if __name__ == "__main__":
    main()
