#!/usr/bin/env python3
# ============================================================================
# channel_case.py: writes the channel-density test layouts
# ============================================================================

import argparse

UNITS = 1000
SITE_WIDTH = 54
ROW_HEIGHT = 270
ROWS = 64
SITES = 640
MARGIN = 540
BUFFER_WIDTH = 324
BANK_WIDTH = 6080
GAP_NETS = 200


def tracks():
    # same offsets and pitches as the kit's track script
    lines = []
    for layer, x_offset, x_pitch, y_offset, y_pitch in (
            ("M7", 16, 64, 16, 64), ("M6", 12, 48, 16, 64), ("M5", 12, 48, 12, 48),
            ("M4", 9, 36, 12, 48), ("M3", 9, 36, 9, 36)):
        lines.append((layer, "X", x_offset, x_pitch))
        lines.append((layer, "Y", y_offset, y_pitch))
    lines.append(("M2", "X", 9, 36))
    for offset in (45, 81, 117, 153, 189, 225, 270):
        lines.append(("M2", "Y", offset, 270))
    lines.append(("M1", "X", 9, 36))
    lines.append(("M1", "Y", 9, 36))
    return lines


def write(path, nets, title, banks=(MARGIN + 300 * SITE_WIDTH,)):
    die_x = 2 * MARGIN + SITES * SITE_WIDTH
    die_y = 2 * MARGIN + ROWS * ROW_HEIGHT
    rule = "# " + "=" * 76
    out = [rule, f"# {path}: {title}, by channel_case.py", rule,
           "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
           "DESIGN channel_case ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
           f"DIEAREA ( 0 0 ) ( {die_x} {die_y} ) ;"]
    for row in range(ROWS):
        orient = "N" if row % 2 == 0 else "FS"
        out.append(f"ROW ROW_{row} asap7sc7p5t {MARGIN} {MARGIN + row * ROW_HEIGHT} {orient} "
                   f"DO {SITES} BY 1 STEP {SITE_WIDTH} 0 ;")
    for layer, axis, offset, pitch in tracks():
        extent = die_x if axis == "X" else die_y
        out.append(f"TRACKS {axis} {offset} DO {(extent - offset) // pitch + 1} STEP {pitch} LAYER {layer} ;")

    # register-file banks in the middle, and buffers on both sides
    names = ["u_bank"] if len(banks) == 1 else [f"u_bank_{index}" for index in range(len(banks))]
    cells = [f"    - {name} fakeregfile_32x46 + FIXED ( {x} {MARGIN} ) N ;" for name, x in zip(names, banks)]
    per_row = (nets + ROWS - 1) // ROWS
    for index in range(nets):
        row, slot = divmod(index, per_row)
        y = MARGIN + row * ROW_HEIGHT
        orient = "N" if row % 2 == 0 else "FS"
        west = MARGIN + slot * 6 * SITE_WIDTH
        east = MARGIN + (SITES - 6 - slot * 6) * SITE_WIDTH
        cells.append(f"    - west_{index} BUFx2_ASAP7_75t_R + PLACED ( {west} {y} ) {orient} ;")
        cells.append(f"    - east_{index} BUFx2_ASAP7_75t_R + PLACED ( {east} {y} ) {orient} ;")
    out.append(f"COMPONENTS {len(cells)} ;")
    out += cells
    out.append("END COMPONENTS")
    out.append("PINS 0 ;")
    out.append("END PINS")

    # power grid: rails on M1 and M2, straps on M5 and M6
    out.append("SPECIALNETS 2 ;")
    for net, first in (("VDD", 1), ("VSS", 0)):
        shapes = []
        for row in range(first, ROWS + 1, 2):
            y = MARGIN + row * ROW_HEIGHT
            for layer in ("M1", "M2"):
                shapes.append(f"{layer} 18 + SHAPE FOLLOWPIN ( {MARGIN} {y} ) ( {die_x - MARGIN} * )")
        shift = 0 if net == "VDD" else 2700
        for x in range(MARGIN + 300 + shift, die_x - MARGIN, 5400):
            shapes.append(f"M5 120 + SHAPE STRIPE ( {x} {MARGIN} ) ( * {die_y - MARGIN} )")
        for y in range(MARGIN + 513 + shift, die_y - MARGIN, 5400):
            shapes.append(f"M6 288 + SHAPE STRIPE ( {MARGIN} {y} ) ( {die_x - MARGIN} * )")
        use = "POWER" if net == "VDD" else "GROUND"
        out.append(f"    - {net} ( * {net} ) + USE {use}")
        out.append("      + ROUTED " + "\n      NEW ".join(shapes) + " ;")
    out.append("END SPECIALNETS")

    out.append(f"NETS {nets} ;")
    for index in range(nets):
        out.append(f"    - link_{index} ( west_{index} Y ) ( east_{index} A ) + USE SIGNAL ;")
    out.append("END NETS")
    out.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--crowded", default="channel_crowded.def")
    parser.add_argument("--sparse", default="channel_sparse.def")
    parser.add_argument("--gap", default="channel_gap.def")
    parser.add_argument("--open-gap", default="channel_open_gap.def")
    arguments = parser.parse_args()
    write(arguments.crowded, 520, "520 nets across the cut")
    write(arguments.sparse, 120, "120 nets across the cut")

    # two banks about the centre cut, 20 nm apart (closed) and 2.16 um apart (open)
    centre = MARGIN + SITES * SITE_WIDTH // 2
    write(arguments.gap, GAP_NETS, f"{GAP_NETS} nets across a 20 nm gap between banks",
          banks=(centre - 10 - BANK_WIDTH, centre + 10))
    write(arguments.open_gap, GAP_NETS, f"{GAP_NETS} nets across a 2.16 um gap between banks",
          banks=(centre - 1080 - BANK_WIDTH, centre + 1080))
