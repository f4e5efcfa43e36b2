#!/usr/bin/env python3
# ============================================================================
# eco_diff.py: instances added, removed, resized and moved by an ECO
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402

# Fill is taken out and placed again by every stage, so it is not counted.
FILL_PREFIXES = ("FILLER", "DECAP")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF the stage starts from")
    parser.add_argument("--final", required=True, help="DEF the stage ends with")
    parser.add_argument("--stage", default="eco")
    parser.add_argument("--max-added", type=int, default=149)
    parser.add_argument("--max-moved-pct", type=float, default=1.0)
    return parser.parse_args()


def placed(design):
    instances = {}
    for name, component in design.components.items():
        if component["master"].startswith(FILL_PREFIXES):
            continue
        if component["origin"] is None:
            raise lefdef.ParseError(f"{design.path}: {name} is not placed")
        instances[name] = component
    return instances


def main():
    arguments = parse_arguments()
    try:
        start = placed(lefdef.Def(arguments.start))
        final = placed(lefdef.Def(arguments.final))
    except (OSError, lefdef.ParseError) as error:
        print(f"eco_diff: cannot run: {error}")
        return 2
    if not start or not final:
        print("eco_diff: cannot run: no placed instance")
        return 2

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = set(start) & set(final)
    resized = sorted(name for name in kept if start[name]["master"] != final[name]["master"])
    moved = sorted(name for name in kept
                   if start[name]["origin"] != final[name]["origin"]
                   or start[name]["orient"] != final[name]["orient"])
    moved_pct = 100.0 * len(moved) / len(start)

    print(f"stage {arguments.stage}: {len(start)} placed instances at the start, "
          f"{len(final)} at the end (fill not counted)")
    print(f"{'figure':<10} {'count':>7} {'limit':>10}")
    print(f"{'added':<10} {len(added):>7} {arguments.max_added:>10}")
    print(f"{'removed':<10} {len(removed):>7} {'':>10}")
    print(f"{'resized':<10} {len(resized):>7} {'':>10}")
    print(f"{'moved':<10} {len(moved):>7} {arguments.max_moved_pct:>9.2f}%")
    print(f"moved share {moved_pct:.3f}%")
    for title, names, table in (("added", added, final), ("removed", removed, start),
                                ("resized", resized, final), ("moved", moved, final)):
        for name in names[:200]:
            print(f"  {title:<8} {name} {table[name]['master']}")
        if len(names) > 200:
            print(f"  {title:<8} ... {len(names) - 200} more")

    failed = []
    if len(added) > arguments.max_added:
        failed.append(f"{len(added)} instances added, limit {arguments.max_added}")
    if moved_pct > arguments.max_moved_pct:
        failed.append(f"{moved_pct:.3f}% of instances moved, limit {arguments.max_moved_pct}%")
    for reason in failed:
        print(f"eco_diff: FAIL: {reason}")
    if failed:
        return 1
    print("eco_diff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
