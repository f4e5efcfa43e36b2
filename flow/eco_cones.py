#!/usr/bin/env python3
# ============================================================================
# eco_cones.py: fan-in cones of changed registers as ECO commands
# ============================================================================
# Reads the netlist synthesized from the changed RTL and writes, for each
# named register, the gates between its D pin and the registers, macros and
# ports that feed it, as eco_cell and eco_connect commands of
# eco_common.tcl. Register names match between the netlists, so a cone's
# inputs are found in the routed database by register and pin. Gate and net
# names do not match, so every gate of a cone is a new instance.
#
# The gates of a cone are placed as one group, at the centre of the
# registers that the cone reads and feeds, so that they take spares of one
# or a few neighbouring clusters. A fan-in tree that joins the rest of its
# cone by one net and reads registers far from the rest becomes a group of
# its own, so that only that net runs between the two places.
#
# With --patch the netlist is a patch module synthesized alone, and all its
# gates are written. Its ports are bound to Tcl variables of the stage: an
# input to a variable that holds an existing net, an output to one that holds
# a net the stage made. A bus port takes a list, lowest bit first.

import argparse
import copy
import gzip
import re
import sys
from collections import deque
from pathlib import Path

BOUNDARY_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC", "fakeram", "fakeregfile")
TIE_PREFIXES = ("TIEHI", "TIELO")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
ASSIGN = re.compile(r"^\s*assign\b")
BINDING = re.compile(r"^([A-Za-z_]\w*(?:\[\d+\])?)=([A-Za-z_]\w*)(?:@(.+))?$")
SOURCE = re.compile(r"^(.+)/(\w+)=([A-Za-z_]\w*)$")

# Spare rules of eco_common.tcl, which the drive choice replays
KIND_MAP = {"DFFHQNx1_ASAP7_75t_R": "SDFHx1_ASAP7_75t_R"}
SPARE_CLUSTER = re.compile(r"^(spare_(?:[a-z]+|g[0-9]+_[0-9]+))_")
CLUSTER_REACH = 20
DRIVE_REACH = 40


class ConeError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file for pin directions")
    parser.add_argument("--register", action="append", default=[],
                        help="register instance whose D cone is copied")
    parser.add_argument("--rename", action="append", default=[],
                        help="NEW=OLD for a register whose name differs in the routed database")
    parser.add_argument("--created", action="append", default=[],
                        help="NAME[@NEAR]: register that the stage creates, placed for grouping at the "
                             "existing register NEAR, else not used to place gates")
    parser.add_argument("--patch", action="store_true",
                        help="write every gate of a patch module instead of register cones")
    parser.add_argument("--bind", action="append", default=[],
                        help="PORT=VARIABLE[@INSTANCE,...]: the Tcl variable of a patch port and the "
                             "instances that its gates are placed near; an instance written as "
                             "$NAME is a Tcl variable that holds a list of instance names")
    parser.add_argument("--near", action="append", default=[],
                        help="instance near which a patch gate without anchors of its own is placed")
    parser.add_argument("--source", action="append", default=[],
                        help="REGISTER/PIN=VARIABLE: a cone input taken from the net in a Tcl variable of the "
                             "stage instead of the register's pin")
    parser.add_argument("--def", dest="def_file",
                        help="placed DEF of the routed database, whose register places split far fan-in trees "
                             "into groups of their own")
    parser.add_argument("--split-distance", type=float, default=40.0,
                        help="um between the centres of a fan-in tree and the rest of its cone above which "
                             "the tree is placed on its own")
    parser.add_argument("--cluster-choice", choices=("reach", "drive"), default="reach",
                        help="reach: each group takes the cluster within 20 um of its registers' centre; "
                             "drive: the cluster choice that leaves the fewest nets long enough for a drive buffer")
    parser.add_argument("--taken", action="append", default=[],
                        help="eco_spares.txt of an earlier stage, whose spares are not free")
    parser.add_argument("--prefix", required=True, help="prefix of new instance and net names")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.patch == bool(arguments.register):
        parser.error("give either --register or --patch")
    if arguments.cluster_choice == "drive" and (arguments.patch or not arguments.def_file):
        parser.error("--cluster-choice drive needs --register and --def")
    if arguments.patch and not arguments.bind:
        parser.error("--patch needs --bind")
    return arguments


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w.]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    if not directions:
        raise ConeError("no cell in the Liberty files")
    return directions


def read_netlist(path):
    instances = {}
    inputs = set()
    ports = {}
    assigns = 0
    current = None
    with open(path) as handle:
        for line in handle:
            match = PORT.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    bits = [name]
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                ports[name] = (direction, bits)
                if direction == "input":
                    inputs.update(bits)
                continue
            if ASSIGN.match(line):
                assigns += 1
                continue
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = unescape(match.group(2))
                    instances[current] = {"master": match.group(1), "pins": {}}
                continue
            if line.strip() == ");":
                current = None
                continue
            match = CONNECTION.match(line)
            if not match:
                raise ConeError(f"unparsed line in {current}: {line.strip()}")
            net = unescape(match.group(2).strip())
            if net:
                instances[current]["pins"][match.group(1)] = net
    if not instances:
        raise ConeError(f"no instance in {path}")
    return instances, inputs, ports, assigns


def read_places(path, names):
    """Places in um of the named components of a DEF."""
    places = {}
    units = None
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = component.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in names:
                    places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if units is None:
        raise ConeError(f"{path} has no UNITS DISTANCE MICRONS")
    missing = sorted(names - set(places))
    if missing:
        raise ConeError(f"{path} does not place {missing[:5]}")
    return places


def centre(places, names):
    points = [places[name] for name in names]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def is_boundary(master):
    return master.startswith(BOUNDARY_PREFIXES)


# ----------------------------------------------------------------------------
# Spare replay
# ----------------------------------------------------------------------------

def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def read_taken(paths):
    taken = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2:
                    taken.add(fields[1])
    return taken


class Layout:
    """Components and net pins of a placed DEF, in file order and database units."""

    def __init__(self, path, directions):
        self.directions = directions
        self.units = None
        self.order = []
        self.masters = {}
        self.places = {}
        self.nets = {}
        self.port_nets = {}
        self.output_ports = []
        component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
        port = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*\+\s+DIRECTION\s+(\w+)")
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        section = None
        net = None
        pins_open = False
        with open(path) as handle:
            for line in handle:
                if line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = line.split()[0]
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section is None:
                    match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                    if match:
                        self.units = int(match.group(1))
                elif section == "COMPONENTS":
                    match = component.match(line)
                    if match:
                        name = match.group(1).replace("\\", "")
                        self.order.append(name)
                        self.masters[name] = match.group(2)
                        self.places[name] = (int(match.group(3)), int(match.group(4)))
                elif section == "PINS":
                    match = port.match(line)
                    if match and match.group(2) == "OUTPUT":
                        self.output_ports.append(match.group(1).replace("\\", ""))
                else:
                    text = line.lstrip()
                    if text.startswith("- "):
                        fields = text[2:].split(None, 1)
                        net = fields[0].replace("\\", "")
                        self.nets[net] = []
                        text = fields[1] if len(fields) > 1 else ""
                        pins_open = True
                    elif not pins_open:
                        continue
                    cut = min((index for index in (text.find("+"), text.find(";")) if index >= 0), default=-1)
                    if cut >= 0:
                        text = text[:cut]
                        pins_open = False
                    for inst, pin in connection.findall(text):
                        if inst == "PIN":
                            self.port_nets[pin.replace("\\", "")] = net
                        else:
                            self.nets[net].append((inst.replace("\\", ""), pin))
        if self.units is None:
            raise ConeError(f"{path} has no UNITS DISTANCE MICRONS")
        self.pin_net = {pin: net for net, pins in self.nets.items() for pin in pins}

    def direction(self, inst, pin):
        return self.directions.get(self.masters.get(inst), {}).get(pin)

    def output_pin(self, inst):
        for pin, direction in self.directions.get(self.masters[inst], {}).items():
            if direction == "output":
                return pin
        raise ConeError(f"{inst} has no output")


def port_fan_in(layout):
    """Instances that get_fanin -to [all_outputs] -flat -only_cells returns. It walks back through
    combinational cells and stops at the clock pin of every register, latch, clock gate and macro."""
    drivers = {}
    inputs = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            direction = layout.direction(inst, pin)
            if direction == "output":
                drivers[net] = inst
            elif direction == "input":
                inputs.setdefault(inst, []).append(net)
    found = set()
    seen = set()
    stack = [layout.port_nets[port] for port in layout.output_ports if port in layout.port_nets]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        inst = drivers.get(net)
        if inst is None or inst in found:
            continue
        found.add(inst)
        if not is_boundary(layout.masters[inst]):
            stack.extend(inputs.get(inst, []))
    return found


def source_branch(layout, net, reference):
    """Net that eco_b.tcl takes the core reset from: the branch of the given net's buffer tree, of its
    polarity and outside the output ports' fan-in, whose driver lies nearest the reference instance."""
    reference_x, reference_y = layout.places[reference]
    port_cells = port_fan_in(layout)
    best = None
    best_distance = 0
    tree = deque([(net, False)])
    while tree:
        net, inverted = tree.popleft()
        for inst, pin in layout.nets.get(net, []):
            master = layout.masters[inst]
            if layout.direction(inst, pin) != "input" or not master.startswith(("BUF", "INV", "HB")):
                continue
            branch = layout.pin_net.get((inst, "Y"))
            if branch is None:
                continue
            branch_inverted = inverted ^ master.startswith("INV")
            tree.append((branch, branch_inverted))
            if branch_inverted or inst in port_cells:
                continue
            x, y = layout.places[inst]
            distance = abs(x - reference_x) + abs(y - reference_y)
            if best is None or distance < best_distance:
                best = branch
                best_distance = distance
    if best is None:
        raise ConeError(f"no branch of {net} lies outside the output ports' fan-in")
    return best, best_distance / layout.units


class SpareReplay:
    """Spare choice and drive rule of eco_common.tcl on a layout: eco_cell, eco_free_spare,
    eco_nearest_cluster, eco_tie_net, eco_connect and the count of eco_repair_drive. Distances are
    compared squared in database units, which orders them as the stage's hypot does."""

    def __init__(self, layout, taken):
        self.layout = layout
        self.taken = set(taken)
        self.spares = [name for name in layout.order if name.startswith("spare_")]
        self.by_master = {}
        for name in self.spares:
            self.by_master.setdefault(layout.masters[name], []).append(name)
        self.nets = {}
        self.pins = {}
        self.touched = []
        self.used = set()
        self.alias = {}
        self.cluster = ""

    def clone(self):
        other = copy.copy(self)
        other.nets = {net: list(pins) for net, pins in self.nets.items()}
        other.pins = dict(self.pins)
        other.touched = list(self.touched)
        other.used = set(self.used)
        other.alias = dict(self.alias)
        return other

    # Lookups
    def instance(self, name):
        name = self.alias.get(name, name)
        if name not in self.layout.places:
            raise ConeError(f"no instance {name}")
        return name

    def net_of(self, inst, pin):
        if (inst, pin) in self.pins:
            return self.pins[(inst, pin)]
        return self.layout.pin_net.get((inst, pin))

    def pins_of(self, net):
        if net in self.nets:
            return self.nets[net]
        return self.layout.nets.get(net, [])

    def is_input(self, inst, pin):
        return self.layout.direction(inst, pin) == "input"

    @staticmethod
    def cluster_of(inst):
        match = SPARE_CLUSTER.match(inst)
        if not match:
            raise ConeError(f"spare {inst} belongs to no cluster")
        return match.group(1)

    def centre(self, near):
        points = [self.layout.places[self.instance(name)] for name in near]
        if not points:
            raise ConeError("no instance to place a spare by")
        return sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points)

    # Free spares
    def scan_only(self, inst, pin):
        if pin == "SI":
            return True
        if not self.layout.masters[inst].startswith(("BUF", "HB", "INV")):
            return False
        net = self.net_of(inst, "Y")
        if net is None:
            return False
        return all(self.scan_only(load, load_pin) for load, load_pin in self.pins_of(net)
                   if self.is_input(load, load_pin))

    def is_free(self, inst):
        if inst in self.used or inst in self.taken:
            return False
        net = self.net_of(inst, self.layout.output_pin(inst))
        if net is None:
            return True
        return self.layout.masters[inst].startswith("SDFH") and \
            all(self.scan_only(load, pin) for load, pin in self.pins_of(net) if self.is_input(load, pin))

    def free_spare(self, master, near):
        x, y = self.centre(near)
        best = None
        for inst in self.by_master.get(master, []):
            if not self.is_free(inst) or (self.cluster and self.cluster_of(inst) != self.cluster):
                continue
            inst_x, inst_y = self.layout.places[inst]
            distance = (inst_x - x) ** 2 + (inst_y - y) ** 2
            if best is None or distance < best[0]:
                best = (distance, inst)
        if best is None and self.cluster:
            cluster, self.cluster = self.cluster, ""
            try:
                return self.free_spare(master, near)
            finally:
                self.cluster = cluster
        if best is None:
            raise ConeError(f"no free spare {master}")
        return best[1]

    def free_clusters(self, near):
        """Free spares other than ties by cluster, each with its distance to the centre of near."""
        x, y = self.centre(near)
        members = {}
        for inst in self.spares:
            if not self.layout.masters[inst].startswith("TIE") and self.is_free(inst):
                members.setdefault(self.cluster_of(inst), []).append(inst)
        clusters = {}
        for cluster, spares in members.items():
            points = [self.layout.places[inst] for inst in spares]
            cluster_x = sum(x for x, _ in points) // len(points)
            cluster_y = sum(y for _, y in points) // len(points)
            distance = (cluster_x - x) ** 2 + (cluster_y - y) ** 2
            clusters[cluster] = (distance, [self.layout.masters[inst] for inst in spares])
        return clusters

    def nearest_cluster(self, near, kinds, reach):
        best = None
        for cluster, (distance, masters) in self.free_clusters(near).items():
            left = list(masters)
            missing = False
            for kind in kinds:
                kind = KIND_MAP.get(kind, kind)
                if kind not in left:
                    missing = True
                    break
                left.remove(kind)
            if missing or distance > (reach * self.layout.units) ** 2:
                continue
            if best is None or distance < best[0]:
                best = (distance, cluster)
        return best[1] if best else ""

    # Connections
    def touch(self, net):
        if net is not None and net not in self.touched:
            self.touched.append(net)

    def new_net(self, name):
        self.nets[name] = []
        self.touch(name)
        return name

    def connect(self, inst, pin, net):
        old = self.net_of(inst, pin)
        self.touch(old)
        if old is not None:
            self.nets[old] = [other for other in self.pins_of(old) if other != (inst, pin)]
        self.nets[net] = [*self.pins_of(net), (inst, pin)]
        self.pins[(inst, pin)] = net
        self.touch(net)

    def cell(self, master, name, connections, near):
        master = KIND_MAP.get(master, master)
        inst = self.free_spare(master, near)
        for pin, net in connections:
            if master.startswith("SDFH") and pin in ("CLK", "SE", "SI"):
                continue
            self.connect(inst, pin, net)
        self.used.add(inst)
        self.alias[name] = inst
        return inst

    def tie_net(self, level, near):
        master = "TIEHIx1_ASAP7_75t_L" if level else "TIELOx1_ASAP7_75t_L"
        x, y = self.centre(near)
        best = None
        for inst in self.by_master.get(master, []):
            inst_x, inst_y = self.layout.places[inst]
            distance = (inst_x - x) ** 2 + (inst_y - y) ** 2
            if best is None or distance < best[0]:
                best = (distance, inst)
        if best is None:
            raise ConeError(f"no spare {master}")
        net = self.net_of(best[1], self.layout.output_pin(best[1]))
        self.touch(net)
        return net

    # Drive rule
    def long_nets(self):
        """Touched nets whose farthest spare load lies more than 40 um (Manhattan) from the driver."""
        found = []
        for net in self.touched:
            pins = self.pins_of(net)
            drivers = [inst for inst, pin in pins if self.layout.direction(inst, pin) == "output"]
            if not drivers:
                continue
            driver_x, driver_y = self.layout.places[drivers[-1]]
            farthest = max((abs(x - driver_x) + abs(y - driver_y)
                            for x, y in (self.layout.places[inst] for inst, pin in pins
                                         if inst.startswith("spare_") and self.is_input(inst, pin))),
                           default=0)
            if farthest > DRIVE_REACH * self.layout.units:
                found.append((net, farthest / self.layout.units))
        return found


def tcl_anchors(anchors):
    names = sorted({anchor for anchor in anchors if not anchor.startswith("$")})
    variables = list(dict.fromkeys(anchor for anchor in anchors if anchor.startswith("$")))
    listed = ["[list " + " ".join(f"{{{name}}}" for name in names) + "]"] if names else []
    if not variables:
        return listed[0]
    if not listed and len(variables) == 1:
        return variables[0]
    return "[concat " + " ".join([*listed, *variables]) + "]"


def write_patch(arguments, directions, instances, ports, assigns):
    if assigns:
        print(f"eco_cones: FAIL: {assigns} assign statements in {arguments.netlist}, which only gates may drive")
        return 1

    # Port bits to Tcl expressions, and the instances that each bit is placed near
    bound = {}
    port_anchors = {}
    for text in arguments.bind:
        match = BINDING.match(text)
        if not match:
            print(f"eco_cones: cannot run: binding {text} is not PORT=VARIABLE[@INSTANCE,...]")
            return 2
        port, variable, near = match.groups()
        name = port.split("[")[0]
        if name not in ports:
            print(f"eco_cones: FAIL: the patch has no port {name}")
            return 1
        bits = ports[name][1]
        if port != name:
            if port not in bits:
                print(f"eco_cones: FAIL: the patch has no port bit {port}")
                return 1
            expressions = {port: f"${variable}"}
        elif bits == [name]:
            expressions = {name: f"${variable}"}
        else:
            expressions = {bit: f"[lindex ${variable} {index}]" for index, bit in enumerate(bits)}
        for bit, expression in expressions.items():
            if bit in bound:
                print(f"eco_cones: cannot run: port {bit} is bound twice")
                return 2
            bound[bit] = expression
            port_anchors[bit] = near.split(",") if near else []
    unbound = [bit for _, bits in ports.values() for bit in bits if bit not in bound]
    if unbound:
        print(f"eco_cones: FAIL: ports {unbound} are not bound")
        return 1

    drivers = {}
    readers = {}
    for name, instance in instances.items():
        pins = directions.get(instance["master"])
        if pins is None:
            print(f"eco_cones: cannot run: no Liberty cell {instance['master']}")
            return 2
        missing = [pin for pin, direction in pins.items() if direction == "input" and pin not in instance["pins"]]
        unknown = [pin for pin in instance["pins"] if pin not in pins]
        if missing or unknown:
            print(f"eco_cones: FAIL: {name} has inputs {missing} without a net and pins {unknown} "
                  f"that {instance['master']} lacks")
            return 1
        for pin, net in instance["pins"].items():
            if pins.get(pin) == "output":
                drivers[net] = name
            else:
                readers.setdefault(net, []).append(name)

    outputs = {bit for direction, bits in ports.values() if direction == "output" for bit in bits}
    inputs = {bit for direction, bits in ports.values() if direction == "input" for bit in bits}
    for bit in sorted(outputs):
        if bit not in drivers:
            print(f"eco_cones: FAIL: output {bit} has no driving gate")
            return 1
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if net not in drivers and net not in inputs:
                print(f"eco_cones: FAIL: net {net} at {name}/{pin} has no driver")
                return 1

    # Ports that a gate reads or feeds, through the other gates
    def pin_nets(name, output):
        pins = directions[instances[name]["master"]]
        return [net for pin, net in instances[name]["pins"].items() if (pins.get(pin) == "output") == output]

    def upstream(name, seen):
        found = set()
        for net in pin_nets(name, False):
            if net in inputs:
                found.add(net)
            elif drivers[net] not in seen:
                seen.add(drivers[net])
                found |= upstream(drivers[net], seen)
        return found

    def downstream(name, seen):
        found = set()
        for net in pin_nets(name, True):
            if net in outputs:
                found.add(net)
            for reader in readers.get(net, []):
                if reader not in seen:
                    seen.add(reader)
                    found |= downstream(reader, seen)
        return found

    # Nets: bound ones by variable, new ones for the rest
    gates = list(instances)
    net_names = dict(bound)
    lines = [f"# {len(gates)} gates of {Path(arguments.netlist).name}", ""]
    for number, name in enumerate(gates):
        for pin, net in instances[name]["pins"].items():
            if directions[instances[name]["master"]].get(pin) == "output" and net not in net_names:
                variable = f"{arguments.prefix}_net_{number}_{pin}"
                net_names[net] = f"${variable}"
                lines.append(f"set {variable} [eco_net {variable}]")
    lines.append("")

    # Gates, each put at the centre of the anchors of the ports that it reads and feeds
    for number, name in enumerate(gates):
        instance = instances[name]
        connections = " ".join(f"{pin} {net_names[net]}" for pin, net in instance["pins"].items())
        reached = upstream(name, {name}) | downstream(name, {name})
        anchors = [anchor for bit in sorted(reached) for anchor in port_anchors[bit]] or arguments.near
        if not anchors:
            print(f"eco_cones: cannot run: gate {name} has no anchor, so give --near or anchors in --bind")
            return 2
        lines.append(f"eco_cell {instance['master']} {arguments.prefix}_cell_{number} "
                     f"[list {connections}] {tcl_anchors(anchors)}")

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"eco_cones: {len(gates)} gates, {len(bound)} port bits -> {arguments.out}")
    return 0


def main():
    arguments = parse_arguments()
    try:
        directions = read_directions(arguments.lib)
        instances, inputs, ports, assigns = read_netlist(arguments.netlist)
    except (OSError, ConeError) as error:
        print(f"eco_cones: cannot run: {error}")
        return 2

    if arguments.patch:
        return write_patch(arguments, directions, instances, ports, assigns)

    renamed = dict(pair.split("=", 1) for pair in arguments.rename)

    def routed(name):
        return renamed.get(name, name)

    drivers = {}
    for name, instance in instances.items():
        pins = directions.get(instance["master"])
        if pins is None:
            print(f"eco_cones: cannot run: no Liberty cell {instance['master']}")
            return 2
        for pin, net in instance["pins"].items():
            if pins.get(pin) == "output":
                drivers[net] = (name, pin)

    # Walk back from each D pin to registers, macros, ties and ports
    cone = []
    boundary = {}
    targets = {}
    owner = {}
    seen = set()
    for register in arguments.register:
        if register not in instances:
            print(f"eco_cones: FAIL: no register {register} in the netlist")
            return 1
        stack = [instances[register]["pins"]["D"]]
        while stack:
            net = stack.pop()
            if net in seen:
                name = drivers.get(net, (None, None))[0]
                if name in targets:
                    targets[name].add(register)
                continue
            seen.add(net)
            if net in inputs:
                boundary[net] = ("port", net, None)
                continue
            if net not in drivers:
                print(f"eco_cones: FAIL: net {net} has no driver")
                return 1
            name, pin = drivers[net]
            master = instances[name]["master"]
            if is_boundary(master):
                boundary[net] = ("register", name, pin)
                continue
            if master.startswith(TIE_PREFIXES):
                boundary[net] = ("tie", name, master)
                continue
            cone.append(name)
            targets[name] = {register}
            owner[name] = register
            for input_pin, input_net in instances[name]["pins"].items():
                if directions[master].get(input_pin) == "input":
                    stack.append(input_net)

    # Inputs that the stage gives in a variable
    sources = {}
    for text in arguments.source:
        match = SOURCE.match(text)
        if not match:
            print(f"eco_cones: cannot run: source {text} is not REGISTER/PIN=VARIABLE")
            return 2
        sources[(match.group(1), match.group(2))] = match.group(3)
    used = {(name, pin) for kind, name, pin in boundary.values() if kind == "register"}
    unused = sorted(f"{name}/{pin}" for name, pin in set(sources) - used)
    if unused:
        print(f"eco_cones: FAIL: no cone reads {unused}")
        return 1

    # Registers that each gate reads or feeds, by routed name. A created
    # register has no place yet, and a given source is not the register's pin.
    readers = {}
    for name in cone:
        for pin, net in instances[name]["pins"].items():
            if directions[instances[name]["master"]].get(pin) == "input":
                readers.setdefault(net, []).append(name)
    feeds = {instances[register]["pins"]["D"]: register for register in arguments.register}
    created = dict((text.split("@", 1) + [None])[:2] for text in arguments.created)
    unplaced = {name for name, near in created.items() if near is None}

    def gate_registers(name):
        found = set()
        master = instances[name]["master"]
        for pin, net in instances[name]["pins"].items():
            kind, driver, driver_pin = boundary.get(net, (None, None, None))
            if directions[master].get(pin) == "input" and kind == "register" \
                    and (driver, driver_pin) not in sources:
                found.add(driver)
            elif directions[master].get(pin) == "output" and net in feeds:
                found.add(feeds[net])
        return {routed(register) for register in found - unplaced}

    registers = {name: gate_registers(name) for name in cone}

    def group_registers(gates):
        return set().union(*(registers[name] for name in gates))

    # Groups: the cones, those that share a gate together, less their far
    # fan-in trees. A tree is split off only where it reads two registers or
    # more, because one net then joins it to its cone in place of a net from
    # each register.
    joined = {register: register for register in arguments.register}

    def root(register):
        while joined[register] != register:
            register = joined[register]
        return register

    for name in cone:
        first, *others = sorted(targets[name])
        for other in others:
            joined[root(other)] = root(first)
    groups = [[name for name in cone if root(owner[name]) == register]
              for register in arguments.register if root(register) == register]
    groups = [group for group in groups if group]
    places = {}
    if arguments.def_file:
        stand_ins = {name: routed(near) for name, near in created.items() if near}
        wanted = {stand_ins.get(name, name) for name in group_registers(cone)}
        try:
            places = read_places(arguments.def_file, wanted)
        except (OSError, ConeError) as error:
            print(f"eco_cones: cannot run: {error}")
            return 2
        places.update({name: places[near] for name, near in stand_ins.items()})

    def fan_in_tree(root, group):
        tree = {root}
        stack = [root]
        while stack:
            name = stack.pop()
            master = instances[name]["master"]
            for pin, net in instances[name]["pins"].items():
                if directions[master].get(pin) != "input" or net not in drivers:
                    continue
                driver = drivers[net][0]
                if driver in group and driver not in tree and len(readers.get(net, [])) == 1:
                    tree.add(driver)
                    stack.append(driver)
        return tree

    def far_tree(group):
        best = None
        for root in group:
            output = [net for pin, net in instances[root]["pins"].items()
                      if directions[instances[root]["master"]].get(pin) == "output"][0]
            if output in feeds or len(readers.get(output, [])) != 1:
                continue
            tree = fan_in_tree(root, set(group))
            rest = [name for name in group if name not in tree]
            inside = group_registers(tree)
            outside = group_registers(rest)
            if not rest or len(inside) < 2 or not outside:
                continue
            read_outside = set().union(*(gate_registers(name) for name in rest))
            if inside & read_outside:
                continue
            (x, y), (other_x, other_y) = centre(places, inside), centre(places, outside)
            distance = abs(x - other_x) + abs(y - other_y)
            if distance > arguments.split_distance and (best is None or len(tree) > len(best[0])):
                best = (tree, distance)
        return best

    while places:
        for index, group in enumerate(groups):
            found = far_tree(group)
            if found:
                tree, distance = found
                groups[index] = [name for name in group if name not in tree]
                groups.append([name for name in group if name in tree])
                print(f"eco_cones: a fan-in tree of {len(tree)} gates reads registers {distance:.0f} um "
                      f"from the rest of its cone and is placed on its own")
                break
        else:
            break

    # Nets: existing ones by register pin, port or variable, new ones for the rest
    lines = [f"# {len(cone)} gates copied from {Path(arguments.netlist).name}", ""]
    net_names = {}
    for net, (kind, name, pin) in sorted(boundary.items()):
        variable = f"net_{len(net_names)}"
        net_names[net] = variable
        if kind == "port":
            lines.append(f"set {variable} [eco_port_net {{{name}}}]")
        elif kind == "tie":
            # A constant comes from the nearest existing tie of its level
            level = 1 if pin.startswith("TIEHI") else 0
            lines.append(f"set {variable} [eco_tie_net {level} [list {{{routed(arguments.register[0])}}}]]")
        elif (name, pin) in sources:
            lines.append(f"set {variable} ${sources[(name, pin)]}")
        else:
            lines.append(f"set {variable} [eco_pin_net {{{routed(name)}}} {pin}]")
    lines.append("")
    for number, name in enumerate(cone):
        for pin, net in instances[name]["pins"].items():
            if directions[instances[name]["master"]].get(pin) == "output" and net not in net_names:
                variable = f"net_{len(net_names)}"
                net_names[net] = variable
                lines.append(f"set {variable} [eco_net {arguments.prefix}_net_{number}_{pin}]")
    lines.append("")

    # Registers of each group, whose centre its gates are placed at
    group_of = {}
    group_anchors = []
    for index, group in enumerate(groups):
        anchors = sorted(group_registers(group)) or sorted({routed(owner[group[0]])} - unplaced)
        if not anchors:
            print(f"eco_cones: cannot run: the group of {group[0]} reads and feeds no placed register")
            return 2
        group_anchors.append(anchors)
        anchor_list = " ".join(f"{{{anchor}}}" for anchor in anchors)
        lines.append(f"set {arguments.prefix}_group_{index} [list {anchor_list}]")
        for name in group:
            group_of[name] = index
        where = ""
        if places:
            x, y = centre(places, anchors)
            where = f" at {x:.1f} {y:.1f}"
        print(f"eco_cones: group {index}: {len(group)} gates, {len(anchors)} registers{where}")
    lines.append("")

    # Gates by group. A group takes the cluster that holds all its kinds
    # where one lies within half the drive reach of its registers' centre, so
    # that no register's net to it needs a buffer, else each gate the spare
    # nearest that centre. The drive choice replays the stage's spare rules
    # instead and keeps, group by group, the cluster setting that leaves the
    # fewest nets for eco_repair_drive to buffer.
    group_gates = [[(number, name) for number, name in enumerate(cone) if group_of[name] == index]
                   for index in range(len(groups))]
    for gates in group_gates:
        for _, name in gates:
            unconnected = [pin for pin, net in instances[name]["pins"].items() if net not in net_names]
            if unconnected:
                print(f"eco_cones: FAIL: {name} pins {unconnected} have no net")
                return 1
    headers = []
    for index, group in enumerate(groups):
        kinds = " ".join(sorted(instances[name]["master"] for name in group))
        headers.append(f"set ::eco_cluster [eco_nearest_cluster ${arguments.prefix}_group_{index} "
                       f"{{{kinds}}} {CLUSTER_REACH}]")

    def choose_clusters():
        layout = Layout(arguments.def_file, directions)
        replay = SpareReplay(layout, read_taken(arguments.taken))

        # New registers take their spare flops ahead of the cones
        for name, near in created.items():
            replay.cell(instances[name]["master"], routed(name), [], [routed(near)])

        # Nets of the cone inputs and of the new gates
        nets = {}
        reference = next((routed(near) for near in created.values()), None)
        for net, (kind, name, pin) in boundary.items():
            if kind == "port":
                nets[net] = layout.port_nets.get(name)
                if nets[net] is None:
                    raise ConeError(f"no net on port {name}")
            elif kind == "tie":
                level = 1 if pin.startswith("TIEHI") else 0
                nets[net] = replay.tie_net(level, [routed(arguments.register[0])])
            else:
                nets[net] = replay.net_of(replay.instance(routed(name)), pin)
                if nets[net] is None:
                    raise ConeError(f"{routed(name)}/{pin} has no net")
                if (name, pin) in sources:
                    near = reference or routed(name)
                    nets[net], distance = source_branch(layout, nets[net], near)
                    print(f"eco_cones: {sources[(name, pin)]} from {nets[net]}, {distance:.1f} um from {near}")
        for number, name in enumerate(cone):
            for pin, net in instances[name]["pins"].items():
                if directions[instances[name]["master"]].get(pin) == "output" and net not in nets:
                    nets[net] = replay.new_net(f"{arguments.prefix}_net_{number}_{pin}")
        reconnects = [(replay.instance(routed(register)), nets[instances[register]["pins"]["D"]])
                      for register in arguments.register]

        # Nets that the stage would buffer, once the D pins have moved
        def long_nets(state):
            final = state.clone()
            final.cluster = ""
            for inst, net in reconnects:
                final.connect(inst, "D", net)
            return final.long_nets()

        def place(state, index, cluster):
            trial = state.clone()
            trial.cluster = cluster
            for number, name in group_gates[index]:
                connections = [(pin, nets[net]) for pin, net in instances[name]["pins"].items()]
                trial.cell(instances[name]["master"], f"{arguments.prefix}_cell_{number}", connections,
                           group_anchors[index])
            return trial, long_nets(trial)

        # Per group in turn: the reach line, no cluster, then every cluster
        # that holds one of its kinds, nearest first. The first setting with
        # the fewest long nets is kept.
        chosen = []
        for index, gates in enumerate(group_gates):
            anchors = group_anchors[index]
            masters = [instances[name]["master"] for _, name in gates]
            reach = replay.nearest_cluster(anchors, masters, CLUSTER_REACH)
            options = [(headers[index], reach, f"{CLUSTER_REACH} um reach ({reach or 'no cluster'})")]
            if reach:
                options.append(('set ::eco_cluster ""', "", "no cluster"))
            clusters = replay.free_clusters(anchors)
            kinds = {KIND_MAP.get(master, master) for master in masters}
            for cluster in sorted(clusters, key=lambda cluster: clusters[cluster][0]):
                if cluster != reach and kinds & set(clusters[cluster][1]):
                    options.append((f"set ::eco_cluster {{{cluster}}}", cluster, f"cluster {cluster}"))
            best = None
            reach_count = None
            for header, cluster, label in options:
                trial, found = place(replay, index, cluster)
                if reach_count is None:
                    reach_count = len(found)
                if best is None or len(found) < len(best[2]):
                    best = (header, trial, found, label)
            header, replay, found, label = best
            chosen.append(header)
            print(f"eco_cones: group {index}: {label}, {plural(len(found), 'net')} over {DRIVE_REACH} um "
                  f"against {reach_count} with the reach line")

        found = long_nets(replay)
        listed = ", ".join(f"{net} {length:.1f} um" for net, length in found)
        print(f"eco_cones: {plural(len(found), 'net')} of the cones over {DRIVE_REACH} um for the stage to buffer"
              + (f": {listed}" if found else ""))
        return chosen

    if arguments.cluster_choice == "drive":
        if unplaced:
            print(f"eco_cones: cannot run: created registers {sorted(unplaced)} have no NEAR, "
                  f"so the stage's spare choice cannot be replayed")
            return 2
        try:
            headers = choose_clusters()
        except (OSError, ConeError) as error:
            print(f"eco_cones: cannot run: {error}")
            return 2

    for index, gates in enumerate(group_gates):
        lines.append(headers[index])
        for number, name in gates:
            instance = instances[name]
            connections = " ".join(f"{pin} ${net_names[net]}" for pin, net in instance["pins"].items())
            lines.append(f"eco_cell {instance['master']} {arguments.prefix}_cell_{number} "
                         f"[list {connections}] ${arguments.prefix}_group_{index}")
        lines.append("")
    lines.append("set ::eco_cluster \"\"")
    lines.append("")

    # D pins of the registers move to the new cones
    for register in arguments.register:
        net = instances[register]["pins"]["D"]
        lines.append(f"eco_reconnect_d {{{routed(register)}}} ${net_names[net]}")

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"eco_cones: {len(cone)} gates, {len(boundary)} inputs, {len(arguments.register)} registers "
          f"-> {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
