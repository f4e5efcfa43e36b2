#!/usr/bin/env python3
# ============================================================================
# layout_case.py: writes reference and build layouts for layout_compare
# ============================================================================

import argparse
from pathlib import Path

import klayout.db as db

SITE = 54
ROW = 270
MARGIN = 540
DEF_UNITS = 1000
DBU = 0.00025
CELL_WIDTH = 3 * SITE
METAL1 = (19, 0)
METAL2 = (20, 0)
REVISIONS = ("base", "eco_b")
VARIANTS = ("equal", "def_moved", "gds_moved")

# Instance, column in sites and row, by revision
PLACEMENT = {
    "base": [("u_issue", 2, 0), ("u_lane_0", 8, 0), ("u_lane_1", 4, 1)],
    "eco_b": [("u_issue", 2, 0), ("u_lane_0", 8, 0), ("u_lane_1", 4, 1), ("u_status", 12, 1)],
}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder that receives one folder per variant")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def write_def(path, placement):
    rule = "# " + "=" * 76
    lines = [rule, "# 6_final.def: test layout written by layout_case.py", rule,
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN layout_case ;", f"UNITS DISTANCE MICRONS {DEF_UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {2 * MARGIN + 20 * SITE} {2 * MARGIN + 2 * ROW} ) ;",
             f"ROW ROW_0 asap7sc7p5t {MARGIN} {MARGIN} N DO 20 BY 1 STEP {SITE} 0 ;",
             f"ROW ROW_1 asap7sc7p5t {MARGIN} {MARGIN + ROW} FS DO 20 BY 1 STEP {SITE} 0 ;",
             f"COMPONENTS {len(placement)} ;"]
    for name, column, row in placement:
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"    - {name} INVx1_ASAP7_75t_R + PLACED ( {MARGIN + column * SITE} {MARGIN + row * ROW} ) "
                     f"{orient} ;")
    lines += ["END COMPONENTS", f"NETS {len(placement) - 1} ;"]
    for (driver, _, _), (load, _, _) in zip(placement, placement[1:]):
        lines.append(f"    - n_{load} ( {driver} Y ) ( {load} A ) + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def write_gds(path, placement, dated, moved=False):
    layout = db.Layout()
    layout.dbu = DBU
    scale = round(1 / (DEF_UNITS * DBU))
    metal1 = layout.layer(*METAL1)
    metal2 = layout.layer(*METAL2)

    # One cell with a rail pair, an input finger and a pin label
    cell = layout.create_cell("INVx1_ASAP7_75t_R")
    width = CELL_WIDTH * scale
    height = ROW * scale
    cell.shapes(metal1).insert(db.Box(0, -36 * scale, width, 36 * scale))
    cell.shapes(metal1).insert(db.Box(0, height - 36 * scale, width, height + 36 * scale))
    cell.shapes(metal1).insert(db.Box(45 * scale, 60 * scale, 63 * scale, 210 * scale))
    cell.shapes(metal1).insert(db.Text("A", db.Trans(54 * scale, 135 * scale)))

    top = layout.create_cell("layout_case")
    for name, column, row in placement:
        x = (MARGIN + column * SITE) * scale
        y = (MARGIN + row * ROW) * scale
        transform = db.Trans(x, y) if row % 2 == 0 else db.Trans(db.Trans.M0, x, y + height)
        top.insert(db.CellInstArray(cell.cell_index(), transform))

    # Two metal2 straps over the rows, one of them moved by a track
    shift = 36 * scale if moved else 0
    top.shapes(metal2).insert(db.Box(MARGIN * scale, (MARGIN + 100) * scale + shift,
                                     (MARGIN + 20 * SITE) * scale, (MARGIN + 118) * scale + shift))
    top.shapes(metal2).insert(db.Box(MARGIN * scale, (MARGIN + ROW + 100) * scale,
                                     (MARGIN + 20 * SITE) * scale, (MARGIN + ROW + 118) * scale))

    # The build is written with dates and the reference without, so that
    # their bytes differ even where their geometry is equal.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = dated
    path.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(path), options)


def one_site(placement):
    """The last instance moved east by one site."""
    name, column, row = placement[-1]
    return placement[:-1] + [(name, column + 1, row)]


def main():
    arguments = parse_arguments()
    out = Path(arguments.out)
    for variant in VARIANTS:
        for side in ("reference", "build"):
            build = side == "build"
            for revision in REVISIONS:
                folder = out / variant / side / revision
                placement = PLACEMENT[revision]
                if build and variant == "def_moved" and revision == "eco_b":
                    write_def(folder / "6_final.def", one_site(placement))
                else:
                    write_def(folder / "6_final.def", placement)
                moved = build and variant == "gds_moved" and revision == "base"
                write_gds(folder / "6_final.gds", placement, dated=build, moved=moved)
    print(f"layout_case: {', '.join(VARIANTS)} written to {out}")


if __name__ == "__main__":
    main()
