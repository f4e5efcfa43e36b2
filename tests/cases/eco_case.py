#!/usr/bin/env python3
# ============================================================================
# eco_case.py: writes a start DEF and good and faulty ECO results
# ============================================================================

import argparse
from pathlib import Path

CELLS = 200
SITE = 54
ROW = 270


def component(name, master, x, y):
    return f"    - {name} {master} + PLACED ( {x} {y} ) N ;"


def write(path, components):
    lines = ["VERSION 5.8 ;", "DESIGN eco_case ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {CELLS * SITE * 4} {ROW * 40} ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    out = Path(parser.parse_args().out)
    out.mkdir(parents=True, exist_ok=True)

    start = [component(f"cell_{n}", "NAND2xp33_ASAP7_75t_R", (n % 50) * SITE * 4, (n // 50) * ROW)
             for n in range(CELLS)]
    fill = [component(f"FILLER_{n}", "FILLERxp5_ASAP7_75t_R", (n % 50) * SITE * 4 + SITE, 0) for n in range(20)]
    write(out / "start.def", start + fill)

    # One gate added and one resized: within the limits
    good = list(start)
    good[3] = good[3].replace("NAND2xp33", "NAND2x1")
    good.append(component("eco_gate", "AO21x1_ASAP7_75t_R", SITE, ROW * 10))
    write(out / "good.def", good)

    # Three of 200 cells moved, 1.5%
    moved = list(start)
    for n in (5, 6, 7):
        moved[n] = component(f"cell_{n}", "NAND2xp33_ASAP7_75t_R", (n % 50) * SITE * 4 + SITE, 0)
    write(out / "moved.def", moved)

    # 150 gates added
    added = start + [component(f"eco_{n}", "BUFx2_ASAP7_75t_R", n * SITE, ROW * 20) for n in range(150)]
    write(out / "added.def", added)


if __name__ == "__main__":
    main()
