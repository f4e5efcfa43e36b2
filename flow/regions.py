#!/usr/bin/env python3
# ============================================================================
# regions.py: placement regions of gsu, by unit, lane and connectivity
# ============================================================================

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_units  # noqa: E402
import lefdef  # noqa: E402

# Halo kept clear about each macro, in um, as the floorplan's
HALO         = 2.0

# Share of a region's area that its cells may fill, the flow's density
DENSITY      = 0.62
EAST_EDGE_W  = 20.0     # east edge region in the middle band
NORTH_FREE_W = 16.0     # free strip over the centre of the north band

# Units that serve every lane, by region
UNIT_REGION = {
    "input":     "queue",
    "writeback": "queue",
    "tracker":   "tracker",
    "rid_table": "tracker",
    "issue":     "issue",
    "credit":    "issue",
    "matrix":    "issue",
    "csr":       "east_edge",
    "rob":       "east_edge",
}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", help="region script for placement")
    parser.add_argument("--report")
    parser.add_argument("--free", help="list of cells of no region")
    parser.add_argument("--placed", help="placed DEF whose cells are held against the regions")
    return parser.parse_args()


def half(lane):
    return "west" if lane < cell_units.LANES // 2 else "east"


def register_region(unit, lane):
    """Region of a register or macro, or None where it serves both halves."""
    if unit in ("csr", "rob"):
        return UNIT_REGION[unit]
    if lane is not None:
        return half(lane)
    return UNIT_REGION.get(unit)


# ----------------------------------------------------------------------------
# boxes
# ----------------------------------------------------------------------------

class Plan:
    """Bands and columns of the floorplan, found from its macros, in um."""

    def __init__(self, design, lef):
        units = design.units
        core = design.core()
        self.core = tuple(value / units for value in core)
        self.centre_x = (self.core[0] + self.core[2]) / 2
        banks, queues = [], []
        for name, component in design.components.items():
            macro = lef.macros[component["master"]]
            if not macro["class"].startswith("BLOCK") or component["origin"] is None:
                continue
            box = tuple(value / units for value in design.instance_box(name, lef))
            (banks if "regfile" in component["master"] else queues).append(box)
        if len(banks) != cell_units.LANES or len(queues) != 4:
            raise lefdef.ParseError(f"{len(banks)} banks and {len(queues)} queue SRAMs, not 16 and 4")
        banks.sort()
        queues.sort()
        self.bank_bottom = min(box[1] for box in banks)
        self.bank_top = max(box[3] for box in banks)
        self.queue_top = max(box[3] for box in queues)

        # the two abutting banks nearest the centre line
        pairs = [(left, right) for left, right in zip(banks, banks[1:]) if right[0] - left[2] < 1.0]
        if not pairs:
            raise lefdef.ParseError("no abutting banks")
        left, right = min(pairs, key=lambda pair: abs((pair[0][2] + pair[1][0]) / 2 - self.centre_x))
        self.centre_banks = (left[0], right[2])

        # south band between the queue SRAM pairs, and east of the east pair
        self.south_centre = (queues[1][2] + HALO, self.core[1], queues[2][0] - HALO, self.queue_top)
        self.east_south = (queues[3][2], self.core[1], self.core[2], self.queue_top)
        self.middle = (self.queue_top + HALO, self.bank_bottom - HALO)
        self.north = (self.bank_top + HALO, self.core[3])


def boxes(plan, area):
    """Boxes of each region in um, sized from the cells' area at the flow's
    density. A vertical cut through a block crosses about as many of its
    short nets as the block has cells in one column, so the queue, the
    densest block, is laid low and wide along the middle band of the west
    half. The issue loop follows it up to the banks at the centre, and the
    tracker takes the east end of the south band between the queue SRAM
    pairs, so that no large block spans the bank cuts at the centre."""
    core, middle, north, south = plan.core, plan.middle, plan.north, plan.south_centre
    band = middle[1] - middle[0]
    issue_right = round(plan.centre_banks[0], 2)
    issue_left = round(issue_right - max(area.get("issue", 0.0) / DENSITY / band, 20.0), 2)
    queue_left = round(issue_left - area.get("queue", 0.0) / DENSITY / band, 2)
    tracker_left = round(south[2] - area.get("tracker", 0.0) / DENSITY / (south[3] - south[1]), 2)
    if queue_left < core[0]:
        raise ValueError(f"the queue does not fit the middle band ({queue_left} um)")
    edge_left = core[2] - EAST_EDGE_W
    free_left = round(plan.centre_x - NORTH_FREE_W / 2, 2)
    free_right = round(plan.centre_x + NORTH_FREE_W / 2, 2)
    bank_row = (plan.bank_bottom - HALO, north[0])
    return {
        "queue": [(queue_left, middle[0], issue_left, middle[1])],
        "issue": [(issue_left, middle[0], issue_right, middle[1])],
        "tracker": [(tracker_left, south[1], south[2], south[3])],
        "west": [(south[0], south[1], tracker_left, south[3]),
                 (core[0], middle[0], queue_left, middle[1]),
                 (core[0], bank_row[0], plan.centre_x, bank_row[1]),
                 (core[0], north[0], free_left, north[1])],
        "east": [(issue_right, middle[0], edge_left, middle[1]),
                 (plan.centre_x, bank_row[0], core[2], bank_row[1]),
                 (free_right, north[0], core[2], north[1])],
        "east_edge": [plan.east_south, (edge_left, middle[0], core[2], middle[1])],
    }


def free_area(design, lef, region_boxes):
    """Row area of each region less the macros and soft blockages in it."""
    units = design.units
    blocked = []
    for name, component in design.components.items():
        if lef.macros[component["master"]]["class"].startswith("BLOCK") and component["origin"]:
            box = design.instance_box(name, lef)
            blocked.append(tuple(value / units for value in box))
    for blockage in design.blockages:
        if blockage["kind"] == "PLACEMENT":
            blocked.append(tuple(value / units for value in blockage["rect"]))
    areas = {}
    for region, rects in region_boxes.items():
        total = 0.0
        for rect in rects:
            area = (rect[2] - rect[0]) * (rect[3] - rect[1])
            for block in blocked:
                width = min(rect[2], block[2] + HALO) - max(rect[0], block[0] - HALO)
                height = min(rect[3], block[3] + HALO) - max(rect[1], block[1] - HALO)
                if width > 0 and height > 0:
                    area -= width * height
            total += area
        areas[region] = total
    return areas


# ----------------------------------------------------------------------------
# assignment
# ----------------------------------------------------------------------------

def choose(fanin, fanout):
    """Region of a combinational cell from the regions of the registers in its
    fan-in and fan-out.

    Lane-sliced data is the wide side of most logic, so a cell fed from one
    half joins that half even where control from a centre region meets it:
    comparators, address adders and the first levels of a select tree then
    stay with the buses that feed them, and only their narrow results cross.
    Otherwise a cell joins the one region of its fan-in, else the one region
    of its fan-out (the crossbars' select trees, which join their output's
    lane or word), else the one half among its fan-out."""
    halves = {"west", "east"}
    for candidates in (fanin & halves, fanin, fanout, fanout & halves):
        if len(candidates) == 1:
            return next(iter(candidates))
    return None


def assign(netlist):
    """Region of every cell, or None for a free cell.

    See choose() for the combinational cells."""
    region = {}
    for name, kind in netlist.kind.items():
        if kind in ("seq", "macro"):
            region[name] = register_region(netlist.unit[name], netlist.lane[name])

    def region_of_end(name, is_port):
        if is_port:
            lane = cell_units.classify_port(name)
            return {half(lane)} if lane is not None else set()
        value = region.get(name)
        return {value} if value else set()

    fanin, fanout, _, _ = netlist.propagate(region_of_end)
    for name, kind in netlist.kind.items():
        if kind != "comb":
            continue
        region[name] = choose(fanin[name], fanout[name])
    return region


# ----------------------------------------------------------------------------
# outputs
# ----------------------------------------------------------------------------

def write_tcl(path, region_boxes, members):
    rule = "# " + "=" * 76
    lines = [rule, f"# {Path(path).name}: placement regions of gsu, generated by flow/regions.py", rule, "",
             "set block [ord::get_db_block]",
             "set unit [$block getDbUnitsPerMicron]",
             "set by_name [dict create]",
             "foreach inst [$block getInsts] {",
             "    dict set by_name [string map {\\\\ {}} [$inst getName]] $inst",
             "}", "set missing 0"]
    for name, rects in region_boxes.items():
        lines += ["", f"# {name}", f"set region [odb::dbRegion_create $block {name}]"]
        for rect in rects:
            corners = " ".join(f"[expr {{round({value:.3f} * $unit)}}]" for value in rect)
            lines.append(f"odb::dbBox_create $region {corners}")
        lines.append(f"set group [odb::dbGroup_create $region {name}]")
        lines.append("foreach name {")
        lines += [f"    {{{cell}}}" for cell in sorted(members.get(name, []))]
        lines += ["} {",
                  "    if {[dict exists $by_name $name]} {",
                  "        $group addInst [dict get $by_name $name]",
                  "    } else {",
                  "        incr missing",
                  "    }",
                  "}"]
    lines += ["", "puts \"regions: $missing listed cells not in the design\""]
    Path(path).write_text("\n".join(lines) + "\n")


def placed_shares(path, netlist, region, region_boxes):
    """Share of each region's cells that a placement put inside its boxes."""
    placed = lefdef.Def(path)
    units = placed.units
    inside = Counter()
    total = Counter()
    for name, key in region.items():
        if key is None or netlist.kind[name] == "macro":
            continue
        component = placed.components.get(name)
        if component is None or component["origin"] is None:
            continue
        x = component["origin"][0] / units
        y = component["origin"][1] / units
        total[key] += 1
        if any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in region_boxes[key]):
            inside[key] += 1
    lines = [f"  {'region':<10} {'cells':>7} {'inside':>7} {'share':>6}"]
    for key in region_boxes:
        if total[key]:
            lines.append(f"  {key:<10} {total[key]:7d} {inside[key]:7d} {inside[key] / total[key]:6.1%}")
    return lines


def main():
    arguments = parse_arguments()
    netlist, lef = cell_units.read(arguments.def_file, arguments.lef)
    if netlist.unknown:
        raise lefdef.ParseError(f"{len(netlist.unknown)} registers of no unit, such as {netlist.unknown[0]}")
    region = assign(netlist)

    area = {}
    for name, component in netlist.design.components.items():
        size = lef.macros[component["master"]]["size"]
        area[name] = size[0] * size[1]
    members = {}
    counts = Counter()
    for name, value in region.items():
        if netlist.kind[name] == "macro":
            continue
        key = value or "free"
        members.setdefault(key, []).append(name)
        counts[(key, netlist.kind[name])] += 1
    cell_area = {key: sum(area[name] for name in names) for key, names in members.items()}
    region_boxes = boxes(Plan(netlist.design, lef), cell_area)
    room = free_area(netlist.design, lef, region_boxes)

    lines = [f"design {netlist.design.design}: placement regions from {arguments.def_file}", "",
             f"{'region':<10} {'registers':>9} {'logic':>7} {'cell um2':>9} {'room um2':>9} {'density':>8}"]
    for key in list(region_boxes) + ["free"]:
        registers = counts[(key, "seq")]
        logic = counts[(key, "comb")]
        if key in room:
            lines.append(f"{key:<10} {registers:9d} {logic:7d} {cell_area.get(key, 0):9.0f} "
                         f"{room[key]:9.0f} {cell_area.get(key, 0) / room[key]:8.3f}")
        else:
            lines.append(f"{key:<10} {registers:9d} {logic:7d} {cell_area.get(key, 0):9.0f} "
                         f"{'-':>9} {'-':>8}")
    lines += ["", "boxes (um):"]
    for key, rects in region_boxes.items():
        for rect in rects:
            lines.append(f"  {key:<10} " + " ".join(f"{value:7.2f}" for value in rect))
    if arguments.placed:
        lines += ["", f"cells of each region inside its boxes on {arguments.placed}:"]
        lines += placed_shares(arguments.placed, netlist, region, region_boxes)
    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(text)
    print(text)
    if arguments.free:
        Path(arguments.free).write_text("\n".join(sorted(members.get("free", []))) + "\n")
    if arguments.tcl:
        write_tcl(arguments.tcl, region_boxes, {key: names for key, names in members.items() if key != "free"})
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (lefdef.ParseError, OSError, KeyError, ValueError) as error:
        print(f"regions: FAIL, cannot run: {error}")
        sys.exit(2)
