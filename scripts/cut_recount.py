#!/usr/bin/env python3
# ============================================================================
# cut_recount.py: reference cut profiles against another outline's tracks
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

LANES = 16


def read_report(path):
    """Core width and the vertical cuts of a channel density report."""
    text = Path(path).read_text()
    found = re.search(r"core ([\d.]+) x ([\d.]+) um", text)
    if not found:
        raise ValueError(f"{path}: no core size in the header")
    cuts = []
    section = None
    for line in text.splitlines():
        if line.startswith("vertical cuts"):
            section = "vertical"
            continue
        if line.startswith("horizontal cuts"):
            section = None
            continue
        fields = line.split()
        if section == "vertical" and fields and re.match(r"^[\d.]+$", fields[0]):
            if len(fields) < 6:
                raise ValueError(f"{path}: cannot read the cut line '{line}'")
            cuts.append((float(fields[0]), int(fields[1]), int(fields[5])))
    if not cuts:
        raise ValueError(f"{path}: no vertical cuts")
    return float(found.group(1)), cuts


def nets_at(cuts, x):
    """Nets at x, interpolated between the reference's cuts."""
    for (x1, n1, _), (x2, n2, _) in zip(cuts, cuts[1:]):
        if x1 <= x <= x2:
            return n1 + (n2 - n1) * (x - x1) / (x2 - x1) if x2 > x1 else n1
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="reference part's placed channel density report")
    parser.add_argument("--final", required=True, help="reference part's final channel density report")
    parser.add_argument("--tracks", required=True, help="channel density report of the other outline")
    parser.add_argument("--core-x", type=float, default=2.16, help="west core edge of both outlines in um")
    parser.add_argument("--placed-limit", type=float, default=0.66)
    parser.add_argument("--final-limit", type=float, default=0.70)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    width, placed = read_report(arguments.placed)
    final_width, final = read_report(arguments.final)
    target_width, target = read_report(arguments.tracks)
    if abs(final_width - width) > 0.5:
        raise ValueError("the placed and final reports are of different outlines")
    column, target_column = width / LANES, target_width / LANES

    lines = [f"reference core width {width:.2f} um (lane column {column:.2f} um), "
             f"outline core width {target_width:.2f} um (lane column {target_column:.2f} um)",
             "", f"{'cut um':>8} {'lane':>6} {'placed':>7} {'final':>7} {'tracks':>7} "
             f"{'placed':>7} {'final':>7}"]
    worst = {"placed": (0.0, None), "final": (0.0, None)}
    failed = False
    for x, _, tracks in target:
        lane = (x - arguments.core_x) / target_column
        reference_x = arguments.core_x + lane * column
        placed_nets = nets_at(placed, reference_x)
        final_nets = nets_at(final, reference_x)
        if placed_nets is None or final_nets is None or tracks == 0:
            continue
        ratios = {"placed": placed_nets / tracks, "final": final_nets / tracks}
        mark = ""
        for key, limit in (("placed", arguments.placed_limit), ("final", arguments.final_limit)):
            if ratios[key] > worst[key][0]:
                worst[key] = (ratios[key], x)
            if ratios[key] > limit:
                mark += f" over {key}"
                failed = True
        lines.append(f"{x:8.2f} {lane:6.2f} {placed_nets:7.0f} {final_nets:7.0f} {tracks:7d} "
                     f"{ratios['placed']:7.3f} {ratios['final']:7.3f}{mark}")
    if worst["placed"][1] is None:
        raise ValueError("no cut of the outline maps onto the reference")
    lines.append("")
    for key, limit in (("placed", arguments.placed_limit), ("final", arguments.final_limit)):
        ratio, x = worst[key]
        lines.append(f"worst {key} recount {ratio:.3f} at {x:.2f} um (limit {limit:.2f})")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(text)
    print(text if not arguments.report else "\n".join(lines[-2:]))
    print(f"cut_recount: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"cut_recount: FAIL, cannot run: {error}")
        sys.exit(2)
