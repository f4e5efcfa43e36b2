#!/usr/bin/env python3
# ============================================================================
# congestion_map.py: global-route overflow markers grouped into places
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402

HEADER = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"^\tsrcs:(.*)$")
COMMENT = re.compile(r"^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
NUMBER = r"(-?\d+(?:\.\d+)?)"
BOX = re.compile(rf"^\tbbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer (\S+)$")
REGION_BOX = re.compile(rf"^\s*(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*$")

GENERATED = re.compile(r"^(_\d+_|net\d+|(hold|rebuffer|input|output|split|wire|max_length|"
                       r"max_cap|place|clone)\d+)$")
CLOCK_NET = re.compile(r"^(clknet|clkbuf)_")
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV)")
REGISTER = re.compile(r"\$_[A-Z]*(DFF|DLATCH|SDFF|DFFE)\w*$")
WALK_DEPTH = 8


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------------
# congestion report
# ----------------------------------------------------------------------------

def read_markers(path):
    markers = []
    record = None
    expected = None
    start = 0
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n").rstrip("\r")
            if not line.strip():
                continue
            if expected is None:
                match = HEADER.match(line)
                if not match:
                    raise Unparsed(f"{path}:{number}: {line.strip()[:80]}")
                record = {"direction": match.group(1)[0]}
                expected = "srcs"
                start = number
                continue
            if expected == "srcs":
                match = SOURCES.match(line)
                if not match:
                    raise Unparsed(f"{path}:{number}: {line.strip()[:80]}")
                nets = []
                for token in match.group(1).split():
                    name = token.partition(":")[2]
                    if not name:
                        raise Unparsed(f"{path}:{number}: source '{token}' has no kind")
                    nets.append(name)
                record["nets"] = nets
                expected = "comment"
            elif expected == "comment":
                match = COMMENT.match(line)
                if not match:
                    raise Unparsed(f"{path}:{number}: {line.strip()[:80]}")
                record["capacity"], record["usage"], record["over"] = map(int, match.groups())
                expected = "bbox"
            else:
                match = BOX.match(line)
                if not match:
                    raise Unparsed(f"{path}:{number}: {line.strip()[:80]}")
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in match.groups()[:4])
                record["box"] = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                record["layer"] = match.group(5)
                markers.append(record)
                expected = None
    if expected is not None:
        raise Unparsed(f"{path}:{start}: marker ends before its bbox line")
    return markers


# ----------------------------------------------------------------------------
# clusters of touching boxes
# ----------------------------------------------------------------------------

def clusters_of(markers):
    parent = list(range(len(markers)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    # Boxes that share only a corner are merged as well.
    order = sorted(range(len(markers)), key=lambda index: markers[index]["box"][0])
    active = []
    for index in order:
        box = markers[index]["box"]
        active = [other for other in active if markers[other]["box"][2] >= box[0]]
        for other in active:
            near = markers[other]["box"]
            if near[1] <= box[3] and box[1] <= near[3]:
                parent[root(other)] = root(index)
        active.append(index)

    groups = defaultdict(list)
    for index in range(len(markers)):
        groups[root(index)].append(markers[index])
    return list(groups.values())


def bounding(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ----------------------------------------------------------------------------
# layout: macros, blockages, core, regions
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.macros = []
        self.blockages = []
        self.regions = []
        self.core = None
        self.masters = {}
        self.nets = {}
        self.instance_nets = defaultdict(list)
        self.blocked = {}


def read_layout(def_path, lef_paths, layout):
    lef = lefdef.Lef()
    for path in lef_paths:
        lef.read(path)
    blocks = {name for name, macro in lef.macros.items()
              if macro["class"] and macro["class"].startswith("BLOCK")}
    units = None
    rows = []
    section = None
    for _, words in lefdef.statements(def_path):
        key = words[0]
        if section is None:
            if key == "UNITS":
                units = int(words[3])
            elif key == "ROW":
                rows.append((int(words[3]), int(words[4]), words[2],
                             int(words[7]) if len(words) > 7 else 1,
                             int(words[9]) if len(words) > 9 else 1,
                             int(words[11]) if len(words) > 11 else 0,
                             int(words[12]) if len(words) > 12 else 0))
            elif key in ("COMPONENTS", "NETS", "BLOCKAGES"):
                section = key
            elif words == ["END", "DESIGN"]:
                break
            continue
        if words == ["END", section]:
            section = None
            continue
        if key != "-":
            continue
        if section == "COMPONENTS":
            read_component(words, layout, lef, blocks, units)
        elif section == "NETS":
            read_net(words, layout)
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT" and "RECT" in words:
            corners, _ = lefdef.points(words, words.index("RECT") + 1)
            (x0, y0), (x1, y1) = corners
            scale = 1000 / units
            layout.blockages.append((round(min(x0, x1) * scale), round(min(y0, y1) * scale),
                                     round(max(x0, x1) * scale), round(max(y0, y1) * scale)))
    if units is None:
        raise lefdef.ParseError(f"{def_path}: no UNITS statement")

    # core from the rows
    # Without the cell LEF the site is unknown, so the row pitch stands in for its size.
    if rows:
        scale = 1000 / units
        heights = sorted({row[1] for row in rows})
        pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)

        def site(row):
            if row[2] in lef.sites:
                return round(lef.sites[row[2]][0] * units), round(lef.sites[row[2]][1] * units)
            return row[5], pitch

        x0 = min(row[0] for row in rows)
        y0 = min(row[1] for row in rows)
        x1 = max(row[0] + (row[3] - 1) * row[5] + site(row)[0] for row in rows)
        y1 = max(row[1] + (row[4] - 1) * row[6] + site(row)[1] for row in rows)
        layout.core = tuple(round(value * scale) for value in (x0, y0, x1, y1))
    return lef


def read_component(words, layout, lef, blocks, units):
    name = lefdef.plain(words[1])
    master = words[2]
    layout.masters[name] = master
    if master not in blocks or "+" not in words:
        return
    for keyword in ("FIXED", "PLACED"):
        if keyword in words:
            corner, position = lefdef.points(words, words.index(keyword) + 1)
            orient = words[position]
            width, height = lefdef.placed_size(orient, lef.macros[master]["size"])
            scale = 1000 / units
            x, y = corner[0][0] * scale, corner[0][1] * scale
            layout.macros.append((name, master, (round(x), round(y),
                                                 round(x + width * 1000), round(y + height * 1000))))
            layout.blocked[name] = lef.blocked_layers(master)
            return


def read_net(words, layout):
    name = lefdef.plain(words[1])
    connections = []
    position = 2
    while position < len(words) and words[position] == "(":
        end = words.index(")", position)
        instance = lefdef.plain(words[position + 1])
        pin = lefdef.plain(words[position + 2])
        connections.append((instance, pin))
        if BUFFER_MASTER.match(layout.masters.get(instance, "")):
            layout.instance_nets[instance].append(name)
        position = end + 1
    layout.nets[name] = connections


def read_regions(path, layout):
    in_boxes = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if line.strip().startswith("boxes"):
                in_boxes = True
                continue
            if not in_boxes or not line.strip():
                continue
            match = REGION_BOX.match(line)
            if not match:
                raise Unparsed(f"{path}:{number}: {line.strip()[:80]}")
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in match.groups()[1:])
            layout.regions.append((match.group(1), (x0, y0, x1, y1)))
    if not layout.regions:
        raise Unparsed(f"{path}: no region boxes")


# ----------------------------------------------------------------------------
# names: buses, and generated nets through their connections
# ----------------------------------------------------------------------------

def bus(name):
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def connection_label(instance, pin, macro_names):
    if instance == "PIN":
        return 0, bus(pin)
    if instance in macro_names:
        return 1, f"{instance}/{bus(pin)}"
    if REGISTER.search(instance):
        return 2, bus(REGISTER.sub("", instance))
    return None


def net_label(name, layout, macro_names, cache):
    if CLOCK_NET.match(name):
        return "(clock tree)"
    if not GENERATED.match(name):
        return bus(name)
    if not layout.nets:
        return "(generated)"
    if name in cache:
        return cache[name]

    # Walk through buffers and hold cells to the first named end.
    seen = {name}
    frontier = [name]
    found = []
    for _ in range(WALK_DEPTH):
        following = []
        for net in frontier:
            for instance, pin in layout.nets.get(net, []):
                label = connection_label(instance, pin, macro_names)
                if label:
                    found.append(label)
                for other in layout.instance_nets.get(instance, []):
                    if other not in seen:
                        seen.add(other)
                        following.append(other)
        if found or not following:
            break
        frontier = following
    cache[name] = min(found)[1] if found else "(unnamed)"
    return cache[name]


# ----------------------------------------------------------------------------
# places
# ----------------------------------------------------------------------------

def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def marker_place(marker, layout):
    box = marker["box"]
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    core = layout.core
    if core and not inside(centre, core):
        side = ("south" if centre[1] < core[1] else "north" if centre[1] > core[3]
                else "west" if centre[0] < core[0] else "east")
        return f"die margin {side}"
    for name, _, macro in layout.macros:
        if inside(centre, macro):
            return f"over {name}"
    for blockage in layout.blockages:
        if inside(centre, blockage):
            return f"channel {blockage[0] / 1000:.1f}-{blockage[2] / 1000:.1f}"
    for name, region in layout.regions:
        if inside(centre, region):
            return f"region {name}"
    if layout.regions:
        return "outside the regions"
    return "core" if core else None


def neighbours(box, layout, reach, over):
    result = []
    for name, _, macro in layout.macros:
        if f"over {name}" in over:
            continue
        gap_x = max(macro[0] - box[2], box[0] - macro[2], 0)
        gap_y = max(macro[1] - box[3], box[1] - macro[3], 0)
        if max(gap_x, gap_y) > reach:
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if macro[0] <= centre[0] <= macro[2]:
            side = "south" if centre[1] < macro[1] else "north" if centre[1] > macro[3] else "on"
        else:
            side = "west" if centre[0] < macro[0] else "east"
        result.append(f"{side} of {name}" if side != "on" else f"on the edge of {name}")
    return result


def open_layers(name, layout, layers, direction):
    blocked = layout.blocked.get(name, set())
    return [layer for layer in layers[direction] if layer not in blocked]


# ----------------------------------------------------------------------------
# table
# ----------------------------------------------------------------------------

def um(value):
    return f"{value / 1000:.2f}"


def layer_directions(lef, span):
    low, _, high = span.partition("-")
    routing = lef.routing if lef else []
    if lef and low in routing and high in routing:
        routing = routing[routing.index(low):routing.index(high) + 1]
    result = {"H": [], "V": []}
    for layer in routing:
        direction = lef.layers[layer]["direction"]
        if direction in ("HORIZONTAL", "VERTICAL"):
            result[direction[0]].append(layer)
    return result


def report(markers, layout, lef, arguments):
    layers = layer_directions(lef, arguments.layers)
    tracks = sum(marker["over"] for marker in markers)
    print(f"congestion_map: {arguments.report}")
    if layout.core:
        print(f"core ({um(layout.core[0])}, {um(layout.core[1])}) - ({um(layout.core[2])}, "
              f"{um(layout.core[3])}), {len(layout.macros)} macros, "
              f"{len(layout.blockages)} placement blockages, {len(layout.regions)} region boxes")
    print(f"markers {len(markers)}, tracks over {tracks}")
    if not markers:
        return
    print()

    # by direction
    print(f"{'dir':<4}{'markers':>8}{'tracks':>8}{'over 2+':>9}   {'commonest capacity:usage':<26}"
          f"{'capacity':<10}layers")
    for direction in ("H", "V"):
        group = [marker for marker in markers if marker["direction"] == direction]
        if not group:
            continue
        pairs = Counter((marker["capacity"], marker["usage"]) for marker in group)
        (capacity, usage), count = pairs.most_common(1)[0]
        low = min(marker["capacity"] for marker in group)
        high = max(marker["capacity"] for marker in group)
        print(f"{direction:<4}{len(group):>8}{sum(m['over'] for m in group):>8}"
              f"{sum(1 for m in group if m['over'] > 1):>9}   "
              f"{f'{capacity}:{usage} ({count})':<26}{f'{low}-{high}':<10}"
              f"{' '.join(layers[direction]) or '-'}")
    print()

    # by place
    places = defaultdict(list)
    for marker in markers:
        places[marker_place(marker, layout)].append(marker)
    if len(places) > 1 or None not in places:
        print(f"{'place':<46}{'H':>5}{'V':>5}{'tracks':>8}{'x0':>9}{'x1':>9}{'y0':>9}{'y1':>9}")
        for place, group in sorted(places.items(), key=lambda item: -sum(m["over"] for m in item[1])):
            box = bounding([marker["box"] for marker in group])
            print(f"{place:<46}{sum(1 for m in group if m['direction'] == 'H'):>5}"
                  f"{sum(1 for m in group if m['direction'] == 'V'):>5}"
                  f"{sum(m['over'] for m in group):>8}"
                  f"{um(box[0]):>9}{um(box[2]):>9}{um(box[1]):>9}{um(box[3]):>9}")
        print()

    # clusters
    groups = []
    for direction in ("H", "V"):
        for layer in sorted({marker["layer"] for marker in markers}):
            subset = [m for m in markers if m["direction"] == direction and m["layer"] == layer]
            groups += clusters_of(subset)
    groups.sort(key=lambda group: (-sum(m["over"] for m in group), -len(group)))
    macro_names = {name for name, _, _ in layout.macros}
    cache = {}
    shown = groups[:arguments.top]
    print(f"{'#':>3} {'dir':<4}{'x0':>8}{'y0':>8}{'x1':>8}{'y1':>8}{'markers':>8}{'tracks':>7}"
          f"  {'worst cap:use':<15}place")
    for number, group in enumerate(shown, 1):
        box = bounding([marker["box"] for marker in group])
        worst = max(group, key=lambda m: (m["over"], m["usage"] - m["capacity"], -m["capacity"]))
        places = Counter(marker_place(marker, layout) for marker in group)
        over = [place for place, _ in places.most_common() if place]
        text = ", ".join(f"{place} {count}" for place, count in places.most_common(3) if place) or "-"
        for place in over[:3]:
            if place.startswith("over "):
                name = place[5:]
                open_text = " ".join(open_layers(name, layout, layers, group[0]["direction"]))
                if open_text:
                    text = text.replace(f"{place} ", f"{place} [open {open_text}] ", 1)
        beside = neighbours(box, layout, arguments.reach * 1000, over)
        if beside:
            text += "; beside " + ", ".join(beside[:3])
        worst_text = f"{worst['capacity']}:{worst['usage']} +{worst['over']}"
        direction = group[0]["direction"]
        if group[0]["layer"] != "-":
            direction += f" {group[0]['layer']}"
        print(f"{number:>3} {direction:<4}{um(box[0]):>8}{um(box[1]):>8}{um(box[2]):>8}{um(box[3]):>8}"
              f"{len(group):>8}{sum(m['over'] for m in group):>7}  "
              f"{worst_text:<15}{text}")
        labels = Counter(net_label(name, layout, macro_names, cache)
                         for name in {net for marker in group for net in marker["nets"]})
        nets = ", ".join(f"{label} {count}" for label, count in labels.most_common(arguments.nets))
        print(f"{'':>8}nets: {nets or '-'}")
    rest = groups[len(shown):]
    if rest:
        print(f"{len(rest)} smaller clusters with {sum(len(g) for g in rest)} markers and "
              f"{sum(m['over'] for g in rest for m in g)} tracks are not listed")
    if layout.nets:
        print("Generated net names are counted under the port, macro pin or register bus that "
              "they reach through buffers.")


# ----------------------------------------------------------------------------
# main
# ----------------------------------------------------------------------------

def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF, to name macros")
    parser.add_argument("--lef", action="append", default=[], help="tech and macro LEFs")
    parser.add_argument("--regions", help="placement region report of the floorplan")
    parser.add_argument("--layers", default="M2-M7", help="routing layers of the design")
    parser.add_argument("--top", type=int, default=12, help="clusters to list")
    parser.add_argument("--nets", type=int, default=3, help="net buses per cluster")
    parser.add_argument("--reach", type=float, default=2.0, help="um to a macro counted as beside")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    if arguments.def_file and not arguments.lef:
        print("congestion_map: FAIL, cannot run: --def needs --lef for the macro sizes")
        return 2
    try:
        markers = read_markers(arguments.report)
        layout = Layout()
        lef = None
        if arguments.def_file:
            lef = read_layout(arguments.def_file, arguments.lef, layout)
        elif arguments.lef:
            lef = lefdef.Lef()
            for path in arguments.lef:
                lef.read(path)
        if arguments.regions:
            read_regions(arguments.regions, layout)
    except (OSError, UnicodeDecodeError) as error:
        print(f"congestion_map: FAIL, cannot read: {error}")
        return 2
    except (Unparsed, lefdef.ParseError, ValueError, IndexError, KeyError) as error:
        print(f"congestion_map: FAIL, unparsed line {error}")
        return 1
    report(markers, layout, lef, arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
