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
import gzip
import re
import sys
from pathlib import Path

BOUNDARY_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC", "fakeram", "fakeregfile")
TIE_PREFIXES = ("TIEHI", "TIELO")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
ASSIGN = re.compile(r"^\s*assign\b")
BINDING = re.compile(r"^([A-Za-z_]\w*(?:\[\d+\])?)=([A-Za-z_]\w*)(?:@(.+))?$")
SOURCE = re.compile(r"^(.+)/(\w+)=([A-Za-z_]\w*)$")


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
    parser.add_argument("--prefix", required=True, help="prefix of new instance and net names")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.patch == bool(arguments.register):
        parser.error("give either --register or --patch")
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
    for index, group in enumerate(groups):
        anchors = sorted(group_registers(group)) or sorted({routed(owner[group[0]])} - unplaced)
        if not anchors:
            print(f"eco_cones: cannot run: the group of {group[0]} reads and feeds no placed register")
            return 2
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
    # nearest that centre.
    for index, group in enumerate(groups):
        kinds = " ".join(sorted(instances[name]["master"] for name in group))
        lines.append(f"set ::eco_cluster [eco_nearest_cluster ${arguments.prefix}_group_{index} {{{kinds}}} 20]")
        for number, name in enumerate(cone):
            if group_of[name] != index:
                continue
            instance = instances[name]
            connections = " ".join(f"{pin} ${net_names[net]}" for pin, net in instance["pins"].items()
                                   if net in net_names)
            unconnected = [pin for pin, net in instance["pins"].items() if net not in net_names]
            if unconnected:
                print(f"eco_cones: FAIL: {name} pins {unconnected} have no net")
                return 1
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
