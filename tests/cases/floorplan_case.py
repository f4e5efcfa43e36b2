#!/usr/bin/env python3
# ============================================================================
# floorplan_case.py: writes planned and faulty gsu floorplans
# ============================================================================

import argparse
from pathlib import Path

SITE = 54
ROW = 270
SITES = 4952
ROWS = 496
MARGIN = 1080
ROW_HALO = 2000
QUEUE = (33250, 46800)
BANK = (6080, 16800)
FILL_MASTER = "DFFHQNx3_ASAP7_75t_R"
FILL_SIZE = (1188, 270)
UTILIZATION = 0.46

CORE = (MARGIN, MARGIN, MARGIN + SITES * SITE, MARGIN + ROWS * ROW)
DIE = (0, 0, CORE[2] + MARGIN, CORE[3] + MARGIN)
CENTRE = (CORE[0] + CORE[2]) // 2


def ports():
    north = [("l1_req_valid", 1), ("l1_req_rid", 5), ("l1_req_write", 1), ("l1_req_addr", 42),
             ("l1_req_byte_en", 64), ("l1_req_data", 512), ("l1_req_credit", 1), ("l1_rsp_valid", 1),
             ("l1_rsp_rid", 5), ("l1_rsp_fault", 1), ("l1_rsp_data", 512)]
    south = [("sch_valid", 1), ("sch_ready", 1), ("sch_scatter", 1), ("sch_elem64", 1), ("sch_base", 64),
             ("sch_index", 512), ("sch_mask", 16), ("sch_scale", 2), ("sch_tag", 8), ("sch_data", 512),
             ("wb_valid", 1), ("wb_tag", 8), ("wb_elem_en", 16), ("wb_data", 512)]
    east = [("rob_valid", 1), ("rob_tag", 8), ("rob_fault", 1), ("rob_pending", 16),
            ("axil_awvalid", 1), ("axil_awready", 1), ("axil_awaddr", 12), ("axil_wvalid", 1),
            ("axil_wready", 1), ("axil_wdata", 32), ("axil_wstrb", 4), ("axil_bvalid", 1),
            ("axil_bready", 1), ("axil_bresp", 2), ("axil_arvalid", 1), ("axil_arready", 1),
            ("axil_araddr", 12), ("axil_rvalid", 1), ("axil_rready", 1), ("axil_rdata", 32),
            ("axil_rresp", 2), ("scan_en", 1), ("scan_in", 17), ("scan_out", 17)]
    clocks = [("clk", 1), ("clk_axil", 1), ("rst_n", 1), ("rst_axil_n", 1)]

    def bits(group):
        return [name if width == 1 else f"{name}[{bit}]" for name, width in group for bit in range(width)]
    return bits(north), bits(south), bits(east), bits(clocks)


def macros(faulty):
    placed = []
    south = CORE[1] + 14 * ROW
    for half, base in ((0, CORE[0] + 20000), (1, 2 * CENTRE - (CORE[0] + 20000 + 2 * QUEUE[0] + 16000))):
        west_x = base
        east_x = base + QUEUE[0] + 16000
        placed.append((f"u_op_queue/u_queue_ram_{2 * half}/u_ram", "fakeram7_64x256", west_x, south, "FN"))
        placed.append((f"u_op_queue/u_queue_ram_{2 * half + 1}/u_ram", "fakeram7_64x256", east_x, south, "N"))
    column = (CORE[2] - CORE[0]) // 16
    row_y = CORE[1] + 300 * ROW
    for lane in range(16):
        x = CORE[0] + lane * column + (column - BANK[0]) // 2
        x -= (x - CORE[0]) % SITE
        placed.append((f"u_bank_{lane}/u_ram", "fakeregfile_32x46", x, row_y, "N"))
    if faulty:
        # a turned queue SRAM, and banks 3 and 4 swapped
        name, master, x, y, _ = placed[2]
        placed[2] = (name, master, x, y, "W")
        bank_3, bank_4 = placed[7], placed[8]
        placed[7] = (bank_3[0], bank_3[1], bank_4[2], bank_4[3], bank_3[4])
        placed[8] = (bank_4[0], bank_4[1], bank_3[2], bank_3[3], bank_4[4])
    return placed


def box(macro):
    _, master, x, y, orient = macro
    width, height = QUEUE if master.startswith("fakeram") else BANK
    if orient in ("W", "E"):
        width, height = height, width
    return x, y, x + width, y + height


def rows(placed, faulty):
    halos = []
    for index, macro in enumerate(placed):
        halo = 10000 if faulty and macro[0].startswith("u_bank_9/") else ROW_HALO
        x1, y1, x2, y2 = box(macro)
        halos.append((x1 - halo, y1 - halo, x2 + halo, y2 + halo))
    lines = []
    for row in range(ROWS):
        y = CORE[1] + row * ROW
        blocked = sorted((h[0], h[2]) for h in halos if h[1] < y + ROW and h[3] > y)
        start = CORE[0]
        segments = []
        for low, high in blocked + [(CORE[2], CORE[2])]:
            end = min(low, CORE[2])
            first = start + (-(start - CORE[0])) % SITE
            count = (end - first) // SITE
            if count >= 10:
                segments.append((first, count))
            start = max(start, high)
        orient = "N" if row % 2 == 0 else "FS"
        for part, (x, count) in enumerate(segments):
            lines.append(f"ROW ROW_{row}_{part} asap7sc7p5t {x} {y} {orient} DO {count} BY 1 STEP {SITE} 0 ;")
    return lines


def pin(name, layer, x, y, side):
    if side in ("N", "S"):
        shape = "( -12 -35 ) ( 12 35 )"
    else:
        shape = "( -35 -12 ) ( 35 12 )"
    direction = "OUTPUT" if any(key in name for key in ("ready", "scan_out", "req_", "wb_", "rob_",
                                                           "bvalid", "bresp", "rvalid", "rdata",
                                                           "rresp")) and "credit" not in name else "INPUT"
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + PORT + LAYER {layer} {shape} + PLACED ( {x} {y} ) N ;")


def pins(faulty):
    north, south, east, clocks = ports()
    lines = []
    north_step = min(230, (CORE[2] - CORE[0] - 1000) // len(north))
    south_step = min(160, (CORE[2] - CORE[0] - 600) // len(south))
    for index, name in enumerate(north):
        x = CORE[0] + 500 + index * north_step
        side, y = ("S", 35) if faulty and name == "l1_req_data[0]" else ("N", DIE[3] - 35)
        lines.append(pin(name, "M5", x, y, side))
    for index, name in enumerate(south):
        x = CORE[0] + 300 + index * south_step
        lines.append(pin(name, "M5" if index % 2 == 0 else "M7", x, 35, "S"))
    for index, name in enumerate(east):
        lines.append(pin(name, "M4", DIE[2] - 35, 12000 + index * 480, "E"))
    for index, name in enumerate(clocks):
        y = DIE[3] - 5000 if faulty and name == "clk" else 3000 + index * 1920
        lines.append(pin(name, "M4", DIE[2] - 35, y, "E"))
    return lines


def chains(faulty):
    result = []
    for chain in range(16):
        flops = [f"u_core/chain_{chain}_flop_{k}" for k in range(3)]
        if chain == 0:
            flops += ["u_core_reset_sync/first_stage_n_reg", "u_core_reset_sync/second_stage_n_reg"]
        result.append((chain, "core_clk", flops))
    axil = ["u_csr/flop_0", "u_axil_reset_sync/first_stage_n_reg", "u_axil_reset_sync/second_stage_n_reg"]
    if faulty:
        axil = ["u_csr/flop_0", "u_axil_reset_sync/second_stage_n_reg", "u_axil_reset_sync/first_stage_n_reg"]
        result = result[:15]
    result.append((16, "axil_clk", axil))
    return result


def write(folder, faulty):
    folder.mkdir(parents=True, exist_ok=True)
    rule = "# " + "=" * 76
    kind = "faulty" if faulty else "planned"
    placed = macros(faulty)
    chain_list = chains(faulty)
    if faulty:
        chain_list_axil = chain_list[-1][2]
    flops = [(name, clock) for _, clock, names in chain_list for name in names]
    if faulty:
        flops.append(("u_core/chain_15_flop_0", "core_clk"))

    out = [rule, f"# gsu.def: {kind} gsu floorplan, by floorplan_case.py", rule,
           "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN gsu ;",
           "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[2]} {DIE[3]} ) ;"]
    out += rows(placed, faulty)

    # macros, scan flops, clock cells and area filler
    components = [f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;" for name, master, x, y, orient in placed]
    spot = [CORE[0] + 100 * SITE, CORE[1] + 200 * ROW]
    for index, (name, _) in enumerate(flops):
        components.append(f"    - {name} SDFHx1_ASAP7_75t_R + PLACED ( {spot[0] + (index % 40) * 1350} "
                          f"{spot[1] + (index // 40) * ROW} ) N ;")
    components.append(f"    - u_clock_root BUFx4_ASAP7_75t_R + PLACED ( {CORE[2] - 2000} {CORE[1] + 4 * ROW} ) N ;")
    components.append(f"    - u_axil_gate ICGx1_ASAP7_75t_R + PLACED ( {CORE[2] - 4000} {CORE[1] + 6 * ROW} ) N ;")
    macro_area = sum((box(m)[2] - box(m)[0]) * (box(m)[3] - box(m)[1]) for m in placed)
    core_area = (CORE[2] - CORE[0]) * (CORE[3] - CORE[1])
    fraction = 0.3 if faulty else 1.0
    count = int(fraction * (UTILIZATION * core_area - macro_area) / (FILL_SIZE[0] * FILL_SIZE[1]))
    per_row = (CORE[2] - CORE[0]) // FILL_SIZE[0]
    for index in range(count):
        row, slot = divmod(index, per_row)
        components.append(f"    - fill_{index} {FILL_MASTER} + PLACED ( {CORE[0] + slot * FILL_SIZE[0]} "
                          f"{CORE[1] + (row % ROWS) * ROW} ) N ;")
    out.append(f"COMPONENTS {len(components)} ;")
    out += components
    out.append("END COMPONENTS")

    pin_lines = pins(faulty)
    out.append(f"PINS {len(pin_lines)} ;")
    out += pin_lines
    out.append("END PINS")

    # clock trees and the synchronizers' inputs
    core_flops = [name for name, clock in flops if clock == "core_clk"]
    axil_flops = [name for name, clock in flops if clock == "axil_clk"]
    nets = ["    - clk ( PIN clk ) ( u_clock_root A ) + USE CLOCK ;",
            "    - core_clock_leaf ( u_clock_root Y ) " + " ".join(f"( {n} CLK )" for n in core_flops)
            + " + USE CLOCK ;",
            "    - clk_axil ( PIN clk_axil ) ( u_axil_gate CLK ) + USE CLOCK ;",
            "    - axil_clock_leaf ( u_axil_gate GCLK ) " + " ".join(f"( {n} CLK )" for n in axil_flops)
            + " + USE CLOCK ;",
            "    - rst_n ( PIN rst_n ) ( u_core_reset_sync/first_stage_n_reg D ) + USE SIGNAL ;",
            "    - rst_axil_n ( PIN rst_axil_n ) ( u_axil_reset_sync/first_stage_n_reg D ) + USE SIGNAL ;",
            "    - core_sync ( u_core_reset_sync/first_stage_n_reg QN ) "
            "( u_core_reset_sync/second_stage_n_reg D ) + USE SIGNAL ;",
            "    - axil_sync ( u_axil_reset_sync/first_stage_n_reg QN ) "
            "( u_axil_reset_sync/second_stage_n_reg D ) + USE SIGNAL ;"]
    out.append(f"NETS {len(nets)} ;")
    out += nets
    out.append("END NETS")
    out.append("END DESIGN")
    (folder / "gsu.def").write_text("\n".join(out) + "\n")

    lines = [rule, f"# gsu.chains: chain list of the {kind} floorplan, by floorplan_case.py", rule]
    for index, clock, names in chain_list:
        lines.append(f"chain {index} {clock} scan_in[{index}] scan_out[{index}] inverted {len(names) % 2}")
        lines += names
    (folder / "gsu.chains").write_text("\n".join(lines) + "\n")

    top = "M8" if faulty else "M7"
    (folder / "config.mk").write_text("\n".join([
        rule, f"# config.mk: flow settings of the {kind} floorplan, by floorplan_case.py", rule,
        "export DESIGN_NAME       = gsu", "export PLATFORM          = asap7",
        "export MIN_ROUTING_LAYER = M2", f"export MAX_ROUTING_LAYER = {top}",
        "export MACRO_PLACE_HALO  = 2 2", ""]))


def dense_outline():
    """The derivative's core of 4,480 sites by 592 rows at its 51.4%."""
    global SITES, ROWS, UTILIZATION, CORE, DIE, CENTRE
    SITES, ROWS, UTILIZATION = 4480, 592, 0.514
    CORE = (MARGIN, MARGIN, MARGIN + SITES * SITE, MARGIN + ROWS * ROW)
    DIE = (0, 0, CORE[2] + MARGIN, CORE[3] + MARGIN)
    CENTRE = (CORE[0] + CORE[2]) // 2


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder")
    parser.add_argument("--faulty", action="store_true")
    parser.add_argument("--dense", action="store_true", help="the dense-server derivative's outline")
    arguments = parser.parse_args()
    if arguments.dense:
        dense_outline()
    write(Path(arguments.folder), arguments.faulty)
