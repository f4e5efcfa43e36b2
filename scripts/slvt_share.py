#!/usr/bin/env python3
# ============================================================================
# slvt_share.py: share of SLVT cells in a netlist or DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402

LIMIT_PCT = 25.0
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# physical-only cells carry no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}


def netlist_masters(path):
    with lefdef.open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = set(re.findall(r"\bmodule\s+(\\\S+|\w+)", text))
    masters = Counter()
    for statement in text.split(";"):
        match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)"
                         r"(\s*\[[^\]]*\])?\s*\(", statement, flags=re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        if match.group(1) == "module" or statement.lstrip().startswith("module"):
            continue
        if match.group(1) in modules:
            continue
        masters[match.group(1)] += 1
    if not modules:
        raise lefdef.ParseError(f"{path}: no module")
    return masters


def def_masters(path):
    design = lefdef.Def(path)
    return Counter(component["master"] for component in design.components.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    arguments = parser.parse_args()

    path = arguments.netlist
    masters = def_masters(path) if path.endswith((".def", ".def.gz")) else netlist_masters(path)
    flavors = Counter()
    physical = other = 0
    for master, count in masters.items():
        match = FLAVOR.search(master)
        if not match:
            other += count
        elif PHYSICAL.match(master):
            physical += count
        else:
            flavors[match.group(1)] += count
    cells = sum(flavors.values())
    if cells == 0:
        print(f"slvt_share: FAIL, cannot run: no ASAP7 logic cell in {path}")
        return 2

    share = 100.0 * flavors["SL"] / cells
    print(f"{path}: {cells} logic cells, " + ", ".join(
        f"{name}VT {flavors[name]} ({100.0 * flavors[name] / cells:.1f}%)"
        for name in ("SL", "L", "R", "SRAM") if flavors[name]))
    print(f"not counted: {physical} tap, fill and decap cells, {other} macros and others")
    verdict = "FAIL" if share > arguments.limit else "PASS"
    print(f"slvt_share: {verdict} ({share:.2f}% SLVT, limit {arguments.limit:.0f}%)")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (lefdef.ParseError, OSError) as error:
        print(f"slvt_share: FAIL, cannot run: {error}")
        sys.exit(2)
