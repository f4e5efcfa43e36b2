#!/usr/bin/env python3
# ============================================================================
# power_groups.py: sign-off power of a layout by cell group
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402
import placed_breakdown as breakdown  # noqa: E402

# ----------------------------------------------------------------------------
# Groups, in the order of the table
# ----------------------------------------------------------------------------

# (group, kinds of placed_breakdown, how the kinds are found)
GROUPS = [
    ("Clock network", ["clock_buffer", "clock_gate"],
     "buffers driving nets of USE CLOCK, and cells with a GCLK pin"),
    ("Registers", ["scan_flop", "flop"],
     "cells with a CLK pin and no GCLK pin"),
    ("Combinational logic", ["logic", "logic_repair"],
     "netlist cells, and remap/clone cells of timing repair"),
    ("Hold buffers", ["hold"],
     "hold<N> cells of the repair, split by the endpoints they serve"),
    ("Port buffers", ["input_buffer", "output_buffer"],
     "input<N> cells driven by a port, output<N> cells driving one"),
    ("Other repair buffers", ["timing_buffer", "design_buffer"],
     "rebuffer<N>, and load_slew/split/max_cap/max_length/wire<N> cells"),
    ("Ties and taps", ["tie", "tap", "row_end"],
     "LEF class TIEHIGH/TIELOW and WELLTAP"),
    ("Fill and decap", ["filler", "decap"],
     "LEF class SPACER"),
]

HOLD_LABELS = dict(breakdown.HOLD_CLASSES)


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_instances(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
        raise Unparsed(f"{path}: no instances.tsv header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unparsed(f"{path}:{number}: {len(fields)} fields, not 6")
        try:
            internal, switching, leakage = (float(value) for value in fields[2:5])
        except ValueError:
            raise Unparsed(f"{path}:{number}: power is no number")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise Unparsed(f"{path}: no instance")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Transitions per second of each annotated pin. The loop that applies them is skipped."""
    rates = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        found = ACTIVITY.match(line)
        if not found:
            raise Unparsed(f"{path}:{number}: not an activity line")
        rates[lefdef.plain(found.group(1))] = float(found.group(2))
    if not rates:
        raise Unparsed(f"{path}: no activity")
    return rates


def liberty_groups(text, kind):
    """(name, body) of every group `kind(name) { ... }` in Liberty text."""
    for found in re.finditer(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        depth = 1
        index = found.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if depth:
            raise Unparsed(f"unbalanced braces after {kind}({found.group(1)})")
        yield found.group(1), text[found.end():index - 1]


def table_mean(body, kind):
    values = [float(value) for block in re.findall(rf"{kind}\s*\([^)]*\)\s*\{{([^}}]*)\}}", body)
              for row in re.findall(r'values\s*\(([^)]*)\)', block)
              for value in re.findall(r"[-+\d.eE]+", row.replace("\\", ""))]
    if not values:
        raise Unparsed(f"no {kind} table")
    return sum(values) / len(values)


def clock_pin_energy(path):
    """{cell: {clock pin: (rise, fall) joules per edge}} of a macro Liberty."""
    text = re.sub(r"/\*.*?\*/", "", lefdef.open_text(path).read(), flags=re.S)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"?([\d.]+)(m?V)', text)
    if not capacitance or not voltage:
        raise Unparsed(f"{path}: no capacitance or voltage unit")
    farads = float(capacitance.group(1)) * {"pf": 1e-12, "ff": 1e-15}[capacitance.group(2).lower()]
    volts = float(voltage.group(1)) * {"V": 1.0, "mV": 1e-3}[voltage.group(2)]
    joules = farads * volts * volts
    cells = {}
    for cell, body in liberty_groups(text, "cell"):
        pins = {}
        for pin, pin_body in liberty_groups(body, "pin"):
            if not re.search(r"\bclock\s*:\s*true\b", pin_body):
                continue
            power = next(liberty_groups(pin_body, "internal_power"), None)
            if power is None:
                raise Unparsed(f"{path}: clock pin {cell}/{pin} has no internal power")
            pins[pin] = (table_mean(power[1], "rise_power") * joules, table_mean(power[1], "fall_power") * joules)
        cells[cell] = pins
    if not cells:
        raise Unparsed(f"{path}: no cell")
    return cells


# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------

class Sum:
    def __init__(self):
        self.count = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0
        self.assumed = 0.0

    def add(self, internal=0.0, switching=0.0, leakage=0.0, assumed=0.0, count=1):
        self.count += count
        self.internal += internal
        self.switching += switching
        self.leakage += leakage
        self.assumed += assumed

    @property
    def total(self):
        return self.internal + self.switching + self.leakage + self.assumed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--activity", required=True, help="the sign-off's activity/activity.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that was signed off")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty of a macro kind")
    parser.add_argument("--limits", required=True, help="signoff/NAME.limits.toml, for power.macro_mw")
    parser.add_argument("--report", help="the sign-off's report.json, to compare the total")
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    rates = read_activity(arguments.activity)
    assumed_mw = tomllib.loads(Path(arguments.limits).read_text()).get("power", {}).get("macro_mw", {})
    energy = {}
    for path in arguments.lib:
        energy |= clock_pin_energy(path)

    lef = lefdef.Lef()
    for path in arguments.lef:
        lef.read(path)
    design = breakdown.PlacedDef(arguments.def_file)
    missing = sorted({c["master"] for c in design.components.values() if c["master"] not in lef.macros})
    if missing:
        raise lefdef.ParseError(f"no LEF for {', '.join(missing[:5])}")
    netlist = breakdown.Netlist(design, lef)
    clock_nets = {name for name, net in design.nets.items() if net["use"] == "CLOCK"}
    cones = breakdown.Cones(netlist)

    # every row of the power table must be a placed instance of one kind
    problems = []
    for name in sorted(rows.keys() - design.components.keys())[:20]:
        problems.append(f"{name}: in the power table, not in the layout")
    for name in sorted(design.components.keys() - rows.keys())[:20]:
        problems.append(f"{name}: in the layout, not in the power table")
    kinds = {}
    hold_of = {}
    for name in sorted(rows.keys() & design.components.keys()):
        component = design.components[name]
        if rows[name][0] != component["master"]:
            problems.append(f"{name}: {rows[name][0]} in the power table, {component['master']} in the layout")
            continue
        try:
            kinds[name] = breakdown.instance_kind(netlist, name, component, clock_nets)
            if kinds[name] == "hold":
                hold_of[name] = breakdown.hold_class(netlist, cones, name)[0]
        except breakdown.Unclassified as error:
            problems.append(str(error))

    # macros: clock pins from Liberty energy and pin activity, the rest as reported
    macros = defaultdict(lambda: {"clock": Sum(), "other": Sum(), "assumed": Sum()})
    clock_rates = defaultdict(set)
    for name in sorted(name for name, kind in kinds.items() if kind == "macro"):
        cell, internal, switching, leakage = rows[name]
        if cell not in energy:
            problems.append(f"{name}: no Liberty given for {cell}")
            continue
        clock_w = 0.0
        for pin, (rise, fall) in energy[cell].items():
            rate = rates.get(f"{name}.{pin}")
            if rate is None:
                problems.append(f"{name}/{pin}: no activity")
                continue
            clock_rates[cell].add(rate)
            clock_w += rate / 2 * rise + rate / 2 * fall
        macros[cell]["clock"].add(internal=clock_w)
        macros[cell]["other"].add(internal=internal - clock_w, switching=switching, leakage=leakage)
        macros[cell]["assumed"].add(assumed=float(assumed_mw.get(cell, 0.0)) / 1e3)

    groups = defaultdict(Sum)
    holds = defaultdict(Sum)
    for name, kind in kinds.items():
        if kind == "macro":
            continue
        _, internal, switching, leakage = rows[name]
        groups[kind].add(internal, switching, leakage)
        if kind == "hold" and name in hold_of:
            holds[hold_of[name]].add(internal, switching, leakage)

    # table
    total = Sum()
    lines = []

    def line(label, detail, part):
        lines.append((label, detail, part))

    for cell in sorted(macros):
        parts = macros[cell]
        count = parts["clock"].count
        pins = ", ".join(f"{pin} {1e12 * (rise + fall) / 2:.3f} pJ" for pin, (rise, fall) in energy[cell].items())
        edges = ", ".join(f"{rate:.4g}" for rate in sorted(clock_rates[cell]))
        line(cell, f"clock pins ({pins}; {edges} edges/s)", parts["clock"])
        line("", "other pins and leakage", parts["other"])
        line("", f"assumed {assumed_mw.get(cell, 0.0)} mW each (power.macro_mw)", parts["assumed"])
        for part in parts.values():
            total.add(part.internal, part.switching, part.leakage, part.assumed, 0)
        total.count += count
    for group, members, _ in GROUPS:
        for index, kind in enumerate(members):
            part = groups[kind]
            detail = next((d for k, g, d in breakdown.KINDS if k == kind), kind) or kind.replace("_", " ")
            if kind in ("filler", "decap"):
                detail = f"{kind} cells"
            line(group if index == 0 else "", detail, part)
            total.add(part.internal, part.switching, part.leakage, part.assumed, part.count)
            if kind == "hold":
                for hold_kind, label in breakdown.HOLD_CLASSES:
                    lines.append(("", f"  {label}", holds[hold_kind]))

    print(f"{arguments.instances}: {len(rows)} instances, layout {arguments.def_file}")
    print()
    header = f"{'Group':<22} {'Part':<56} {'Count':>6} {'Internal':>9} {'Switching':>9} {'Leakage':>8} " \
             f"{'Assumed':>8} {'Total mW':>9} {'Share':>6}"
    print(header)
    print("-" * len(header))
    for label, detail, part in lines:
        print(f"{label:<22} {detail[:56]:<56} {part.count:>6} {1e3 * part.internal:>9.3f} "
              f"{1e3 * part.switching:>9.3f} {1e3 * part.leakage:>8.3f} {1e3 * part.assumed:>8.3f} "
              f"{1e3 * part.total:>9.3f} {100 * part.total / max(total.total, 1e-30):>5.1f}%")
    print("-" * len(header))
    print(f"{'Total':<22} {'':<56} {total.count:>6} {1e3 * total.internal:>9.3f} {1e3 * total.switching:>9.3f} "
          f"{1e3 * total.leakage:>8.3f} {1e3 * total.assumed:>8.3f} {1e3 * total.total:>9.3f}")

    print()
    print("How each group was found:")
    print("  macros: LEF class BLOCK, by master. Clock pins are the Liberty pins with clock : true; their power is")
    print("    the mean rise and fall internal energy times half the pin's transitions per second each, from the")
    print("    activity. The rest of the reported internal power, switching and leakage is the other pins'.")
    print("    The assumed figure is power.macro_mw of the limits, which the sign-off adds to each copy.")
    for group, _, how in GROUPS:
        print(f"  {group.lower()}: {how}.")
    print("  hold buffer classes: the endpoints behind each buffer through buffers and logic, first of SRAM pin,")
    print("    scan-in pin, input port behind it, output port, register (the placed breakdown's rule).")

    if arguments.report:
        figures = json.loads(Path(arguments.report).read_text())["figures"]
        signed = figures["power_mw"]
        print()
        print(f"Sign-off: power_mw {signed:.3f}; clock {figures['clock_power_mw']:.3f}, sequential "
              f"{figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
              f"macro {figures['macro_power_mw']:.3f} mW")
        if abs(signed - 1e3 * total.total) > 0.01:
            problems.append(f"total {1e3 * total.total:.3f} mW, sign-off {signed:.3f} mW")

    if problems:
        for problem in problems[:20]:
            print(f"unclassified: {problem}")
        print(f"power_groups: FAIL, {len(problems)} instances or figures not accounted for")
        return 1
    print("power_groups: PASS, every instance in one group")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unparsed, lefdef.ParseError, tomllib.TOMLDecodeError, json.JSONDecodeError,
            OSError, KeyError, IndexError, ValueError) as error:
        print(f"power_groups: FAIL, cannot run: {error}")
        sys.exit(1)
