#!/usr/bin/env python3
# ============================================================================
# metal_diff.py: layers and nets that a metal-only change touched
# ============================================================================

import argparse
import re
import sys
import tomllib
from collections import defaultdict

SPARE = re.compile(r"^spare_")
LAYER = re.compile(r"^(M\d+|V\d+|Pad)$")
SUPPLY_USE = ("POWER", "GROUND")


class ParseError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the base")
    parser.add_argument("--final", required=True, help="DEF of the changed revision")
    parser.add_argument("--nets", help="list of the nets that the patch touches")
    parser.add_argument("--max-spares", type=int, default=149)
    parser.add_argument("--count", help="count of the touched nets that the ECO stage wrote")
    parser.add_argument("--goals", help="sign-off configuration whose goal nets_rerouted the count must equal")
    arguments = parser.parse_args()
    if bool(arguments.count) != bool(arguments.goals) or (arguments.count and not arguments.nets):
        parser.error("--count and --goals go together, with --nets")
    return arguments


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------
# Each statement of COMPONENTS, NETS and SPECIALNETS is kept as its words,
# so that wiring compares exactly and connections and layers can be read.

def read_sections(path):
    sections = {"COMPONENTS": {}, "NETS": {}, "SPECIALNETS": {}, "VIAS": {}}
    current = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in sections and len(words) >= 2:
                    current = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == current and not statement:
                current = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise ParseError(f"{path}: unparsed statement in {current}: {' '.join(statement[:6])}")
            name = unescape(statement[1])
            sections[current][name] = statement
            statement = []
    if statement or current is not None:
        raise ParseError(f"{path}: section {current} does not end")
    if not sections["COMPONENTS"] or not sections["NETS"]:
        raise ParseError(f"{path}: no components or nets")
    return sections


def placement(words):
    for status in ("PLACED", "FIXED", "FIRM", "COVER"):
        if f"+ {status}" in " ".join(words):
            index = words.index(status)
            return words[2], words[index + 2:index + 4], words[index + 5]
    raise ParseError(f"component {words[1]} is not placed")


def split_net(words):
    """Connections and wiring of a net statement."""
    connections = set()
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.add(tuple(unescape(word) for word in words[index + 1:close]))
        index = close + 1
    return connections, words[index:]


def segments(wiring):
    """Wire segments of a net by layer, and its vias by name."""
    by_layer = defaultdict(list)
    vias = defaultdict(int)
    current = []
    routing = False
    for word in wiring + [";"]:
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "+", ";"):
            if current and routing:
                by_layer[current[0]].append(" ".join(current))
                for token in current[1:]:
                    if not token.startswith(("(", ")", "*")) and not token.lstrip("-").isdigit() \
                            and token not in ("RECT", "MASK", "VIRTUAL", "N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        vias[token] += 1
            current = []
            routing = word not in ("+", ";")
            continue
        current.append(word)
    return {layer: sorted(items) for layer, items in by_layer.items()}, vias


def changed_layers(before, after):
    before_layers, before_vias = segments(before)
    after_layers, after_vias = segments(after)
    layers = {layer for layer in set(before_layers) | set(after_layers)
              if before_layers.get(layer) != after_layers.get(layer)}
    layers |= {via for via in set(before_vias) | set(after_vias) if before_vias.get(via) != after_vias.get(via)}
    return layers


def read_goals(path):
    """Goals of a sign-off configuration and of the files that it includes,
    whose paths count from the project's root."""
    try:
        with open(path, "rb") as handle:
            configuration = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ParseError(f"cannot read {path}: {error}")
    goals = list(configuration.get("goal", []))
    included = configuration.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        goals += read_goals(name)
    return goals


def read_goal(path, figure):
    """The bound of one goal of a sign-off configuration."""
    bounds = [goal for goal in read_goals(path) if goal.get("figure") == figure]
    if len(bounds) != 1 or "max" not in bounds[0]:
        raise ParseError(f"{path}: no single goal {figure} with a max")
    return bounds[0]["max"]


def read_count(path):
    try:
        with open(path) as handle:
            words = [word for line in handle if not line.startswith("#") for word in line.split()]
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")
    if len(words) != 1 or not words[0].isdigit():
        raise ParseError(f"{path}: not a single count")
    return int(words[0])


def net_use(words):
    return words[words.index("USE") + 1] if "USE" in words else "SIGNAL"


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    try:
        start = read_sections(arguments.start)
        final = read_sections(arguments.final)
        touched = None
        if arguments.nets:
            with open(arguments.nets) as handle:
                touched = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
        if arguments.count:
            count = read_count(arguments.count)
            goal = read_goal(arguments.goals, "nets_rerouted")
    except (OSError, ParseError) as error:
        print(f"metal_diff: cannot run: {error}")
        return 2

    failed = []

    # Cells, fill included
    start_cells = {name: placement(words) for name, words in start["COMPONENTS"].items()}
    final_cells = {name: placement(words) for name, words in final["COMPONENTS"].items()}
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    kept = set(start_cells) & set(final_cells)
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in kept if start_cells[name][1:] != final_cells[name][1:])
    print(f"cells: {len(start_cells)} at the start, {len(final_cells)} at the end, fill included")
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"  {title:<8} {len(names):>6}")
        for name in names[:20]:
            print(f"    {name}")
        if names:
            failed.append(f"{len(names)} cells {title}")

    # Supply wiring
    supplies = sorted(name for name, words in start["SPECIALNETS"].items() if net_use(words) in SUPPLY_USE)
    if not supplies:
        print("metal_diff: cannot run: no supply net in the start DEF")
        return 2
    for name in supplies:
        same = final["SPECIALNETS"].get(name) == start["SPECIALNETS"][name]
        print(f"supply {name}: special wiring {'unchanged' if same else 'CHANGED'}"
              f" ({len(start['SPECIALNETS'][name])} words)")
        if not same:
            failed.append(f"supply net {name} changed")
    other_special = sorted(set(start["SPECIALNETS"]) ^ set(final["SPECIALNETS"]))
    if other_special:
        failed.append(f"special nets differ: {other_special[:5]}")

    # Signal nets: connections and wiring
    changed = []
    layers = defaultdict(int)
    spares = set()
    clock_changed = []
    for name in sorted(set(start["NETS"]) | set(final["NETS"])):
        before = start["NETS"].get(name)
        after = final["NETS"].get(name)
        if before == after:
            continue
        changed.append(name)
        before_pins, before_wiring = split_net(before) if before else (set(), [])
        after_pins, after_wiring = split_net(after) if after else (set(), [])
        for layer in changed_layers(before_wiring, after_wiring):
            layers[layer] += 1
        for pin in before_pins ^ after_pins:
            if SPARE.match(pin[0]):
                spares.add(pin[0])
        if (before and net_use(before) == "CLOCK") or (after and net_use(after) == "CLOCK"):
            clock_changed.append(name)

    print(f"signal nets changed: {len(changed)}")
    for name in changed[:200]:
        print(f"  {name}")
    print("metal layers and vias with changed wiring (nets):")
    for layer in sorted(layers, key=lambda item: (re.sub(r"\d", "", item), int(re.sub(r"\D", "", item) or 0))):
        print(f"  {layer:<28} {layers[layer]:>5}")
    print(f"spares reconnected: {len(spares)} (limit {arguments.max_spares})")
    if len(spares) > arguments.max_spares:
        failed.append(f"{len(spares)} spares used")
    if clock_changed:
        failed.append(f"clock nets changed: {clock_changed[:5]}")
    if touched is not None:
        outside = sorted(set(changed) - touched)
        missing = sorted(touched - set(changed))
        print(f"nets the patch touches: {len(touched)}, changed outside that list: {len(outside)}")
        if outside:
            failed.append(f"{len(outside)} nets changed outside the patch: {outside[:5]}")
        if missing:
            print(f"  touched but unchanged: {len(missing)}")

    # Touched count against the sign-off's goal
    if arguments.count:
        print(f"touched nets counted by the stage: {count}, listed: {len(touched)}, goal nets_rerouted: {goal}")
        if count != len(touched):
            failed.append(f"the count {count} differs from the {len(touched)} nets listed")
        if count != goal:
            failed.append(f"the goal nets_rerouted is {goal}, but the patch touches {count} nets")

    for reason in failed:
        print(f"metal_diff: FAIL: {reason}")
    if failed:
        return 1
    print("metal_diff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
