#!/usr/bin/env python3
# ============================================================================
# memory_clock_case.py: netlist with one memory clock gate held open
# ============================================================================

import argparse
import gzip
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--gate", default="u_bank_5.u_write_gate", help="clock gate wrapper instance")
    arguments = parser.parse_args()

    opener = gzip.open if arguments.netlist.endswith(".gz") else open
    with opener(arguments.netlist, "rt", errors="replace") as handle:
        text = handle.read()

    # the gate's cell sits under its wrapper, flattened into one escaped name
    pattern = re.compile(r"(^\s*ICG\w+\s+\\%s\.\S+\s*\((?:(?!\);).)*?\.ENA\s*\()([^()]*)(\))"
                         % re.escape(arguments.gate), flags=re.M | re.S)
    matches = pattern.findall(text)
    if len(matches) != 1:
        print(f"memory_clock_case: {len(matches)} clock gates under {arguments.gate}, expected one")
        return 2

    text = pattern.sub(lambda match: match.group(1) + "1'b1" + match.group(3), text)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"memory_clock_case: enable of {arguments.gate} tied high (was {matches[0][1].strip()})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
