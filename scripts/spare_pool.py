#!/usr/bin/env python3
# ============================================================================
# spare_pool.py: spare cells of a layout, their state and reach
# ============================================================================

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402

AREA_LIMIT_PCT = 3.0
LARGE_FREE_MIN = 60
LARGE_FLOPS_MIN = 4
FARTHEST_LIMIT = 15.0
TIE_LOADS = 4
MACRO_HALO = 2.0

LARGE_REGIONS = {"issue": "issue", "tracker": "tracker", "edge": "east_edge"}
CLOCK_PORTS = ("clk", "clk_axil")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|axil_balance\d)")
SCAN_ENABLE_PORT = "scan_en"
SCAN_OUT_PORT = re.compile(r"^scan_out")
REPEATER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)")
SPARE_NAME = re.compile(r"^spare_(issue|tracker|edge|g\d+_\d+)_([A-Za-z0-9]+)_(\d+)$")
TIE_CLASSES = {"CORE TIEHIGH": "H", "CORE TIELOW": "L"}
LEFT_OUT_CLASSES = ("CORE WELLTAP", "CORE SPACER")

# Farthest point search: coarse grid, then a finer one around the best points
COARSE_STEP = 0.5
FINE_STEP = 0.05
BUCKET = 10.0


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--regions", help="regions.rpt of the floorplan")
    parser.add_argument("--base", action="store_true",
                        help="hold the free pool to its limits, as on the base before any ECO")
    parser.add_argument("--area-limit", type=float, default=AREA_LIMIT_PCT,
                        help="pool area in percent of the placed standard-cell area")
    parser.add_argument("--revision", help="name in the list's header, by default the DEF's folder")
    parser.add_argument("--list", help="spare-cell list to write")
    parser.add_argument("--report")
    return parser.parse_args()


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def region_boxes(path):
    """Boxes of each region, in um, from the 'boxes (um):' section."""
    boxes = defaultdict(list)
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.strip() == "boxes (um):":
            inside = True
            continue
        if not inside:
            continue
        if not line.strip():
            break
        words = line.split()
        if len(words) != 5:
            raise lefdef.ParseError(f"{path}: unparsed box line '{line.strip()}'")
        boxes[words[0]].append(tuple(float(value) for value in words[1:]))
    if not boxes:
        raise lefdef.ParseError(f"{path}: no 'boxes (um):' section")
    return boxes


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
                if instance == "*":
                    continue
                if instance != "PIN" and instance not in design.components:
                    raise lefdef.ParseError(f"net {name} names unknown instance {instance}")
                self.net_of[(instance, pin)] = name
                drives = "INPUT" if instance == "PIN" else "OUTPUT"
                if self.direction(instance, pin) == drives:
                    self.driver[name] = (instance, pin)
                else:
                    self.loads[name].append((instance, pin))

    def master_name(self, instance):
        return self.design.components[instance]["master"]

    def master(self, instance):
        return self.lef.macros[self.master_name(instance)]

    def direction(self, instance, pin):
        if instance == "PIN":
            if pin not in self.design.pins:
                raise lefdef.ParseError(f"net names unknown pin {pin}")
            return self.design.pins[pin]["direction"]
        pins = self.master(instance)["pins"]
        if pin not in pins:
            raise lefdef.ParseError(f"{instance}: {self.master_name(instance)} has no pin {pin}")
        return pins[pin]["direction"]

    def signal_pins(self, instance, direction):
        return [name for name, pin in self.master(instance)["pins"].items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def is_repeater(self, instance):
        return REPEATER_MASTER.match(self.master_name(instance)) is not None \
            and len(self.signal_pins(instance, "INPUT")) == 1

    def root(self, net, through):
        """Port reached backward from a net through buffers and inverter pairs
        that pass the test, or None."""
        seen = set()
        inverted = False
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None
            instance, _ = driver
            if instance == "PIN":
                return None if inverted else driver[1]
            if not self.is_repeater(instance) or not through(instance):
                return None
            inverted ^= INVERTER_MASTER.match(self.master_name(instance)) is not None
            net = self.net_of.get((instance, self.signal_pins(instance, "INPUT")[0]))
        return None

    def scan_only(self, load, seen=None):
        """True where a load pin leads, through repeaters alone, only to scan
        inputs or scan-out ports. Repair puts inverter pairs into long chains."""
        instance, pin = load
        if instance == "PIN":
            return SCAN_OUT_PORT.match(pin) is not None
        if pin == "SI":
            return True
        if not self.is_repeater(instance):
            return False
        seen = seen or set()
        if instance in seen:
            return False
        seen.add(instance)
        out = self.net_of.get((instance, self.signal_pins(instance, "OUTPUT")[0]))
        return out is not None and all(self.scan_only(next_load, seen) for next_load in self.loads[out])


# ----------------------------------------------------------------------------
# Spares and their state
# ----------------------------------------------------------------------------

def find_spares(design, lef):
    spares = {}
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE_NAME.match(name)
        if not found:
            raise lefdef.ParseError(f"{name}: spare name without cluster, kind and number")
        master = lef.macros.get(component["master"])
        if master is None:
            raise lefdef.ParseError(f"no LEF for {component['master']}")
        if component["origin"] is None:
            raise lefdef.ParseError(f"{name}: not placed")
        if master["class"] in TIE_CLASSES:
            kind = "tie"
        elif "CLK" in master["pins"]:
            kind = "flop"
        else:
            kind = "gate"
        cluster = found.group(1)
        box = design.instance_box(name, lef)
        spares[name] = {"cluster": cluster, "kind": kind, "master": component["master"],
                        "region": cluster if cluster in LARGE_REGIONS else "grid",
                        "box": box, "orient": component["orient"], "used": False}
    if not spares:
        raise lefdef.ParseError(f"{design.path}: no spare cell (spare_*)")
    return spares


def tie_levels(design, lef, netlist):
    """Nets driven by a tie cell, with their level."""
    levels = {}
    for name, component in design.components.items():
        level = TIE_CLASSES.get(lef.macros[component["master"]]["class"])
        if level is None:
            continue
        for pin in netlist.signal_pins(name, "OUTPUT"):
            net = netlist.net_of.get((name, pin))
            if net is not None:
                levels[net] = level
    return levels


def classify(spares, netlist, ties):
    """Mark used spares. Ties last, because they follow the cells they serve."""
    for name, spare in spares.items():
        if spare["kind"] == "gate":
            spare["used"] = any(netlist.net_of.get((name, pin)) for pin in netlist.signal_pins(name, "OUTPUT"))
        elif spare["kind"] == "flop":
            data = netlist.net_of.get((name, "D"))
            out = netlist.net_of.get((name, "QN"))
            functional = out is not None and not all(netlist.scan_only(load) for load in netlist.loads[out])
            spare["used"] = (data is not None and data not in ties) or functional
    for name, spare in spares.items():
        if spare["kind"] != "tie":
            continue
        net = netlist.net_of.get((name, netlist.signal_pins(name, "OUTPUT")[0]))
        loads = netlist.loads[net] if net else []
        spare["net"] = net
        spare["loads"] = len(loads)
        spare["used"] = any(load[0] not in spares or spares[load[0]]["used"] for load in loads)


def pin_text(netlist, ties, name, pin):
    net = netlist.net_of.get((name, pin))
    if net is None:
        return f"{pin}=-"
    return f"{pin}={net}:{ties[net]}" if net in ties else f"{pin}={net}"


# ----------------------------------------------------------------------------
# Farthest free point
# ----------------------------------------------------------------------------

class Reach:
    """Distance from a point of the free standard-cell area to the nearest cluster centre."""

    def __init__(self, core, blocked, centres):
        self.core = core
        self.blocked = blocked
        self.centres = centres
        self.candidates = {}

    def is_free(self, x, y):
        if not (self.core[0] <= x <= self.core[2] and self.core[1] <= y <= self.core[3]):
            return False
        return not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in self.blocked)

    def nearby(self, x, y):
        # Any cluster nearest to a point of the bucket lies within the bucket
        # diagonal of the distance from the bucket centre to its nearest one.
        key = (int((x - self.core[0]) // BUCKET), int((y - self.core[1]) // BUCKET))
        if key not in self.candidates:
            centre_x = self.core[0] + (key[0] + 0.5) * BUCKET
            centre_y = self.core[1] + (key[1] + 0.5) * BUCKET
            distances = [(math.hypot(cx - centre_x, cy - centre_y), name, cx, cy)
                         for name, (cx, cy) in self.centres.items()]
            reach = min(distances)[0] + BUCKET * math.sqrt(2)
            self.candidates[key] = [(name, cx, cy) for distance, name, cx, cy in distances
                                    if distance <= reach]
        return self.candidates[key]

    def nearest(self, x, y):
        return min((math.hypot(cx - x, cy - y), name) for name, cx, cy in self.nearby(x, y))

    def grid(self, x0, y0, x1, y1, step):
        points = []
        count_x = int(round((x1 - x0) / step))
        count_y = int(round((y1 - y0) / step))
        for row in range(count_y + 1):
            y = y0 + row * step
            for column in range(count_x + 1):
                x = x0 + column * step
                if self.is_free(x, y):
                    distance, name = self.nearest(x, y)
                    points.append((distance, x, y, name))
        return points

    def farthest(self):
        coarse = self.grid(*self.core, COARSE_STEP)
        if not coarse:
            raise lefdef.ParseError("no free standard-cell area")
        best = max(coarse)

        # A coarse point can miss the maximum by half its diagonal
        for distance, x, y, _ in [point for point in coarse if point[0] >= best[0] - COARSE_STEP]:
            half = COARSE_STEP / 2
            fine = self.grid(x - half, y - half, x + half, y + half, FINE_STEP)
            if fine:
                best = max(best, max(fine))
        return best


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def kind_table(spares):
    regions = ["issue", "tracker", "edge", "grid"]
    counts = Counter((spare["master"], spare["region"]) for spare in spares.values())
    used = Counter(spare["master"] for spare in spares.values() if spare["used"])
    order = {"gate": 0, "flop": 1, "tie": 2}
    masters = sorted({(order[spare["kind"]], spare["master"]) for spare in spares.values()})
    lines = [f"{'Kind':<22}" + "".join(f"{region:>8}" for region in regions)
             + f"{'total':>8}{'used':>7}{'free':>7}",
             "-" * 75]
    for _, master in masters:
        total = sum(counts[(master, region)] for region in regions)
        lines.append(f"{master:<22}" + "".join(f"{counts[(master, region)]:>8}" for region in regions)
                     + f"{total:>8}{used[master]:>7}{total - used[master]:>7}")
    lines.append("-" * 75)
    totals = Counter(spare["region"] for spare in spares.values())
    all_used = sum(1 for spare in spares.values() if spare["used"])
    lines.append(f"{'Pool':<22}" + "".join(f"{totals[region]:>8}" for region in regions)
                 + f"{len(spares):>8}{all_used:>7}{len(spares) - all_used:>7}")
    return lines


def region_table(spares):
    lines = [f"{'Region':<10}{'gates':>8}{'used':>7}{'free':>7}{'flops':>8}{'used':>7}{'free':>7}{'ties':>7}",
             "-" * 61]
    for region in ("issue", "tracker", "edge", "grid"):
        members = [spare for spare in spares.values() if spare["region"] == region]
        row = f"{region:<10}"
        for kind in ("gate", "flop"):
            cells = [spare for spare in members if spare["kind"] == kind]
            taken = sum(1 for spare in cells if spare["used"])
            row += f"{len(cells):>8}{taken:>7}{len(cells) - taken:>7}"
        row += f"{sum(1 for spare in members if spare['kind'] == 'tie'):>7}"
        lines.append(row)
    return lines


def cluster_table(spares, centres):
    lines = [f"{'Cluster':<10}{'x um':>9}{'y um':>9}{'cells':>7}{'gates':>7}{'free':>6}"
             f"{'flops':>7}{'free':>6}{'ties':>6}",
             "-" * 67]
    for cluster in sorted(centres, key=natural):
        members = [spare for spare in spares.values() if spare["cluster"] == cluster]
        gates = [spare for spare in members if spare["kind"] == "gate"]
        flops = [spare for spare in members if spare["kind"] == "flop"]
        lines.append(f"{cluster:<10}{centres[cluster][0]:>9.2f}{centres[cluster][1]:>9.2f}{len(members):>7}"
                     f"{len(gates):>7}{sum(1 for spare in gates if not spare['used']):>6}"
                     f"{len(flops):>7}{sum(1 for spare in flops if not spare['used']):>6}"
                     f"{len(members) - len(gates) - len(flops):>6}")
    return lines


def spare_list(design, netlist, ties, spares, revision):
    lines = [f"# spare cells of {design.design}, revision {revision}"]
    for name in sorted(spares, key=lambda name: (natural(spares[name]["cluster"]), natural(name))):
        spare = spares[name]
        pins = [pin_text(netlist, ties, name, pin) for pin in netlist.signal_pins(name, "INPUT")]
        pins += [pin_text(netlist, ties, name, pin) for pin in netlist.signal_pins(name, "OUTPUT")
                 if spare["kind"] == "tie" or netlist.net_of.get((name, pin))]
        x, y = spare["box"][:2]
        if spare["kind"] == "tie":
            pins.append(f"loads={spare['loads']}")
        lines.append(f"{spare['master']:<22} {name:<32} {design.um(x):>8.3f} {design.um(y):>8.3f} "
                     f"{spare['orient']:<2} {'used' if spare['used'] else 'free':<4} {' '.join(pins)}")
    return lines


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    lef = lefdef.Lef()
    for path in arguments.lef:
        lef.read(path)
    design = lefdef.Def(arguments.def_file)
    missing = sorted({c["master"] for c in design.components.values() if c["master"] not in lef.macros})
    if missing:
        raise lefdef.ParseError(f"no LEF for {', '.join(missing[:5])}")
    boxes = region_boxes(arguments.regions) if arguments.regions else None
    if arguments.base and boxes is None:
        raise lefdef.ParseError("--base needs --regions")

    spares = find_spares(design, lef)
    netlist = Netlist(design, lef)
    ties = tie_levels(design, lef, netlist)
    classify(spares, netlist, ties)
    failures = []

    # pool against the placed standard cells
    cell_count = 0
    cell_area = 0.0
    for component in design.components.values():
        master = lef.macros[component["master"]]
        if master["class"].startswith("CORE") and master["class"] not in LEFT_OUT_CLASSES:
            cell_count += 1
            cell_area += master["size"][0] * master["size"][1]
    pool_area = sum(lef.macros[spare["master"]]["size"][0] * lef.macros[spare["master"]]["size"][1]
                    for spare in spares.values())
    area_share = 100.0 * pool_area / cell_area
    if area_share > arguments.area_limit:
        failures.append(f"pool area {pool_area:.1f} um2 is {area_share:.2f}% of the placed standard cells "
                        f"(limit {arguments.area_limit:.1f}%)")

    # free inputs on ties
    for name in sorted(spares, key=natural):
        spare = spares[name]
        if spare["kind"] == "tie" or spare["used"]:
            continue
        pins = ["D"] if spare["kind"] == "flop" else netlist.signal_pins(name, "INPUT")
        for pin in pins:
            if netlist.net_of.get((name, pin)) not in ties:
                failures.append(f"{name} is free but its {pin} is on "
                                f"{netlist.net_of.get((name, pin)) or 'no net'}, not on a tie")

    # flop clocks and scan enable
    clock_roots = Counter()
    for name in sorted(spares, key=natural):
        if spares[name]["kind"] != "flop":
            continue
        clock = netlist.net_of.get((name, "CLK"))
        root = netlist.root(clock, lambda instance: CLOCK_BUFFER.match(instance) is not None) if clock else None
        if root not in CLOCK_PORTS:
            failures.append(f"{name}: CLK on {clock or 'no net'}, which no clock tree drives")
        else:
            clock_roots[root] += 1
        enable = netlist.net_of.get((name, "SE"))
        if (netlist.root(enable, lambda instance: True) if enable else None) != SCAN_ENABLE_PORT:
            failures.append(f"{name}: SE on {enable or 'no net'}, off the {SCAN_ENABLE_PORT} tree")

    # tie loads
    spare_ties = [name for name in spares if spares[name]["kind"] == "tie"]
    heaviest = max(spare_ties, key=lambda name: (spares[name]["loads"], natural(name))) if spare_ties else None
    for name in sorted(spare_ties, key=natural):
        if spares[name]["loads"] > TIE_LOADS:
            failures.append(f"tie net {spares[name]['net']} serves {spares[name]['loads']} inputs "
                            f"(limit {TIE_LOADS})")

    # clusters and the farthest free point
    centres = {}
    members = defaultdict(list)
    for spare in spares.values():
        box = spare["box"]
        members[spare["cluster"]].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    for cluster, places in members.items():
        centres[cluster] = (design.um(sum(p[0] for p in places) / len(places)),
                            design.um(sum(p[1] for p in places) / len(places)))
    core = [design.um(value) for value in design.core(lef.sites)]
    blocked = []
    for name, component in design.components.items():
        if lef.macros[component["master"]]["class"].startswith("BLOCK") and component["origin"]:
            box = [design.um(value) for value in design.instance_box(name, lef)]
            blocked.append((box[0] - MACRO_HALO, box[1] - MACRO_HALO, box[2] + MACRO_HALO, box[3] + MACRO_HALO))
    farthest = Reach(core, blocked, centres).farthest()
    if arguments.base and farthest[0] > FARTHEST_LIMIT:
        failures.append(f"free point ({farthest[1]:.2f}, {farthest[2]:.2f}) lies {farthest[0]:.2f} um "
                        f"from the nearest cluster (limit {FARTHEST_LIMIT:.0f} um)")

    # large clusters inside their regions
    inside_lines = []
    for cluster, region in LARGE_REGIONS.items():
        cells = [spare for spare in spares.values() if spare["cluster"] == cluster]
        if not cells:
            continue
        if boxes is None or region not in boxes:
            raise lefdef.ParseError(f"no boxes of region {region} for the {cluster} cluster")
        region_units = [tuple(round(value * design.units) for value in box) for box in boxes[region]]

        def held(spare):
            x0, y0, x1, y1 = spare["box"]
            return any(x0 >= b[0] and y0 >= b[1] and x1 <= b[2] and y1 <= b[3] for b in region_units)

        gates = sum(1 for spare in cells if spare["kind"] == "gate" and not spare["used"] and held(spare))
        flops = sum(1 for spare in cells if spare["kind"] == "flop" and not spare["used"] and held(spare))
        inside_lines.append(f"{cluster:<8} in {region:<10} {gates:>4} free gates {flops:>3} free flops")
        if arguments.base and (gates + flops < LARGE_FREE_MIN or flops < LARGE_FLOPS_MIN):
            failures.append(f"the {cluster} cluster holds {gates} free gates and {flops} free flops inside "
                            f"{region} (at least {LARGE_FREE_MIN} and {LARGE_FLOPS_MIN} flops)")

    # ------------------------------------------------------------------------
    # output
    # ------------------------------------------------------------------------

    used = [name for name in spares if spares[name]["used"]]
    lines = [f"{arguments.def_file}: design {design.design}, {len(spares)} spare cells in "
             f"{len(centres)} clusters, {len(used)} used", ""]
    lines += kind_table(spares) + [""]
    lines += region_table(spares) + [""]
    lines.append(f"Pool: {len(spares)} cells, {pool_area:.1f} um2, "
                 f"{100.0 * len(spares) / cell_count:.2f}% of {cell_count} placed standard cells and "
                 f"{area_share:.2f}% of their {cell_area:.1f} um2 (limit {arguments.area_limit:.1f}%)")
    lines.append(f"Farthest free point: ({farthest[1]:.2f}, {farthest[2]:.2f}) um, {farthest[0]:.2f} um from "
                 f"cluster {farthest[3]} (limit {FARTHEST_LIMIT:.0f} um{'' if arguments.base else ', base only'})")
    lines.append(f"Large clusters inside their regions (at least {LARGE_FREE_MIN} spares and "
                 f"{LARGE_FLOPS_MIN} flops{'' if arguments.base else ', base only'}):")
    lines += [f"  {line}" for line in inside_lines] or ["  none in this layout"]
    if heaviest:
        lines.append(f"Largest tie load: {spares[heaviest]['loads']} inputs on {spares[heaviest]['net']} "
                     f"(limit {TIE_LOADS})")
    lines.append("Spare flops by clock: " + ", ".join(f"{port} {clock_roots[port]}" for port in CLOCK_PORTS))
    summary = list(lines)

    lines += [""] + cluster_table(spares, centres)
    if used:
        lines += ["", "Used spares:"]
        for name in sorted(used, key=natural):
            outputs = [netlist.net_of.get((name, pin)) for pin in netlist.signal_pins(name, "OUTPUT")]
            lines.append(f"  {spares[name]['master']:<22} {name:<32} {' '.join(net or '-' for net in outputs)}")
    if failures:
        lines += ["", "Failures:"] + [f"  {failure}" for failure in failures]

    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    if arguments.list:
        revision = arguments.revision or Path(arguments.def_file).resolve().parent.name
        Path(arguments.list).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.list).write_text("\n".join(spare_list(design, netlist, ties, spares, revision)) + "\n")
    print("\n".join(summary))

    for failure in failures[:20]:
        print(f"spare_pool: FAIL: {failure}")
    if len(failures) > 20:
        print(f"spare_pool: FAIL: {len(failures) - 20} more in the report")
    if failures:
        return 1
    print(f"spare_pool: PASS ({len(spares)} spares, {len(spares) - len(used)} free)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (lefdef.ParseError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"spare_pool: FAIL, cannot run: {error}")
        sys.exit(2)
