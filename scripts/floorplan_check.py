#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py: placed design against the floorplan and scan targets
# ============================================================================

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402
from scan_chains import ChainError, read_chains  # noqa: E402

BANK_HALO_UM = 4.0
CHANNEL_UM = (12.0, 20.0)
CLOCK_PORTS = ("clk", "clk_axil", "rst_n", "rst_axil_n")
CLOCK_PORT_SPAN = 0.25
TOP_LAYER = "M7"
QUEUE_MASTER = "fakeram7_64x256"
BANK_MASTER = "fakeregfile_32x46"
CHAINS = {"core_clk": 16, "axil_clk": 1}
CLOCK_OF_PORT = {"clk": "core_clk", "clk_axil": "axil_clk"}
FIRST_STAGE = re.compile(r"first_stage")
SECOND_STAGE = re.compile(r"second_stage")
SETTINGS = ("CORE_UTILIZATION", "CORE_ASPECT_RATIO", "CORE_AREA", "DIE_AREA", "MACRO_PLACE_HALO",
            "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
            "MIN_CLK_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER")
SIDES = [("l1_", "N"), ("sch_", "S"), ("wb_", "S"), ("rob_", "E"), ("axil_", "E"), ("scan_", "E")]


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, text):
        self.failures += 0 if passed else 1
        print(f"{'ok  ' if passed else 'FAIL'} {name:<14} {text}")


# ----------------------------------------------------------------------------
# flow settings
# ----------------------------------------------------------------------------

def flow_settings(config, flow_home):
    """Values of the settings as make sees them after including config."""
    rules = "\n".join(f"\t@echo '{name}=$({name})'" for name in SETTINGS)
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as handle:
        handle.write(f"PLATFORM ?= asap7\nFLOW_HOME ?= {flow_home}\n"
                     f"DESIGN_CONFIG ?= {Path(config).resolve()}\n"
                     f"include {Path(config).resolve()}\n.PHONY: show\nshow:\n{rules}\n")
        makefile = handle.name
    result = subprocess.run(["make", "--no-print-directory", "-f", makefile, "show"],
                            capture_output=True, text=True)
    Path(makefile).unlink()
    if result.returncode:
        raise lefdef.ParseError(f"make cannot read {config}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    return values


# ----------------------------------------------------------------------------
# geometry
# ----------------------------------------------------------------------------

class Sites:
    """Legal placement sites: rows less macros and hard blockages."""

    def __init__(self, design, lef, macros):
        self.design = design
        self.height = min(round(lef.sites[row["site"]][1] * design.units) for row in design.rows)
        self.base = min(row["y"] for row in design.rows)
        self.bands = {}
        for row in design.rows:
            width, height = lef.sites[row["site"]]
            x2 = row["x"] + (row["nx"] - 1) * row["sx"] + round(width * design.units)
            band = (row["y"] - self.base) // self.height
            self.bands.setdefault(band, []).append((row["x"], x2))
        self.macros = macros
        self.blocks = [b["rect"] for b in design.blockages
                       if b["kind"] == "PLACEMENT" and not b["soft"]]

    def legal(self, x, y):
        segments = self.bands.get((y - self.base) // self.height, ())
        if not any(low <= x < high for low, high in segments):
            return False
        if self.macro_at(x, y):
            return False
        return not any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in self.blocks)

    def macro_at(self, x, y):
        return any(m[0] <= x < m[2] and m[1] <= y < m[3] for m in self.macros)


def keep_out(sites, core, box, side, limit):
    """Widest row-free band beside one edge of a macro, in DEF units."""
    units = sites.design.units
    step = round(0.027 * units)
    reach = round((limit + 6.0) * units)
    along = round(1.0 * units)
    if side in ("W", "E"):
        samples = range(box[1] + along // 2, box[3], along)
    else:
        samples = range(box[0] + along // 2, box[2], along)
    widest = 0
    for sample in samples:
        distance = step // 2
        while distance <= reach:
            if side == "W":
                x, y = box[0] - distance, sample
            elif side == "E":
                x, y = box[2] + distance, sample
            elif side == "S":
                x, y = sample, box[1] - distance
            else:
                x, y = sample, box[3] + distance
            if not (core[0] <= x < core[2] and core[1] <= y < core[3]):
                distance = 0
                break
            if sites.macro_at(x, y):
                # shared with the neighbour
                distance //= 2
                break
            if sites.legal(x, y):
                break
            distance += step
        widest = max(widest, distance - step // 2 if distance > step // 2 else 0)
    return widest


def overlap(low_a, high_a, low_b, high_b):
    return max(0, min(high_a, high_b) - max(low_a, low_b))


# ----------------------------------------------------------------------------
# connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        self.driver = {}
        for name, net in design.nets.items():
            for instance, pin in net["connections"]:
                self.net_of[(instance, pin)] = name
                if instance == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[name] = ("PIN", pin)
                    continue
                master = lef.macros.get(design.components[instance]["master"]) \
                    if instance in design.components else None
                if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[name] = (instance, pin)

    def source(self, instance, pin, through):
        """Port or instance found by walking drivers back through buffers."""
        seen = 0
        while seen < 64:
            net = self.net_of.get((instance, pin))
            if net is None:
                return None
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver
            master = self.design.components[driver[0]]["master"]
            step = through(master)
            if step is None:
                return driver
            instance, pin = driver[0], step
            seen += 1
        return None


def clock_step(master):
    if master.startswith("ICG"):
        return "CLK"
    if re.match(r"(BUF|INV|HB|CKINV)", master):
        return "A"
    return None


def buffer_step(master):
    return "A" if re.match(r"(BUF|HB)", master) else None


# ----------------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------------

def check_outline(report, design, lef, core, macros, start, target):
    box = design.die if target.outline == "die" else core
    width = design.um(box[2] - box[0])
    height = design.um(box[3] - box[1])
    aspect = width / height
    report.item("outline", abs(aspect - target.aspect) <= target.aspect * target.aspect_tolerance and width > height,
                f"{target.outline} {width:.2f} x {height:.2f} um, {aspect:.3f}:1 with the long edges north and "
                f"south (target {target.aspect:g}:1 within {target.aspect_tolerance:.0%})")
    if target.die_area:
        die_area = design.um(design.die[2] - design.die[0]) * design.um(design.die[3] - design.die[1])
        report.item("die area", die_area <= target.die_area,
                    f"{die_area:.1f} um2 (at most {target.die_area:.0f} um2)")

    logic = physical = 0.0
    for component in start.components.values():
        master = lef.macros.get(component["master"])
        if master is None:
            raise lefdef.ParseError(f"no LEF for {component['master']}")
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            continue
        if master["class"] in ("CORE WELLTAP", "CORE SPACER") or master["class"].startswith("ENDCAP"):
            physical += area
        else:
            logic += area
    macro_area = sum(design.um(m[2] - m[0]) * design.um(m[3] - m[1]) for m in macros.values())
    core_area = design.um(core[2] - core[0]) * design.um(core[3] - core[1])
    utilization = 100.0 * (logic + macro_area) / core_area
    report.item("utilization", abs(utilization - target.utilization) <= target.utilization_tolerance,
                f"{utilization:.1f}% of {core_area:.0f} um2 in {Path(start.path).name} "
                f"({logic:.0f} um2 cells, {macro_area:.0f} um2 "
                f"macros, {physical:.0f} um2 taps and fill left out), target {target.utilization:g} "
                f"+/- {target.utilization_tolerance:g} points")


def lane(name, word):
    match = re.search(word + r"_?(\d+)", name)
    return int(match.group(1)) if match else None


def check_macros(report, design, lef, core, macros):
    queues = {name: box for name, box in macros.items()
              if design.components[name]["master"] == QUEUE_MASTER}
    banks = {name: box for name, box in macros.items()
             if design.components[name]["master"] == BANK_MASTER}
    others = sorted(set(macros) - set(queues) - set(banks))
    report.item("macro count", len(queues) == 4 and len(banks) == 16 and not others,
                f"{len(queues)} {QUEUE_MASTER} (4), {len(banks)} {BANK_MASTER} (16)"
                + (f", unexpected {', '.join(others)}" if others else ""))

    turned = [f"{name} {lefdef.ORIENT_NAME[design.components[name]['orient']]}" for name in macros
              if design.components[name]["orient"] not in ("N", "FN")]
    outside = [name for name, box in macros.items()
               if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    report.item("orientation", not turned, "every macro R0 or MY" if not turned
                else "turned: " + ", ".join(turned))
    report.item("macro inside", not outside, "every macro inside the core" if not outside
                else "outside the core: " + ", ".join(outside))

    # queue SRAMs as facing pairs, one pair in each half
    centre = (core[0] + core[2]) / 2
    indexed = {lane(name, "queue_ram"): name for name in queues}
    if len(queues) != 4 or sorted(k for k in indexed if k is not None) != [0, 1, 2, 3]:
        report.item("queue pairs", False, "queue SRAMs are not named u_queue_ram_0 to 3: "
                    + ", ".join(sorted(queues)))
    else:
        problems = []
        for west_index, east_index, half in ((0, 1, "west"), (2, 3, "east")):
            west, east = indexed[west_index], indexed[east_index]
            if queues[west][0] > queues[east][0]:
                west, east = east, west
            box_west, box_east = queues[west], queues[east]
            gap = design.um(box_east[0] - box_west[2])
            shared = overlap(box_west[1], box_west[3], box_east[1], box_east[3])
            if design.components[west]["orient"] != "FN" or design.components[east]["orient"] != "N":
                problems.append(f"{half} pair does not face its channel (west MY, east R0)")
            if not CHANNEL_UM[0] <= gap <= CHANNEL_UM[1]:
                problems.append(f"{half} pair channel {gap:.2f} um")
            if shared < 0.9 * (box_west[3] - box_west[1]):
                problems.append(f"{half} pair not side by side")
            inside = box_east[2] <= centre if half == "west" else box_west[0] >= centre
            if not inside:
                problems.append(f"{half} pair crosses into the other half")
        report.item("queue pairs", not problems, "; ".join(problems) if problems else
                    f"two facing pairs, channels within {CHANNEL_UM[0]:.0f} to {CHANNEL_UM[1]:.0f} um, "
                    "one pair in each half")

    # banks in lane order, lanes 0 to 7 west of the centre
    indexed = {lane(name, "bank"): name for name in banks}
    if sorted(k for k in indexed if k is not None) != list(range(16)):
        report.item("bank order", False, "banks are not named u_bank_0 to 15: " + ", ".join(sorted(banks)))
        return banks
    problems = []
    for index, name in indexed.items():
        box = banks[name]
        middle = (box[0] + box[2]) / 2
        if (index < 8) != (middle < centre):
            problems.append(f"bank {index} in the wrong half")
    for index in range(15):
        first, second = banks[indexed[index]], banks[indexed[index + 1]]
        same_row = overlap(first[1], first[3], second[1], second[3]) > 0
        if same_row and second[0] <= first[0]:
            problems.append(f"bank {index + 1} west of bank {index}")
    report.item("bank order", not problems, "; ".join(problems) if problems else
                "banks in lane order, 0 to 7 west and 8 to 15 east")
    return banks


def check_halos(report, design, lef, core, macros, banks, settings):
    sites = Sites(design, lef, list(macros.values()))
    row_height = round(0.27 * design.units)
    site_width = round(0.054 * design.units)
    limit = round(BANK_HALO_UM * design.units)
    worst = (0, None, None)
    failures = []
    for name, box in banks.items():
        halo = design.components[name]["halo"]
        if halo and max(halo) > limit:
            failures.append(f"{name} HALO {design.um(max(halo)):.2f} um")
        for side in "NSEW":
            width = keep_out(sites, core, box, side, BANK_HALO_UM)
            grid = row_height if side in "NS" else site_width
            if width > limit + grid:
                failures.append(f"{name} {side} {design.um(width):.2f} um")
            if width > worst[0]:
                worst = (width, name, side)
    for key in ("MACRO_PLACE_HALO", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        values = [float(v) for v in settings.get(key, "").split()] if settings.get(key) else []
        if values and max(values) > BANK_HALO_UM:
            failures.append(f"{key} = {settings[key]}")
    text = (f"widest keep-out beside a bank {design.um(worst[0]):.2f} um"
            + (f" ({worst[1]} {worst[2]})" if worst[1] else "")
            + f", limit {BANK_HALO_UM:.0f} um plus one site or row")
    report.item("bank halos", not failures, text if not failures else "; ".join(failures[:8]))


def check_pins(report, design):
    die = design.die
    height = die[3] - die[1]
    wrong, unplaced, layers, east = [], [], set(), []
    clocks = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        point = design.pin_point(name)
        if point is None:
            unplaced.append(name)
            continue
        layers.update(design.pin_layers(name))
        distance = {"W": point[0] - die[0], "E": die[2] - point[0],
                    "S": point[1] - die[1], "N": die[3] - point[1]}
        side = min(distance, key=distance.get)
        base = name.split("[")[0]
        if base in CLOCK_PORTS:
            expected = "E"
            clocks[name] = point[1]
        else:
            expected = next((edge for prefix, edge in SIDES if base.startswith(prefix)), None)
            if side == "E":
                east.append(point[1])
        if expected != side:
            wrong.append(f"{name} on {side}" + ("" if expected else " (no side planned)"))
    report.item("pin sides", not wrong and not unplaced,
                "every port on its planned edge" if not wrong and not unplaced
                else "; ".join((unplaced and [f"{len(unplaced)} unplaced"] or []) + wrong[:10])
                + (f" and {len(wrong) - 10} more" if len(wrong) > 10 else ""))

    missing = [name for name in CLOCK_PORTS if name not in clocks]
    south = [name for name, y in clocks.items()
             if y - die[1] > CLOCK_PORT_SPAN * height or (east and y > min(east))]
    report.item("clock pins", not missing and not south,
                f"clocks and resets south of every other east pin, within the south "
                f"{CLOCK_PORT_SPAN:.0%} of the east edge" if not missing and not south
                else "; ".join([f"missing {', '.join(missing)}"] * bool(missing)
                               + [f"not at the south end: {', '.join(south)}"] * bool(south)))
    return layers


def check_layers(report, design, lef, settings, pin_layers):
    top = lef.routing.index(TOP_LAYER)
    problems = []
    for key in ("MAX_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"):
        value = settings.get(key)
        if value and value in lef.routing and lef.routing.index(value) > top:
            problems.append(f"{key} = {value}")
    if not settings.get("MAX_ROUTING_LAYER"):
        problems.append("MAX_ROUTING_LAYER is not set")
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        value = settings.get(key)
        if value and value not in lef.routing:
            problems.append(f"{key} = {value} is no routing layer")
    high = sorted(layer for layer in pin_layers if layer in lef.routing and lef.routing.index(layer) > top)
    if high:
        problems.append(f"pins on {', '.join(high)}")
    routed = {layer for layers in design.net_layers.values() for layer in layers}
    above = sorted(layer for layer in routed if layer in lef.routing and lef.routing.index(layer) > top)
    if above:
        problems.append(f"signal wires on {', '.join(above)}")
    report.item("layers", not problems,
                f"signals {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
                f"pins on {', '.join(sorted(pin_layers))}"
                + (", routed wires checked" if routed else "") if not problems else "; ".join(problems))


def check_chains(report, design, lef, chains):
    netlist = Netlist(design, lef)
    counts = {clock: 0 for clock in CHAINS}
    problems = []
    listed = {}
    for chain in chains:
        counts[chain["clock"]] = counts.get(chain["clock"], 0) + 1
        index = chain["index"]
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            problems.append(f"chain {index} on {chain['scan_in']} and {chain['scan_out']}")
        for position, flop in enumerate(chain["flops"]):
            if flop in listed:
                problems.append(f"{flop} in chains {listed[flop]} and {index}")
            listed[flop] = index
            if flop not in design.components:
                problems.append(f"chain {index}: {flop} is not placed")
                continue
            source = netlist.source(flop, "CLK", clock_step)
            clock = CLOCK_OF_PORT.get(source[1]) if source and source[0] == "PIN" else None
            if clock != chain["clock"]:
                problems.append(f"chain {index} ({chain['clock']}): {flop} clocked by "
                                f"{clock or 'an untraced clock'}")
    expected = " and ".join(f"{count} on {clock}" for clock, count in CHAINS.items())
    found = ", ".join(f"{count} on {clock}" for clock, count in counts.items())
    report.item("chain count", counts == CHAINS, f"{found} ({expected} planned)")

    # synchronizer stages: first then second, never at a chain's end
    first_stages = set()
    for name in design.components:
        if FIRST_STAGE.search(name):
            first_stages.add(name)
        else:
            source = netlist.source(name, "D", buffer_step)
            if source and source[0] == "PIN" and source[1] in ("rst_n", "rst_axil_n"):
                first_stages.add(name)
    for chain in chains:
        flops = chain["flops"]
        if flops[-1] in first_stages:
            problems.append(f"chain {chain['index']} ends on first stage {flops[-1]}")
        for position, flop in enumerate(flops[:-1]):
            follower = flops[position + 1]
            if flop in first_stages and not SECOND_STAGE.search(follower) and \
                    netlist.source(follower, "D", buffer_step) != (flop, "QN") and \
                    netlist.source(follower, "D", buffer_step) != (flop, "Q"):
                problems.append(f"chain {chain['index']}: {flop} is not followed by its second stage")
    unchained = sorted(name for name, component in design.components.items()
                       if component["master"].startswith("SDF") and name not in listed)
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")
    flops = len(listed)
    report.item("chains", not problems,
                f"{flops} flops, clocks traced, {len(first_stages)} synchronizer first stages "
                "followed by their second" if not problems else "; ".join(problems[:8])
                + (f" and {len(problems) - 8} more" if len(problems) > 8 else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--chains", required=True, help="the flow's chain list")
    parser.add_argument("--flow-home", default="")
    parser.add_argument("--start-def", default=None,
                        help="placed DEF whose cells give the starting utilization (default: --def)")

    # outline targets of the part, the 2:1 part's by default
    parser.add_argument("--outline", choices=("core", "die"), default="core",
                        help="the rectangle whose aspect ratio is held")
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--aspect-tolerance", type=float, default=0.02, help="share of the aspect ratio")
    parser.add_argument("--die-area", type=float, default=None, help="largest die in um2")
    parser.add_argument("--utilization", type=float, default=46.0, help="starting utilization in percent")
    parser.add_argument("--utilization-tolerance", type=float, default=3.0, help="in points")
    arguments = parser.parse_args()

    lef = lefdef.Lef()
    for path in arguments.lef:
        lef.read(path)
    settings = flow_settings(arguments.config, arguments.flow_home)
    chains = read_chains(arguments.chains)
    design = lefdef.Def(arguments.def_file, want_routing_layers=True)
    core = design.core(lef.sites)
    macros = {}
    for name, component in design.components.items():
        master = lef.macros.get(component["master"])
        if master is None:
            raise lefdef.ParseError(f"no LEF for {component['master']}")
        if master["class"].startswith("BLOCK"):
            if component["origin"] is None:
                raise lefdef.ParseError(f"macro {name} is not placed")
            macros[name] = design.instance_box(name, lef)

    report = Report()
    print(f"{arguments.def_file}: design {design.design}, {len(design.components)} instances")
    print("settings: " + ", ".join(f"{key} = {value}" for key, value in settings.items() if value))
    start = lefdef.Def(arguments.start_def) if arguments.start_def else design
    check_outline(report, design, lef, core, macros, start, arguments)
    banks = check_macros(report, design, lef, core, macros)
    check_halos(report, design, lef, core, macros, banks, settings)
    pin_layers = check_pins(report, design)
    check_layers(report, design, lef, settings, pin_layers)
    check_chains(report, design, lef, chains)
    verdict = "FAIL" if report.failures else "PASS"
    print(f"floorplan_check: {verdict}" + (f" ({report.failures} items)" if report.failures else ""))
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (lefdef.ParseError, ChainError, OSError, KeyError, ValueError) as error:
        print(f"floorplan_check: FAIL, cannot run: {error}")
        sys.exit(2)
