#!/usr/bin/env python3
# ============================================================================
# layout_compare.py: a rebuilt layout against the released one
# ============================================================================

import argparse
import hashlib
import itertools
import mmap
import re
import sys
import time
from collections import Counter
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    db = None

REVISIONS = ("base", "eco_b")
DEF_NAME = "6_final.def"
GDS_NAME = "6_final.gds"
SECTION_COUNT = re.compile(rb"^(COMPONENTS|PINS|NETS|SPECIALNETS) (\d+) ;", re.M)
SHOWN = 100


class CannotRun(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="results folder of the released build")
    parser.add_argument("--build", required=True, help="results folder of the new build")
    parser.add_argument("--revisions", nargs="+", default=list(REVISIONS))
    parser.add_argument("--tile", type=float, default=20.0, help="XOR tile edge in um")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--report")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_summary(path):
    with open(path, "rb") as handle:
        digest = hashlib.file_digest(handle, "sha256").hexdigest()
        if handle.seek(0, 2) == 0:
            return digest, {}
        with mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as text:
            counts = {match[1].decode(): int(match[2]) for match in SECTION_COUNT.finditer(text)}
    return digest, counts


def first_difference(reference, build):
    with open(reference, "rb") as old, open(build, "rb") as new:
        for number, (before, after) in enumerate(itertools.zip_longest(old, new), start=1):
            if before != after:
                return number, before, after
    return None


def shown(line):
    if line is None:
        return "(end of file)"
    text = line.decode(errors="replace").rstrip()
    return text if len(text) <= SHOWN else text[:SHOWN] + " ..."


def compare_def(reference, build, lines):
    failures = []
    reference_digest, reference_counts = def_summary(reference)
    build_digest, build_counts = def_summary(build)
    for side, digest, counts in (("reference", reference_digest, reference_counts),
                                 ("build", build_digest, build_counts)):
        sizes = "  ".join(f"{name.lower()} {count}" for name, count in counts.items())
        lines.append(f"  def {side:<9} sha256 {digest}  {sizes}")
    if reference_digest == build_digest:
        lines.append("  def equal")
        return failures

    difference = first_difference(reference, build)
    number, before, after = difference if difference else (0, None, None)
    lines.append(f"  def DIFFERS from line {number}")
    lines.append(f"    reference: {shown(before)}")
    lines.append(f"    build:     {shown(after)}")
    failures.append(f"DEF differs from line {number}")
    for name in sorted(set(reference_counts) | set(build_counts)):
        if reference_counts.get(name) != build_counts.get(name):
            failures.append(f"DEF {name} {reference_counts.get(name)} against {build_counts.get(name)}")
    return failures


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    return layout


def layer_table(layout):
    table = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        table[(info.layer, info.datatype)] = index
    return table


def labels_by_cell(layout, table):
    """Each cell's own labels, layer by layer."""
    labels = {}
    for cell in layout.each_cell():
        for key, index in table.items():
            texts = [(shape.text_string, shape.text_pos.x, shape.text_pos.y)
                     for shape in cell.shapes(index).each(db.Shapes.STexts)]
            if texts:
                labels[(cell.name, key)] = Counter(texts)
    return labels


def xor_counts(reference, build, keys, tile, threads):
    """Flat XOR polygons of the top cells, layer by layer."""
    processor = db.TilingProcessor()
    processor.dbu = reference.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    outputs = []
    statements = []
    for number, key in enumerate(keys):
        processor.input(f"a{number}", reference.top_cell().begin_shapes_rec(reference.layer(*key)))
        processor.input(f"b{number}", build.top_cell().begin_shapes_rec(build.layer(*key)))
        outputs.append(db.Region())
        processor.output(f"x{number}", outputs[-1])
        statements.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(statements))
    processor.execute("layout_compare XOR")
    return [output.count() for output in outputs]


def shape_count(layout, key):
    return db.Region(layout.top_cell().begin_shapes_rec(layout.layer(*key))).count()


def compare_gds(reference_path, build_path, arguments, lines):
    failures = []
    reference = read_layout(reference_path)
    build = read_layout(build_path)

    # Top cells and units
    reference_tops = sorted(cell.name for cell in reference.top_cells())
    build_tops = sorted(cell.name for cell in build.top_cells())
    lines.append(f"  gds top cells: reference {' '.join(reference_tops)}, build {' '.join(build_tops)}")
    if reference_tops != build_tops:
        failures.append(f"top cells {reference_tops} against {build_tops}")
    if len(reference_tops) != 1 or len(build_tops) != 1:
        failures.append("each GDS must have exactly one top cell")
        return failures
    if abs(reference.dbu - build.dbu) > 1e-12:
        failures.append(f"database unit {reference.dbu} um against {build.dbu} um")
        return failures

    # Layers present in either file
    reference_layers = layer_table(reference)
    build_layers = layer_table(build)
    keys = sorted(set(reference_layers) | set(build_layers))
    only_reference = [key for key in keys if key not in build_layers]
    only_build = [key for key in keys if key not in reference_layers]
    if only_reference:
        failures.append("layers missing from the build: " + " ".join(f"{l}/{d}" for l, d in only_reference))
    if only_build:
        failures.append("layers missing from the reference: " + " ".join(f"{l}/{d}" for l, d in only_build))

    # Labels, cell by cell. A moved instance is caught by the XOR, because
    # every cell that carries labels also carries polygons.
    reference_labels = labels_by_cell(reference, reference_layers)
    build_labels = labels_by_cell(build, build_layers)
    label_differences = Counter()
    for cell_key in set(reference_labels) | set(build_labels):
        old = reference_labels.get(cell_key, Counter())
        new = build_labels.get(cell_key, Counter())
        label_differences[cell_key] = sum(((old - new) + (new - old)).values())
    label_differences = +label_differences

    # Shape counts and XOR
    started = time.monotonic()
    counts = xor_counts(reference, build, keys, arguments.tile, arguments.threads)
    elapsed = time.monotonic() - started
    lines.append(f"  gds XOR of {len(keys)} layers in {elapsed:.1f} s "
                 f"({arguments.threads} threads, {arguments.tile:g} um tiles)")
    lines.append(f"    {'layer':<9} {'reference':>10} {'build':>10} {'xor':>8} {'labels':>7}")
    differing = []
    for key, count in zip(keys, counts):
        labels = sum(number for (cell, layer), number in label_differences.items() if layer == key)
        name = f"{key[0]}/{key[1]}"
        reference_shapes = shape_count(reference, key) if key in reference_layers else "-"
        build_shapes = shape_count(build, key) if key in build_layers else "-"
        lines.append(f"    {name:<9} {reference_shapes:>10} {build_shapes:>10} {count:>8} {labels:>7}")
        if count:
            differing.append(f"{name} ({count})")
    if differing:
        failures.append("XOR polygons on layers " + " ".join(differing))
    if label_differences:
        cells = sorted({cell for cell, layer in label_differences})
        failures.append(f"{sum(label_differences.values())} labels differ in cells: " + " ".join(cells[:10]))
    return failures


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    reference_root = Path(arguments.reference)
    build_root = Path(arguments.build)
    for root in (reference_root, build_root):
        if not root.is_dir():
            raise CannotRun(f"no results folder {root}")
    if db is None:
        raise CannotRun(f"{sys.executable} has no klayout module")

    lines = [f"reference {reference_root}", f"build     {build_root}", ""]
    failures = []
    for revision in arguments.revisions:
        lines.append(f"revision {revision}")
        for name, compare in ((DEF_NAME, compare_def), (GDS_NAME, compare_gds)):
            reference = reference_root / revision / name
            build = build_root / revision / name
            missing = [str(path) for path in (reference, build) if not path.is_file()]
            if missing:
                lines.append(f"  {name} MISSING: {' '.join(missing)}")
                failures += [f"{revision}: missing {path}" for path in missing]
                continue
            if compare is compare_gds:
                found = compare(reference, build, arguments, lines)
            else:
                found = compare(reference, build, lines)
            failures += [f"{revision}: {reason}" for reason in found]
        lines.append("")

    for reason in failures:
        lines.append(f"layout_compare: FAIL: {reason}")
    if not failures:
        lines.append(f"layout_compare: PASS ({', '.join(arguments.revisions)} equal to the reference)")
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError) as error:
        print(f"layout_compare: FAIL, cannot run: {error}")
        sys.exit(2)
