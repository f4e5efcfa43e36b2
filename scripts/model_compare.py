#!/usr/bin/env python3
# ============================================================================
# model_compare.py: block timing model against flat timing
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency$")
INTERNAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+internal clock latency$")


class CannotRun(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("LABEL", "MODEL", "FLAT"),
                        help="a label such as 'func 800 slow', and the two timing tables")
    parser.add_argument("--waivers", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_table(path):
    table = {"header": "", "ports": {}, "arcs": {}, "latency": {}}
    clock = None
    edge = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        kind = fields[0]
        if line.startswith("# side"):
            table["header"] = line[2:]
        elif kind == "port" and len(fields) == 6:
            name, direction, group, pin_load, wire_load = fields[1:]
            table["ports"][name] = (group, float(pin_load) + float(wire_load))
        elif kind == "arc" and len(fields) == 5:
            key, port, slack, end = fields[1:]
            group, check = key.rsplit(" ", 1)
            table["arcs"][(group, check)] = (float(slack), port, end)
        elif kind == "latency" and len(fields) == 2:
            text = fields[1]
            if text.startswith("Clock "):
                clock = text.split()[1]
                edge = None
            elif text.strip() in ("rise -> rise", "fall -> fall"):
                edge = text.split()[0]
            elif clock and edge == "rise":
                for pattern, name in ((TOTAL, "total"), (INTERNAL, "internal")):
                    match = pattern.match(text)
                    if match:
                        table["latency"].setdefault(clock, {})[name] = (float(match[1]), float(match[2]))
        else:
            raise CannotRun(f"{path} line {number}: cannot parse: {line[:80]}")
    if not table["header"] or not table["ports"]:
        raise CannotRun(f"{path} is not a complete timing table")
    return table


def read_waivers(path):
    waivers = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, start=1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split(None, 5)
        try:
            mode, prefix, direction, check, limit, reason = fields
            limit = float(limit)
        except ValueError:
            raise CannotRun(f"{path} line {number}: want MODE PREFIX DIRECTION CHECK LIMIT REASON")
        if check not in CHECKS:
            raise CannotRun(f"{path} line {number}: the check is setup or hold, not {check}")
        waivers.append({"mode": mode, "group": f"{prefix} {direction}", "check": check,
                        "limit": limit, "reason": reason, "used": 0})
    return waivers


def waiver_for(waivers, mode, group, check):
    for waiver in waivers:
        if waiver["mode"] in (mode, "*") and waiver["group"] == group and waiver["check"] == check:
            return waiver
    return None


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def figure(value):
    return "-" if value is None else f"{value:.1f}"


def compare_pair(label, model, flat, waivers, tolerance, lines):
    mode = label.split()[0]
    defects = 0
    if set(model["ports"]) != set(flat["ports"]):
        missing = sorted(set(model["ports"]) ^ set(flat["ports"]))
        raise CannotRun(f"{label}: ports differ between model and netlist: {' '.join(missing[:10])}")

    if not flat["arcs"] or not flat["latency"]:
        raise CannotRun(f"{label}: the flat side has no constrained port or no clock latency")
    groups = sorted({group for group, _ in model["ports"].values()})
    lines.append(f"== {label}")
    lines.append(f"   model: {model['header']}")
    lines.append(f"   flat:  {flat['header']}")
    lines.append("")
    lines.append(f"   {'group':<12} {'dir':<4} {'model setup':>11} {'flat setup':>10} {'diff':>7} "
                 f"{'model hold':>10} {'flat hold':>9} {'diff':>7}  arc (flat)")
    for group in groups:
        if group.split()[0] in ("clk", "clk_axil"):
            continue
        prefix, direction = group.split()
        cells = []
        arcs = []
        verdicts = []
        for check in CHECKS:
            model_arc = model["arcs"].get((group, check))
            flat_arc = flat["arcs"].get((group, check))
            model_slack = model_arc[0] if model_arc else None
            flat_slack = flat_arc[0] if flat_arc else None
            if model_slack is None and flat_slack is None:
                difference = None
                over = False
            elif model_slack is None or flat_slack is None:
                difference = None
                over = True
            else:
                difference = model_slack - flat_slack
                over = abs(difference) > tolerance
            cells += [figure(model_slack), figure(flat_slack),
                      "path" if over and difference is None else figure(difference)]
            if flat_arc:
                arcs.append(f"{check} {flat_arc[1]} -> {flat_arc[2]}")
            elif model_arc:
                arcs.append(f"{check} model only {model_arc[1]} -> {model_arc[2]}")
            if over:
                # A waiver covers pessimism only: a view that reads better
                # than the netlist past the tolerance stays a defect.
                waiver = waiver_for(waivers, mode, group, check)
                if waiver and difference is not None and -waiver["limit"] <= difference < 0:
                    waiver["used"] += 1
                    verdicts.append(f"{check} waived down to -{waiver['limit']:g} ps: {waiver['reason']}")
                else:
                    defects += 1
                    verdicts.append(f"{check} DEFECT")
        lines.append(f"   {prefix:<12} {direction:<4} {cells[0]:>11} {cells[1]:>10} {cells[2]:>7} "
                     f"{cells[3]:>10} {cells[4]:>9} {cells[5]:>7}  {'; '.join(arcs) or '-'}")
        for verdict in verdicts:
            lines.append(f"   {'':<17}{verdict}")

    lines.append("")
    lines.append("   Input pin capacitance in the model against the flat net's load (pins and wire), fF")
    lines.append(f"   {'group':<12} {'ports':>5} {'worst port':<24} {'model':>8} {'flat':>8} {'ratio':>6}")
    for group in groups:
        if not group.endswith(" in"):
            continue
        worst = None
        count = 0
        for name, (port_group, model_load) in model["ports"].items():
            if port_group != group:
                continue
            count += 1
            flat_load = flat["ports"][name][1]
            if flat_load <= 0 or model_load <= 0:
                ratio = math.inf if flat_load != model_load else 1.0
            else:
                ratio = model_load / flat_load
            distance = abs(math.log(ratio)) if math.isfinite(ratio) and ratio > 0 else math.inf
            if worst is None or distance > worst[0]:
                worst = (distance, name, model_load, flat_load, ratio)
        _, name, model_load, flat_load, ratio = worst
        lines.append(f"   {group.split()[0]:<12} {count:>5} {name:<24} {model_load:>8.3f} {flat_load:>8.3f} {ratio:>6.3f}")

    lines.append("")
    lines.append("   Clock insertion at the rising edge, ps: the model's internal latency and its total at the")
    lines.append("   clock pin, against the flat tree's arrivals at the registers")
    lines.append(f"   {'clock':<10} {'model internal':>16} {'model total':>16} {'flat':>16}")
    for clock in sorted(set(model["latency"]) | set(flat["latency"])):
        internal = model["latency"].get(clock, {}).get("internal")
        total = model["latency"].get(clock, {}).get("total")
        tree = flat["latency"].get(clock, {}).get("total")
        if total is None or tree is None:
            raise CannotRun(f"{label}: no latency of {clock} on the {'model' if total is None else 'flat'} side")
        shown = [f"{pair[0]:.1f} / {pair[1]:.1f}" if pair else "-" for pair in (internal, total, tree)]
        lines.append(f"   {clock:<10} {shown[0]:>16} {shown[1]:>16} {shown[2]:>16}")
    lines.append("")
    lines.append(f"   {label}: {'PASS' if not defects else f'FAIL, {defects} group figures over {tolerance:g} ps'}")
    lines.append("")
    return defects


def main():
    arguments = parse_arguments()
    lines = []
    try:
        waivers = read_waivers(arguments.waivers)
        defects = 0
        for label, model_path, flat_path in arguments.pair:
            defects += compare_pair(label, read_table(model_path), read_table(flat_path),
                                    waivers, arguments.tolerance, lines)
    except CannotRun as error:
        print("\n".join(lines))
        print(f"model_compare: cannot run: {error}")
        return 2

    lines.append("Waivers")
    if not waivers:
        lines.append("   none")
    for waiver in waivers:
        lines.append(f"   {waiver['mode']:<6} {waiver['group']:<14} {waiver['check']:<6} pessimistic down to -{waiver['limit']:g} ps, "
                     f"used {waiver['used']}: {waiver['reason']}")
    lines.append("")
    verdict = "PASS" if not defects else "FAIL"
    lines.append(f"model_compare: {verdict}, {len(arguments.pair)} comparisons, {defects} group figures over "
                 f"{arguments.tolerance:g} ps without a waiver")
    text = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(text)
    print(text, end="")
    return 0 if not defects else 1


if __name__ == "__main__":
    sys.exit(main())
