#!/usr/bin/env python3
# ============================================================================
# cut_units.py: nets across each vertical cut, by unit
# ============================================================================

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import cell_units  # noqa: E402
import lefdef  # noqa: E402


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--first", type=float, default=100.16, help="first cut in um")
    parser.add_argument("--last", type=float, default=200.16, help="last cut in um")
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--columns", type=int, default=9, help="categories shown")
    parser.add_argument("--detail", type=float, action="append", default=[],
                        help="cut in um whose categories are all listed")
    parser.add_argument("--report")
    return parser.parse_args()


def net_spans(netlist, lef):
    """Lowest and highest x of every signal net's pins, in DEF units."""
    design = netlist.design
    cache = {}
    spans = {}
    for name, net in design.nets.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        xs = []
        for instance, pin in net["connections"]:
            if instance == "*":
                continue
            if instance == "PIN":
                point = design.pin_point(pin)
                if point is None:
                    raise lefdef.ParseError(f"pin {pin} is not placed")
                xs.append(point[0])
                continue
            component = design.components[instance]
            if component["origin"] is None:
                raise lefdef.ParseError(f"instance {instance} is not placed")
            key = (component["master"], pin, component["orient"])
            if key not in cache:
                x, y = lef.pin_center(component["master"], pin)
                size = lef.macros[component["master"]]["size"]
                box = lefdef.place_rect(component["orient"], (0, 0), size, (x, y, x, y))
                cache[key] = box[0] * design.units
            xs.append(component["origin"][0] + cache[key])
        if len(xs) > 1:
            spans[name] = (min(xs), max(xs))
    return spans


def label_sets(units):
    if not units:
        return "none"
    if len(units) > 3:
        return "several"
    return "+".join(sorted(units))


def main():
    arguments = parse_arguments()
    netlist, lef = cell_units.read(arguments.def_file, arguments.lef)
    if netlist.unknown:
        print(f"cut_units: FAIL, {len(netlist.unknown)} registers of no unit, such as {netlist.unknown[0]}")
        return 1

    def unit_of_end(name, is_port):
        if is_port:
            return {"port"}
        return {netlist.unit[name]}

    _, _, fanin_net, fanout_net = netlist.propagate(unit_of_end)
    spans = net_spans(netlist, lef)
    units = netlist.design.units
    category = {name: f"{label_sets(fanin_net.get(name, set()))} > {label_sets(fanout_net.get(name, set()))}"
                for name in spans}

    cuts = []
    position = arguments.first
    while position <= arguments.last + 1e-9:
        cuts.append(position)
        position += arguments.step
    counts = []
    for cut in cuts:
        x = round(cut * units)
        counts.append(Counter(category[name] for name, (low, high) in spans.items() if low < x < high))
    overall = Counter()
    for count in counts:
        overall.update(count)
    shown = [name for name, _ in overall.most_common(arguments.columns)]

    lines = [f"design {netlist.design.design}: nets across vertical cuts by the units of their "
             f"sources and loads ({arguments.def_file})", "", "categories (sources > loads):"]
    lines += [f"  c{index + 1}  {name}" for index, name in enumerate(shown)]
    lines += ["", f"{'cut um':>8} " + " ".join(f"{'c' + str(index + 1):>6}" for index in range(len(shown)))
              + f" {'other':>6} {'total':>6}"]
    for cut, count in zip(cuts, counts):
        row = [count.get(name, 0) for name in shown]
        total = sum(count.values())
        lines.append(f"{cut:8.2f} " + " ".join(f"{value:6d}" for value in row)
                     + f" {total - sum(row):6d} {total:6d}")
    for cut in arguments.detail:
        x = round(cut * units)
        count = Counter(category[name] for name, (low, high) in spans.items() if low < x < high)
        lines += ["", f"cut at {cut:.2f} um: {sum(count.values())} nets"]
        lines += [f"  {value:6d}  {name}" for name, value in count.most_common()]
    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(text)
    print(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (lefdef.ParseError, OSError, KeyError, ValueError) as error:
        print(f"cut_units: FAIL, cannot run: {error}")
        sys.exit(2)
