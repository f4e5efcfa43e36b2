#!/usr/bin/env python3
# ============================================================================
# pool_cells.py: netlist cells checked against the spare kinds
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402
from slvt_share import netlist_masters  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--allowed", required=True, help="file of allowed masters, one a line")
    arguments = parser.parse_args()

    allowed = set(Path(arguments.allowed).read_text().split())
    if not allowed:
        print(f"pool_cells: FAIL, cannot run: no master in {arguments.allowed}")
        return 2
    masters = netlist_masters(arguments.netlist)
    if not masters:
        print(f"pool_cells: FAIL, cannot run: no cell in {arguments.netlist}")
        return 2

    width = max(len(master) for master in masters)
    for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        mark = "" if master in allowed else "  not allowed"
        print(f"{master:<{width}} {count:>7}{mark}")
    others = {master: count for master, count in masters.items() if master not in allowed}
    print(f"{'total':<{width}} {sum(masters.values()):>7}")

    if others:
        print(f"pool_cells: FAIL: {sum(others.values())} cells of {len(others)} kinds outside "
              f"{arguments.allowed}")
        return 1
    print(f"pool_cells: PASS: {len(masters)} kinds, all allowed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (lefdef.ParseError, OSError) as error:
        print(f"pool_cells: FAIL, cannot run: {error}")
        sys.exit(2)
