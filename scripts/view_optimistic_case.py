#!/usr/bin/env python3
# ============================================================================
# view_optimistic_case.py: timing view with lowered input setup
# ============================================================================
"""Write a copy of a timing view whose setup constraints on the inputs of one
port group are lowered by a fixed time, so that the view reads optimistic on
those inputs. The view checks must fail on it."""

import argparse
import re
import sys
from pathlib import Path

GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
TIME_UNIT = re.compile(r"time_unit\s*:\s*\"?1(ps|ns)\"?")
TIMING_TYPE = re.compile(r"timing_type\s*:\s*(\w+)")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="timing view to copy")
    parser.add_argument("--out", required=True, help="copy to write")
    parser.add_argument("--prefix", required=True, help="port name prefix, such as sch_")
    parser.add_argument("--lower-ps", type=float, required=True, help="setup lowered by, ps")
    return parser.parse_args()


VALUES = re.compile(r"values\s*\((.*?)\)\s*;", re.DOTALL)
QUOTED = re.compile(r"\"([^\"]*)\"")


def shift_values(lines, delta):
    """Subtract delta from every number in the values() of a group."""
    changed = 0

    def lower_number(match):
        nonlocal changed
        changed += 1
        return f"{float(match.group(0)) - delta:.6g}"

    def lower_quoted(match):
        return "\"" + NUMBER.sub(lower_number, match.group(1)) + "\""

    def lower_values(match):
        return match.group(0).replace(match.group(1), QUOTED.sub(lower_quoted, match.group(1)))

    text = VALUES.sub(lower_values, "\n".join(lines))
    return text.split("\n"), changed


def main():
    arguments = parse_arguments()
    try:
        lines = Path(arguments.lib).read_text().splitlines()
    except OSError as error:
        print(f"view_optimistic_case: cannot read {arguments.lib}: {error}")
        return 2

    unit = None
    for line in lines:
        match = TIME_UNIT.search(line)
        if match:
            unit = match.group(1)
            break
    if unit is None:
        print(f"view_optimistic_case: no time_unit in {arguments.lib}")
        return 2
    delta = arguments.lower_ps if unit == "ps" else arguments.lower_ps / 1000.0

    # Copy line by line, holding each timing group of a matching pin until it
    # closes, since its timing_type may follow its tables.
    output = []
    stack = []
    held = None
    held_depth = 0
    pins = set()
    tables = 0
    for line in lines:
        opened = GROUP_OPEN.match(line)
        if held is not None:
            held.append(line)
            held_depth += line.count("{") - line.count("}")
            if held_depth == 0:
                kinds = [TIMING_TYPE.search(text) for text in held]
                kinds = [match.group(1) for match in kinds if match]
                if kinds and kinds[0].startswith("setup"):
                    held, changed = shift_values(held, delta)
                    if changed:
                        tables += 1
                        pins.add(stack[-1][1] if stack else "?")
                output += held
                held = None
            continue
        if opened and opened.group(1) == "timing":
            owners = [name for kind, name in stack if kind in ("pin", "bus")]
            if owners and any(name.startswith(arguments.prefix) for name in owners):
                held = [line]
                held_depth = line.count("{") - line.count("}")
                continue
        if opened:
            stack.append((opened.group(1), opened.group(2)))
        closes = line.count("}") - (line.count("{") if not opened else line.count("{") - 1)
        for _ in range(max(closes, 0)):
            if stack:
                stack.pop()
        output.append(line)

    if not tables:
        print(f"view_optimistic_case: no setup table on a {arguments.prefix} input in {arguments.lib}")
        return 2
    Path(arguments.out).write_text("\n".join(output) + "\n")
    print(f"view_optimistic_case: {tables} setup tables on {len(pins)} {arguments.prefix} pins or buses "
          f"lowered by {arguments.lower_ps:g} ps into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
