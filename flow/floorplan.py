# ============================================================================
# floorplan.py: outline, macro places and pins of gsu
# ============================================================================

import argparse
import math
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# ----------------------------------------------------------------------------
# Plan figures
# ----------------------------------------------------------------------------

LANES        = 16
SITE_WIDTH   = 0.054
ROW_HEIGHT   = 0.270
CORE_MARGIN  = 2.16     # die edge to core, room for the pins
NORTH_BAND   = 0.30     # share of the core height above the lane banks
PIN_LENGTH   = 0.30
MACRO_GRID   = 2.16     # rows (0.27) and M4 tracks (0.048) meet, so macro pins lie on tracks
EDGE_END     = 3.0      # free length at each end of an edge

VERTICAL_PINS   = ("M5", "M7")
HORIZONTAL_PINS = ("M4", "M6")
LAYER_WIDTH     = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}

QUEUE_MASTER = "fakeram7_64x256"
BANK_MASTER  = "fakeregfile_32x46"


def instance(name):
    """A pattern for the macro instance itself or any cell below it."""
    return r"(^|[./])%s([./]|$)" % name


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


# ----------------------------------------------------------------------------
# Netlist and LEF
# ----------------------------------------------------------------------------

def lef_sizes():
    sizes = {}
    for name in os.listdir(os.path.join(PLATFORM, "lef")):
        if not name.endswith(".lef"):
            continue
        text = open(os.path.join(PLATFORM, "lef", name)).read()
        for macro, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[macro] = (float(width), float(height))
    return sizes


def read_netlist(path):
    text = open(path).read()
    top = re.search(r"^module\s+gsu\s*\((.*?)^endmodule", text, re.S | re.M).group(0)
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", top, re.M):
        span = (int(lsb), int(msb)) if msb else None
        ports.append((direction, name, span))
    cells = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", top, re.M)
    return ports, [(master, name.lstrip("\\")) for master, name in cells
                   if master not in ("module", "input", "output", "wire", "assign")]


def scan_twin(master):
    """A plain flop is counted at the size of the scan flop that replaces it."""
    found = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if found:
        return "SDFHx%s_ASAP7_75t_%s" % found.groups()
    return master


def bits(ports, name):
    for direction, port, span in ports:
        if port == name:
            if span is None:
                return [name]
            low, high = sorted(span)
            return ["%s[%d]" % (name, i) for i in range(low, high + 1)]
    raise SystemExit("floorplan: port %s is not in the netlist" % name)


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

def areas(cells, sizes):
    cell_area = 0.0
    macro_area = 0.0
    for master, name in cells:
        master = scan_twin(master)
        if master not in sizes:
            raise SystemExit("floorplan: no LEF size for %s" % master)
        width, height = sizes[master]
        if master in (QUEUE_MASTER, BANK_MASTER):
            macro_area += width * height
        else:
            cell_area += width * height
    return cell_area, macro_area


def sized_core(area, utilization, aspect):
    """Core from the starting utilization and the aspect ratio."""
    height = snap(math.sqrt(area / utilization / aspect), 2 * ROW_HEIGHT)
    width = snap(height * aspect, SITE_WIDTH)
    return width, height


def slot_core(die_area, aspect):
    """Largest core whose die, on the site and row grids, fits the slot."""
    height = snap_down(math.sqrt(die_area / aspect) - 2 * CORE_MARGIN, 2 * ROW_HEIGHT)
    while True:
        die_h = height + 2 * CORE_MARGIN
        die_w = snap_down(die_h * aspect, SITE_WIDTH)
        if die_w * die_h <= die_area:
            return snap(die_w - 2 * CORE_MARGIN, SITE_WIDTH), height
        height = round(height - 2 * ROW_HEIGHT, 4)


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def macro_places(cells, sizes, x0, y0, width, height, queue_gap, queue_edge):
    queue_w, queue_h = sizes[QUEUE_MASTER]
    bank_w, bank_h = sizes[BANK_MASTER]
    places = []
    channels = []

    # queue SRAMs: one facing pair per half on the south edge, pins in the
    # channel, towards the outer edges, since most wires cross the middle.
    # The west pair is flush with the core, so that SRAM 1 ends west of the
    # wiring between lanes 4 and 5; the east pair stays clear of the clock
    # pins at the south end of the east edge.
    half = width / 2
    for side in range(2):
        pair = 2 * queue_w + queue_gap[side]
        left = x0 + queue_edge[0] if side == 0 else x0 + width - queue_edge[1] - pair
        west = snap_down(left, SITE_WIDTH)
        east = snap(west + queue_w + queue_gap[side], SITE_WIDTH)
        places.append((QUEUE_MASTER, instance("u_queue_ram_%d" % (2 * side)), west, y0, "MY",
                       "lanes %d-%d index, pins east" % (8 * side, 8 * side + 7)))
        places.append((QUEUE_MASTER, instance("u_queue_ram_%d" % (2 * side + 1)), east, y0, "R0",
                       "lanes %d-%d data, pins west" % (8 * side, 8 * side + 7)))
        channels.append((west + queue_w, y0, east, y0 + queue_h))

    # lane banks: one per lane column, pins towards the column's own logic
    column = width / LANES
    if bank_w + 2 * 2.0 > column:
        raise SystemExit("floorplan: a lane column of %.2f um holds no bank" % column)
    bank_y = snap_down(y0 + height * (1 - NORTH_BAND) - bank_h, MACRO_GRID)
    for lane in range(LANES):
        if lane % 2 == 0:
            x = snap(x0 + lane * column, SITE_WIDTH)
            orientation, facing = "MY", "east"
        else:
            x = snap_down(x0 + (lane + 1) * column - bank_w, SITE_WIDTH)
            orientation, facing = "R0", "west"
        places.append((BANK_MASTER, instance("u_bank_%d" % lane), x, bank_y, orientation,
                       "lane %d, pins %s" % (lane, facing)))

    names = [name for master, name in cells if master in (QUEUE_MASTER, BANK_MASTER)]
    for master, pattern, *rest in places:
        found = [name for name in names if re.search(pattern, name)]
        if len(found) != 1:
            raise SystemExit("floorplan: %s matches %d macros" % (pattern, len(found)))
    if len(names) != len(places):
        raise SystemExit("floorplan: %d macros, %d places" % (len(names), len(places)))
    return places, channels, bank_y


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def spread(names, start, end):
    step = (end - start) / len(names)
    return [(name, start + (i + 0.5) * step) for i, name in enumerate(names)]


def interleave(*groups):
    return [name for row in zip(*groups) for name in row]


def word(ports, name, lane, size=32):
    return bits(ports, name)[lane * size:(lane + 1) * size]


def pin_order(ports):
    north = []
    for lane in range(LANES):
        north += word(ports, "l1_req_byte_en", lane, 4)
        north += interleave(word(ports, "l1_req_data", lane), word(ports, "l1_rsp_data", lane))
        if lane == LANES // 2 - 1:
            for name in ("l1_req_valid", "l1_req_write", "l1_req_rid", "l1_req_addr",
                         "l1_req_credit", "l1_rsp_valid", "l1_rsp_fault", "l1_rsp_rid"):
                north += bits(ports, name)

    south = []
    for lane in range(LANES):
        south += interleave(word(ports, "sch_index", lane), word(ports, "sch_data", lane),
                            word(ports, "wb_data", lane))
        if lane == LANES // 2 - 1:
            for name in ("sch_valid", "sch_ready", "sch_scatter", "sch_elem64", "sch_scale",
                         "sch_tag", "sch_mask", "sch_base", "wb_valid", "wb_tag", "wb_elem_en"):
                south += bits(ports, name)

    clocks = ["clk", "rst_n", "clk_axil", "rst_axil_n"]
    east = []
    for name in ("rob_valid", "rob_tag", "rob_fault", "rob_pending"):
        east += bits(ports, name)
    for direction, name, span in ports:
        if name.startswith("axil_"):
            east += bits(ports, name)
    for name in ("scan_en", "scan_in", "scan_out"):
        east += bits(ports, name)

    placed = set(north + south + clocks + east)
    every = {bit for direction, name, span in ports for bit in bits(ports, name)}
    if placed != every or len(placed) != len(north + south + clocks + east):
        raise SystemExit("floorplan: pins left out or doubled: %s"
                         % sorted(every.symmetric_difference(placed))[:8])
    return north, south, clocks, east


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_pins(out, ports, die_w, die_h, x0, y0, width, height):
    north, south, clocks, east = pin_order(ports)
    lines = []

    def emit(title, placed, edge, layers):
        lines.append("")
        lines.append("# %s" % title)
        for i, (name, position) in enumerate(placed):
            layer = layers[i % 2]
            thick = LAYER_WIDTH[layer]
            if edge in ("north", "south"):
                y = die_h if edge == "north" else 0.0
                location, size = (position, y), (thick, PIN_LENGTH)
            else:
                location, size = (die_w, position), (PIN_LENGTH, thick)
            lines.append("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} "
                         "-pin_size {%.3f %.3f} -force_to_die_boundary"
                         % (name, layer, location[0], location[1], size[0], size[1]))

    emit("north edge, L1 data cache, words in lane order",
         spread(north, EDGE_END, die_w - EDGE_END), "north", VERTICAL_PINS)
    emit("south edge, scheduler and writeback, words in lane order",
         spread(south, EDGE_END, die_w - EDGE_END), "south", VERTICAL_PINS)
    emit("east edge, south end, clocks and resets",
         spread(clocks, y0, y0 + 4.0), "east", HORIZONTAL_PINS)
    emit("east edge, reorder buffer, AXI4-Lite and scan",
         spread(east, y0 + 6.0, y0 + 0.75 * height), "east", HORIZONTAL_PINS)
    with open(os.path.join(out, "pins.tcl"), "w") as handle:
        handle.write(BANNER % ("pins.tcl", "pin places of gsu"))
        handle.write("\n".join(lines) + "\n")


BANNER = ("# " + "=" * 76 + "\n# %s: %s, generated by flow/floorplan.py\n# " + "=" * 76 + "\n")


def write_macros(out, places, channels):
    lines = [BANNER % ("macros.tcl", "macro places of gsu"), ""]
    lines.append("proc find_macro {master pattern} {")
    lines.append("    set found {}")
    lines.append("    foreach inst [[ord::get_db_block] getInsts] {")
    lines.append("        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {")
    lines.append("            lappend found $inst")
    lines.append("        }")
    lines.append("    }")
    lines.append("    if {[llength $found] != 1} {")
    lines.append("        error \"$pattern of $master matches [llength $found] instances\"")
    lines.append("    }")
    lines.append("    return [lindex $found 0]")
    lines.append("}")
    for master, pattern, x, y, orientation, note in places:
        lines.append("")
        lines.append("# %s" % note)
        lines.append("set macro [find_macro %s {%s}]" % (master, pattern))
        lines.append("place_macro -macro_name [$macro getName] -location {%.3f %.3f} "
                     "-orientation %s -exact" % (x, y, orientation))
        lines.append("$macro setPlacementStatus FIRM")

    # Cells in a pair's channel add nets to the SRAM pins that must leave it,
    # and the channel overflowed at 2,095 nets for 1,579 tracks.
    lines.append("")
    lines.append("set block [ord::get_db_block]")
    lines.append("set unit [$block getDbUnitsPerMicron]")
    for x1, y1, x2, y2 in channels:
        lines.append("")
        lines.append("# queue SRAM pin channel, kept clear by global placement")
        lines.append("set blockage [odb::dbBlockage_create $block [expr {round(%.3f * $unit)}] "
                     "[expr {round(%.3f * $unit)}] [expr {round(%.3f * $unit)}] [expr {round(%.3f * $unit)}]]"
                     % (x1, y1, x2, y2))
        lines.append("$blockage setSoft")
    with open(os.path.join(out, "macros.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--aspect", type=float, default=2.0, help="width over height")
    parser.add_argument("--utilization", type=float, default=0.46,
                        help="starting utilization that sizes the core")
    parser.add_argument("--die-area", type=float, default=None,
                        help="slot in um2: the largest die of the aspect ratio within it, instead of a utilization")
    parser.add_argument("--queue-gap", type=float, nargs=2, default=(19.0, 19.0),
                        help="pin channel between the SRAMs of the west pair and of the east pair")
    parser.add_argument("--queue-edge", type=float, nargs=2, default=(0.0, 8.0),
                        help="core edge to the west pair and to the east pair")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    sizes = lef_sizes()
    ports, cells = read_netlist(args.netlist)
    cell_area, macro_area = areas(cells, sizes)
    if args.die_area:
        width, height = slot_core(args.die_area, args.aspect)
    else:
        width, height = sized_core(cell_area + macro_area, args.utilization, args.aspect)
    utilization = (cell_area + macro_area) / (width * height)
    x0 = y0 = CORE_MARGIN
    die_w = snap(width + 2 * CORE_MARGIN, SITE_WIDTH)
    die_h = snap(height + 2 * CORE_MARGIN, ROW_HEIGHT)
    places, channels, bank_y = macro_places(cells, sizes, x0, y0, width, height,
                                            args.queue_gap, args.queue_edge)

    with open(os.path.join(args.out, "outline.mk"), "w") as handle:
        handle.write(BANNER % ("outline.mk", "outline of gsu") + "\n")
        handle.write("# cells %.0f um2 with scan flops, macros %.0f um2, utilization %.2f\n"
                     % (cell_area, macro_area, args.utilization if not args.die_area else utilization))
        handle.write("export DIE_AREA  = 0 0 %.3f %.3f\n" % (die_w, die_h))
        handle.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n"
                     % (x0, y0, x0 + width, y0 + height))
    write_macros(args.out, places, channels)
    write_pins(args.out, ports, die_w, die_h, x0, y0, width, height)
    print("floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, banks at y %.2f"
          % (cell_area, macro_area, width, height, bank_y))


if __name__ == "__main__":
    main()
