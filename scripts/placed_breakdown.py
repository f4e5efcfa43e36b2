#!/usr/bin/env python3
# ============================================================================
# placed_breakdown.py: placed instances of a layout by kind
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402

# ----------------------------------------------------------------------------
# Kinds, in the order of the table
# ----------------------------------------------------------------------------

KINDS = [
    ("logic", "Logic", "synthesized"),
    ("logic_repair", "Logic", "rebuilt by timing repair"),
    ("scan_flop", "Sequential", "scan flops"),
    ("flop", "Sequential", "other flops and latches"),
    ("clock_buffer", "Clock tree", "tree buffers"),
    ("clock_gate", "Clock tree", "clock gates (ICG)"),
    ("hold", "Hold buffers", ""),
    ("input_buffer", "Repair buffers", "input port buffers"),
    ("output_buffer", "Repair buffers", "output port buffers"),
    ("timing_buffer", "Repair buffers", "timing repair (rebuffer)"),
    ("design_buffer", "Repair buffers", "slew, load and length repair"),
    ("tie", "Tie cells", ""),
    ("spare_gate", "Spare cells", "gates"),
    ("spare_flop", "Spare cells", "scan flops"),
    ("spare_tie", "Spare cells", "ties"),
    ("tap", "Tap cells", "in the rows"),
    ("row_end", "Tap cells", "at the row ends"),
    ("macro", "Macros", ""),
]

# Names that the flow's repair and tree steps give the cells they insert
INSERTED_NAMES = [
    (re.compile(r"^hold(_pin)?\d+$"), "hold"),
    (re.compile(r"^input\d+$"), "input_buffer"),
    (re.compile(r"^output\d+$"), "output_buffer"),
    (re.compile(r"^rebuffer\d+$"), "timing_buffer"),
    (re.compile(r"^(load_slew|split|max_cap|max_length|wire)\d+$"), "design_buffer"),
    (re.compile(r"^(clkbuf_|axil_balance\d)"), "clock_buffer"),
    (re.compile(r"^(remap|clone)\d+$"), "logic_repair"),
]
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")
TAP_NAME = re.compile(r"^TAP_")
SPARE_NAME = re.compile(r"^spare_")
ROW_END_NAME = re.compile(r"^PHY_EDGE_ROW_")

HOLD_CLASSES = [
    ("macro", "SRAM and register-file input pins"),
    ("scan_in", "scan-in pins"),
    ("input_port", "input-port paths"),
    ("output_port", "output-port paths"),
    ("register", "register to register"),
]


class Unclassified(Exception):
    pass


class PlacedDef(lefdef.Def):
    """The DEF reader, keeping the SOURCE of each component."""

    def _component(self, words):
        super()._component(words)
        source = words[words.index("SOURCE") + 1] if "SOURCE" in words else "NETLIST"
        self.components[lefdef.plain(words[1])]["source"] = source


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, net in design.nets.items():
            for instance, pin in net["connections"]:
                self.net_of[(instance, pin)] = name
                drives = "INPUT" if instance == "PIN" else "OUTPUT"
                if self.direction(instance, pin) == drives:
                    self.driver[name] = (instance, pin)
                else:
                    self.loads[name].append((instance, pin))

    def master(self, instance):
        return self.lef.macros[self.design.components[instance]["master"]]

    def direction(self, instance, pin):
        if instance == "PIN":
            return self.design.pins[pin]["direction"]
        return self.master(instance)["pins"][pin]["direction"]

    def signal_pins(self, instance, direction):
        return [name for name, pin in self.master(instance)["pins"].items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def output_net(self, instance):
        outputs = self.signal_pins(instance, "OUTPUT")
        return self.net_of.get((instance, outputs[0])) if outputs else None

    def source(self, instance):
        """First driver behind an instance's input that is no buffer."""
        current = instance
        seen = set()
        while current not in seen:
            seen.add(current)
            driver = self.driver.get(self.net_of.get((current, self.signal_pins(current, "INPUT")[0])))
            if driver is None or not self.is_buffer(driver[0]):
                return driver or (None, None)
            current = driver[0]
        return None, None

    def sinks(self, instance):
        """Load pins reached from an instance's output through buffers."""
        found = []
        stack = [instance]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in self.loads.get(self.output_net(current), ()):
                if self.is_buffer(load[0]):
                    stack.append(load[0])
                else:
                    found.append(load)
        return found

    def is_buffer(self, instance):
        return instance != "PIN" and BUFFER_MASTER.match(self.design.components[instance]["master"]) \
            and len(self.signal_pins(instance, "INPUT")) == 1


def pin_kind(netlist, instance, pin):
    """What a load pin is: a port, a macro, a flop pin or a gate input."""
    if instance == "PIN":
        return "output_port"
    master = netlist.master(instance)
    if master["class"].startswith("BLOCK"):
        return "macro"
    pins = master["pins"]
    if "CLK" in pins and "GCLK" not in pins:
        return "scan_in" if pin == "SI" else "register"
    if "GCLK" in pins:
        return "register"
    return "logic"


def driver_kind(netlist, driver):
    instance, pin = driver
    if instance == "PIN":
        return "input_port"
    master = netlist.master(instance)
    if master["class"].startswith("BLOCK") or "CLK" in master["pins"]:
        return "register"
    if master["class"] in ("CORE TIEHIGH", "CORE TIELOW"):
        return "constant"
    return "logic"


class Cones:
    """Start and end points of a hold buffer's chain, through buffers and logic."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.start_cache = {}
        self.end_cache = {}

    def starts(self, instance):
        if instance in self.start_cache:
            return self.start_cache[instance]
        found = set()
        stack = [instance]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin in self.netlist.signal_pins(current, "INPUT"):
                driver = self.netlist.driver.get(self.netlist.net_of.get((current, pin)))
                if driver is None:
                    continue
                kind = driver_kind(self.netlist, driver)
                if kind == "logic":
                    stack.append(driver[0])
                else:
                    found.add((kind, driver))
        self.start_cache[instance] = found
        return found

    def ends(self, instance):
        if instance in self.end_cache:
            return self.end_cache[instance]
        found = set()
        stack = [instance]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in self.netlist.loads.get(self.netlist.output_net(current), ()):
                kind = pin_kind(self.netlist, *load)
                if kind == "logic":
                    stack.append(load[0])
                else:
                    found.add((kind, load))
        self.end_cache[instance] = found
        return found


def bus(pin):
    return pin.split("[")[0]


def hold_class(netlist, cones, buffer):
    """Class of the endpoints that one hold buffer serves, with its detail."""

    # backward through buffers, then through logic to the start points
    driver = netlist.source(buffer)
    if driver[0] is None:
        raise Unclassified(f"{buffer}: undriven input")
    kind = driver_kind(netlist, driver)
    starts = cones.starts(driver[0]) if kind == "logic" else {(kind, driver)}

    # forward through buffers to the sink pins, then through logic
    ends = set()
    for load in netlist.sinks(buffer):
        kind = pin_kind(netlist, *load)
        if kind == "logic":
            ends |= cones.ends(load[0])
        else:
            ends.add((kind, load))
    if not ends:
        raise Unclassified(f"{buffer}: drives no register, macro or port")

    # A chain with endpoints of more than one kind is counted once, in the
    # first class that applies: SRAM pin, scan-in pin, input port behind it,
    # output port, register behind it.
    end_kinds = {kind for kind, _ in ends}
    start_kinds = {kind for kind, _ in starts}
    mixed = len(end_kinds) > 1
    if "macro" in end_kinds:
        pins = sorted({netlist.design.components[load[0]]["master"] + "/" + bus(load[1])
                       for kind, load in ends if kind == "macro"})
        return "macro", pins, mixed
    if "scan_in" in end_kinds:
        return "scan_in", [], mixed
    if "input_port" in start_kinds:
        ports = sorted({bus(driver[1]) for kind, driver in starts if kind == "input_port"})
        return "input_port", ports, mixed
    if "output_port" in end_kinds:
        ports = sorted({bus(load[1]) for kind, load in ends if kind == "output_port"})
        return "output_port", ports, mixed
    if "register" in start_kinds:
        return "register", [], mixed
    raise Unclassified(f"{buffer}: no register or port behind it")


# ----------------------------------------------------------------------------
# Instance kinds
# ----------------------------------------------------------------------------

def instance_kind(netlist, name, component, clock_nets):
    master = netlist.lef.macros[component["master"]]
    cell = component["master"]
    inserted = component["source"] == "TIMING"

    # physical cells
    if master["class"] == "CORE SPACER":
        return "decap" if cell.startswith("DECAP") else "filler"
    if master["class"] == "CORE WELLTAP":
        if TAP_NAME.match(name):
            return "tap"
        if ROW_END_NAME.match(name):
            return "row_end"
        raise Unclassified(f"{name}: tap cell {cell} under an unknown name")
    if component["source"] == "DIST":
        raise Unclassified(f"{name}: {cell} placed as a physical cell")
    if master["class"].startswith("BLOCK"):
        return "macro"

    # the spare pool, by name
    if SPARE_NAME.match(name):
        if master["class"] in ("CORE TIEHIGH", "CORE TIELOW"):
            return "spare_tie"
        return "spare_flop" if "CLK" in master["pins"] else "spare_gate"

    if master["class"] in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie"

    # sequential cells and clock gates, by their pins
    if "GCLK" in master["pins"]:
        return "clock_gate"
    if "CLK" in master["pins"]:
        return "scan_flop" if "SI" in master["pins"] else "flop"

    # buffers on the clock nets, then the names of inserted cells
    drives_clock = netlist.output_net(name) in clock_nets
    named = next((kind for pattern, kind in INSERTED_NAMES if pattern.match(name)), None)
    if drives_clock:
        if not netlist.is_buffer(name) or named not in (None, "clock_buffer"):
            raise Unclassified(f"{name}: {cell} drives a clock net")
        return "clock_buffer"
    if not inserted:
        if named:
            raise Unclassified(f"{name}: inserted name on a netlist cell")
        return "logic"
    if named is None:
        raise Unclassified(f"{name}: {cell} inserted under an unknown name")
    if named == "logic_repair":
        return named
    if not netlist.is_buffer(name):
        raise Unclassified(f"{name}: {cell} is no buffer")
    if named == "clock_buffer":
        raise Unclassified(f"{name}: clock buffer off the clock nets")
    # Hold repair can put buffers between a port and its port buffer.
    if named == "input_buffer" and netlist.source(name)[0] != "PIN":
        raise Unclassified(f"{name}: input buffer not driven by a port")
    if named == "output_buffer" and not any(load[0] == "PIN" for load in netlist.sinks(name)):
        raise Unclassified(f"{name}: output buffer drives no port")
    return named


# ----------------------------------------------------------------------------
# Flow logs and settings
# ----------------------------------------------------------------------------

LOG_COUNTS = [
    ("hold", re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")),
    ("clock_buffer", re.compile(r"\[INFO CTS-0018\]\s+Created (\d+) clock buffers")),
    ("clock_buffer", re.compile(r"^clock: (\d+) buffers ahead of the axil_clk tree", re.M)),
    ("input_buffer", re.compile(r"\[INFO RSZ-0027\] Inserted (\d+) \S+ input buffers")),
    ("output_buffer", re.compile(r"\[INFO RSZ-0028\] Inserted (\d+) \S+ output buffers")),
    ("tie", re.compile(r"\[INFO RSZ-0042\] Inserted (\d+) tie \S+ instances")),
]


def log_counts(folder):
    counts = Counter()
    margins = set()
    logs = sorted(Path(folder).glob("*.log"))
    if not logs:
        raise lefdef.ParseError(f"no log in {folder}")
    for path in logs:
        text = path.read_text(errors="replace")
        for kind, pattern in LOG_COUNTS:
            counts[kind] += sum(int(value) for value in pattern.findall(text))
        margins.update(re.findall(r"^repair_timing .*-hold_margin (\S+)", text, re.M))
    return counts, margins


def hold_settings(config, sdc):
    margin = None
    for line in Path(config).read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?HOLD_SLACK_MARGIN\s*[:?]?=\s*(\S+)", line)
        if found:
            margin = found.group(1)

    # the flow's SDC and the files it sources from the repository
    uncertainty = []
    pending = [Path(sdc)]
    while pending:
        path = pending.pop(0)
        for line in path.read_text().splitlines():
            sourced = re.match(r"\s*source\s+(\S+)", line)
            if sourced and not Path(sourced.group(1)).is_absolute() and Path(sourced.group(1)).exists():
                pending.append(Path(sourced.group(1)))
            found = re.match(r"\s*set_clock_uncertainty\s+-hold\s+(\S+)\s*(.*)", line)
            if found:
                scope = re.sub(r"[][]", "", found.group(2)).replace("-from ", "").replace(" -to ", " to ")
                uncertainty.append(f"{found.group(1)} ps {scope.strip()}")
    return margin, uncertainty


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--logs", help="the flow's log folder of the same run")
    parser.add_argument("--config", help="the flow's config.mk")
    parser.add_argument("--sdc", help="the flow's SDC")
    arguments = parser.parse_args()

    lef = lefdef.Lef()
    for path in arguments.lef:
        lef.read(path)
    design = PlacedDef(arguments.def_file)
    missing = sorted({c["master"] for c in design.components.values() if c["master"] not in lef.macros})
    if missing:
        raise lefdef.ParseError(f"no LEF for {', '.join(missing[:5])}")
    if not design.components:
        raise lefdef.ParseError(f"{arguments.def_file}: no component")
    netlist = Netlist(design, lef)
    clock_nets = {name for name, net in design.nets.items() if net["use"] == "CLOCK"}

    # every instance
    kinds = {}
    problems = []
    for name, component in design.components.items():
        if component["origin"] is None:
            problems.append(f"{name}: not placed")
            continue
        try:
            kinds[name] = instance_kind(netlist, name, component, clock_nets)
        except Unclassified as error:
            problems.append(str(error))
    counts = Counter(kinds.values())
    area = Counter()
    for name, kind in kinds.items():
        width, height = lef.macros[design.components[name]["master"]]["size"]
        area[kind] += width * height

    # hold buffers by the endpoints they serve
    cones = Cones(netlist)
    hold_counts = Counter()
    hold_mixed = Counter()
    hold_detail = defaultdict(Counter)
    for name in sorted(name for name, kind in kinds.items() if kind == "hold"):
        try:
            kind, detail, mixed = hold_class(netlist, cones, name)
        except Unclassified as error:
            problems.append(str(error))
            continue
        hold_counts[kind] += 1
        hold_mixed[kind] += mixed
        hold_detail[kind].update(detail)

    logged, margins = log_counts(arguments.logs) if arguments.logs else (Counter(), set())
    placed = sum(counts[kind] for kind, *_ in KINDS)
    used = sum(area[kind] for kind, *_ in KINDS)
    core = design.core(lef.sites)
    core_area = design.um(core[2] - core[0]) * design.um(core[3] - core[1])

    print(f"{arguments.def_file}: design {design.design}, {len(design.components)} components, "
          f"core {core_area:.0f} um2")
    print()
    print(f"{'Kind':<16} {'':<30} {'Count':>8} {'Share':>7} {'Area um2':>10} {'Log':>8}")
    print("-" * 84)
    group_seen = None
    for kind, group, detail in KINDS:
        label = group if group != group_seen else ""
        group_seen = group
        log = f"{logged[kind]:>8}" if kind in logged else ""
        print(f"{label:<16} {detail:<30} {counts[kind]:>8} {100.0 * counts[kind] / max(placed, 1):>6.1f}% "
              f"{area[kind]:>10.1f} {log}")
    print("-" * 84)
    cells = placed - counts["macro"]
    print(f"{'Placed':<16} {'':<30} {placed:>8} {100.0:>6.1f}% {used:>10.1f}")
    print(f"{'':<16} {'standard cells':<30} {cells:>8}")
    print(f"{'':<16} {'standard cells without taps':<30} {cells - counts['tap'] - counts['row_end']:>8}")
    print(f"Left out: {counts['filler']} filler and {counts['decap']} decap cells "
          f"({area['filler'] + area['decap']:.0f} um2).")
    taps = area["tap"] + area["row_end"]
    print(f"Utilization: {100.0 * used / core_area:.2f}% of the core with tap cells, "
          f"{100.0 * (used - taps) / core_area:.2f}% without.")

    print()
    print(f"{'Hold buffers by endpoint':<46} {'Count':>8} {'Share':>7} {'Mixed':>7}")
    print("-" * 71)
    for kind, label in HOLD_CLASSES:
        print(f"{label:<46} {hold_counts[kind]:>8} "
              f"{100.0 * hold_counts[kind] / max(counts['hold'], 1):>6.1f}% {hold_mixed[kind]:>7}")
    print("-" * 71)
    print(f"{'Hold buffers':<46} {sum(hold_counts.values()):>8}")
    for kind, label in HOLD_CLASSES:
        if hold_detail[kind]:
            common = ", ".join(f"{name} {count}" for name, count in hold_detail[kind].most_common(6))
            print(f"  {label}: {common}")
    if arguments.config and arguments.sdc:
        margin, uncertainty = hold_settings(arguments.config, arguments.sdc)
        print(f"Hold repair target: margin {margin} ps in {arguments.config}"
              + (f" ({', '.join(sorted(margins))} ps in the logs)" if margins else "")
              + f", hold uncertainty {'; '.join(uncertainty) or 'none'} in {arguments.sdc}")

    if problems:
        for problem in problems[:20]:
            print(f"unclassified: {problem}")
        print(f"placed_breakdown: FAIL, {len(problems)} instances unclassified")
        return 1
    print("placed_breakdown: PASS, every placed instance classified")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (lefdef.ParseError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"placed_breakdown: FAIL, cannot run: {error}")
        sys.exit(2)
