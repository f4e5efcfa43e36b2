#!/usr/bin/env python3
# ============================================================================
# eco_cost.py: setup that an ECO stage costs against its base
# ============================================================================
# Reads two outputs of setup_slack.tcl: the base's ("wns") and the ECO
# stage's, taken through the nets that the stage touched ("through"). The
# cost is how far the worst path through the touched nets falls below the
# base's worst slack, zero if it stays above. Exit 1 when the cost exceeds
# the limit or either output cannot be read.

import argparse
import re
import sys

LINE = re.compile(r"^(wns|through) (-?\d+\.\d+)(?: (\S+))?$")  # ps


def read(path):
    found = {}
    with open(path) as handle:
        for raw in handle:
            match = LINE.match(raw.strip())
            if match:
                found[match.group(1)] = (float(match.group(2)), match.group(3))
            elif raw.startswith("setup_slack:"):
                raise ValueError(f"{path}: {raw.strip()}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="setup_slack.tcl output of the base")
    parser.add_argument("--eco", required=True, help="setup_slack.tcl output of the ECO stage")
    parser.add_argument("--limit-ps", type=float, required=True, help="largest cost allowed, in ps")
    parser.add_argument("--name", default="eco_cost", help="name printed with the verdict")
    args = parser.parse_args()
    try:
        base = read(args.base)
        eco = read(args.eco)
        if "wns" not in base:
            raise ValueError(f"{args.base}: no wns line")
        if "through" not in eco or "wns" not in eco:
            raise ValueError(f"{args.eco}: no wns or through line")
    except (OSError, ValueError) as error:
        print(f"{args.name}: FAIL, cannot run: {error}")
        return 1
    base_wns = base["wns"][0]
    through, end = eco["through"]
    cost = max(0.0, base_wns - through)
    print(f"base worst setup slack      {base_wns:8.1f} ps")
    print(f"ECO stage worst setup slack {eco['wns'][0]:8.1f} ps")
    print(f"worst path through the touched nets {through:8.1f} ps, at {end}")
    verdict = "PASS" if cost <= args.limit_ps else "FAIL"
    print(f"{args.name}: {verdict} (cost {cost:.1f} ps, limit {args.limit_ps:g} ps)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
