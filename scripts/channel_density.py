#!/usr/bin/env python3
# ============================================================================
# channel_density.py: nets crossing each cut against free tracks
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lefdef  # noqa: E402

ADJUSTMENT = {"M2": 1.00, "M3": 0.25, "M4": 0.25, "M5": 0.25, "M6": 0.25, "M7": 0.25}
LIMIT = 0.70


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--step", type=float, default=2.0, help="cut pitch in um")
    parser.add_argument("--layers", default="M2-M7")
    parser.add_argument("--adjust", default=",".join(f"{k}={v}" for k, v in ADJUSTMENT.items()))
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--report")
    parser.add_argument("--unplaced", choices=("fail", "skip"), default="fail",
                        help="skip leaves unplaced cells out of the nets, for the tracks of a floorplan")
    return parser.parse_args()


def layer_range(lef, text):
    first, last = text.split("-")
    names = lef.routing
    return names[names.index(first):names.index(last) + 1]


# ----------------------------------------------------------------------------
# pin positions
# ----------------------------------------------------------------------------

def net_extents(design, lef, skip_unplaced=False):
    cache = {}
    lows_x, highs_x, lows_y, highs_y = [], [], [], []
    for name, net in design.nets.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        xs, ys = [], []
        for instance, pin in net["connections"]:
            if instance == "*":
                continue
            if instance == "PIN":
                point = design.pin_point(pin)
                if point is None:
                    raise lefdef.ParseError(f"pin {pin} is not placed")
            else:
                component = design.components.get(instance)
                if component is None:
                    raise lefdef.ParseError(f"net {name} names unknown instance {instance}")
                if component["origin"] is None:
                    if skip_unplaced:
                        continue
                    raise lefdef.ParseError(f"instance {instance} is not placed")
                master = component["master"]
                if master not in lef.macros:
                    raise lefdef.ParseError(f"no LEF for {master}")
                key = (master, pin, component["orient"])
                if key not in cache:
                    x, y = lef.pin_center(master, pin)
                    size = lef.macros[master]["size"]
                    box = lefdef.place_rect(component["orient"], (0, 0), size, (x, y, x, y))
                    cache[key] = (box[0] * design.units, box[1] * design.units)
                offset = cache[key]
                point = (component["origin"][0] + offset[0], component["origin"][1] + offset[1])
            xs.append(point[0])
            ys.append(point[1])
        if len(xs) < 2:
            continue
        lows_x.append(min(xs))
        highs_x.append(max(xs))
        lows_y.append(min(ys))
        highs_y.append(max(ys))
    return [numpy.array(values) for values in (lows_x, highs_x, lows_y, highs_y)]


# ----------------------------------------------------------------------------
# tracks and what blocks them
# ----------------------------------------------------------------------------

def track_positions(design, lef, layer, axis):
    positions = set()
    for track in design.tracks:
        if track["axis"] == axis and layer in track["layers"]:
            positions.update(track["start"] + k * track["step"] for k in range(track["count"]))
    if not positions:
        raise lefdef.ParseError(f"DEF has no TRACKS {axis} on {layer}")
    return numpy.array(sorted(positions))


def obstacles(design, lef, layers):
    """Per layer: rectangles that take tracks, and the macros among them, in DEF units."""
    result = {layer: [] for layer in layers}
    macros = {layer: [] for layer in layers}
    for name, component in design.components.items():
        master = lef.macros.get(component["master"])
        if master is None:
            raise lefdef.ParseError(f"no LEF for {component['master']}")
        if not master["class"].startswith("BLOCK") or component["origin"] is None:
            continue
        box = design.instance_box(name, lef)
        for layer in lef.blocked_layers(component["master"]) & set(layers):
            result[layer].append(box)
            macros[layer].append(box)
    for shape in design.special:
        if shape["layer"] in result:
            result[shape["layer"]].append(shape["rect"])
    for blockage in design.blockages:
        if blockage["kind"] == "LAYER" and blockage["layer"] in result:
            result[blockage["layer"]].append(blockage["rect"])
    return result, macros


def gap_spans(macros, cut, axis, pitch):
    """Spans blocked where the cut falls in a gap narrower than one track
    pitch between two blocking macros: no wire can pass between them there."""
    spans = []
    for first in macros:
        for second in macros:
            if axis == "Y":
                near, far = first[2], second[0]
                shared = (max(first[1], second[1]), min(first[3], second[3]))
            else:
                near, far = first[3], second[1]
                shared = (max(first[0], second[0]), min(first[2], second[2]))
            if near <= cut <= far and far - near < pitch and shared[0] < shared[1]:
                spans.append(shared)
    return spans


def free_tracks(positions, rects, cut, axis, clearance, gaps):
    """Tracks not under a rectangle that spans the cut, nor in a closed gap."""
    blocked = numpy.zeros(len(positions), dtype=bool)
    for low, high in gaps:
        first = numpy.searchsorted(positions, low - clearance, side="right")
        last = numpy.searchsorted(positions, high + clearance, side="left")
        blocked[first:last] = True
    for rect in rects:
        if axis == "Y":
            if not rect[0] < cut < rect[2]:
                continue
            low, high = rect[1], rect[3]
        else:
            if not rect[1] < cut < rect[3]:
                continue
            low, high = rect[0], rect[2]
        first = numpy.searchsorted(positions, low - clearance, side="right")
        last = numpy.searchsorted(positions, high + clearance, side="left")
        blocked[first:last] = True
    return int(len(positions) - blocked.sum())


# ----------------------------------------------------------------------------
# cuts
# ----------------------------------------------------------------------------

def scan_cuts(design, lef, layers, adjust, lows, highs, span, step, axis, blocks, macros):
    tracks = {layer: track_positions(design, lef, layer, axis) for layer in layers}
    pitches = {layer: round(lef.layers[layer]["pitch"] * design.units) for layer in layers}
    clearance = {layer: round((lef.layers[layer]["width"] / 2 + (lef.layers[layer]["spacing"] or 0))
                              * design.units) for layer in layers}
    pitch = round(step * design.units)
    cuts = list(range(span[0] + pitch, span[1], pitch))
    centre = (span[0] + span[1]) // 2
    if centre not in cuts:
        cuts.append(centre)
    rows = []
    for cut in sorted(cuts):
        density = int(numpy.count_nonzero((lows < cut) & (highs > cut)))
        free = {layer: free_tracks(tracks[layer], blocks[layer], cut, axis, clearance[layer],
                                   gap_spans(macros[layer], cut, axis, pitches[layer]))
                for layer in layers}
        capacity = sum(int(free[layer] * (1 - adjust.get(layer, 0.0))) for layer in layers)
        ratio = density / capacity if capacity else float("inf") if density else 0.0
        rows.append({"cut": cut, "density": density, "free": free,
                     "capacity": capacity, "ratio": ratio, "centre": cut == centre})
    return rows


def table(design, rows, layers, title):
    lines = [title,
             f"{'cut um':>9} {'nets':>6} " + " ".join(f"{layer:>6}" for layer in layers)
             + f" {'usable':>7} {'ratio':>6}"]
    for row in rows:
        mark = " centre" if row["centre"] else ""
        lines.append(f"{design.um(row['cut']):9.2f} {row['density']:6d} "
                     + " ".join(f"{row['free'][layer]:6d}" for layer in layers)
                     + f" {row['capacity']:7d} {row['ratio']:6.3f}{mark}")
    return lines


def main():
    arguments = parse_arguments()
    lef = lefdef.Lef()
    for path in arguments.lef:
        lef.read(path)
    design = lefdef.Def(arguments.def_file)
    layers = layer_range(lef, arguments.layers)
    adjust = {item.split("=")[0]: float(item.split("=")[1]) for item in arguments.adjust.split(",")}
    horizontal = [layer for layer in layers if lef.layers[layer]["direction"] == "HORIZONTAL"]
    vertical = [layer for layer in layers if lef.layers[layer]["direction"] == "VERTICAL"]
    low_x, high_x, low_y, high_y = net_extents(design, lef, arguments.unplaced == "skip")
    if len(low_x) == 0:
        raise lefdef.ParseError("no signal net with two placed pins")
    core = design.core()
    blocks, macros = obstacles(design, lef, layers)

    # vertical cuts use horizontal tracks, and the reverse
    columns = scan_cuts(design, lef, horizontal, adjust, low_x, high_x, (core[0], core[2]),
                        arguments.step, "Y", blocks, macros)
    bands = scan_cuts(design, lef, vertical, adjust, low_y, high_y, (core[1], core[3]),
                      arguments.step, "X", blocks, macros)

    lines = [f"design {design.design}: {len(low_x)} signal nets, core "
             f"{design.um(core[2] - core[0]):.2f} x {design.um(core[3] - core[1]):.2f} um",
             "adjustment " + " ".join(f"{layer}={adjust.get(layer, 0.0)}" for layer in layers)
             + f", limit {arguments.limit:.2f}", ""]
    lines += table(design, columns, horizontal, "vertical cuts (x), horizontal tracks") + [""]
    lines += table(design, bands, vertical, "horizontal cuts (y), vertical tracks") + [""]

    failed = False
    for label, rows in (("vertical", columns), ("horizontal", bands)):
        worst = max(rows, key=lambda row: row["ratio"])
        centre = next(row for row in rows if row["centre"])
        verdict = "FAIL" if worst["ratio"] > arguments.limit else "ok"
        failed |= verdict == "FAIL"
        lines.append(f"worst {label} cut at {design.um(worst['cut']):.2f} um: {worst['density']} nets, "
                     f"{worst['capacity']} usable tracks, ratio {worst['ratio']:.3f} ({verdict}); "
                     f"centre {centre['density']} / {centre['capacity']} = {centre['ratio']:.3f}")
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(lines) + "\n")
        print("\n".join(lines[:2] + lines[-2:]))
    else:
        print("\n".join(lines))
    print(f"channel_density: {'FAIL' if failed else 'PASS'} (limit {arguments.limit:.2f})")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (lefdef.ParseError, OSError, KeyError, ValueError) as error:
        print(f"channel_density: FAIL, cannot run: {error}")
        sys.exit(2)
