#!/usr/bin/env python3
# ============================================================================
# def_splice.py: routed ECO nets spliced into the patched DEF
# ============================================================================
# Every line outside the touched nets' entries and the VIAS section is
# copied unchanged. Exit 1 is a failed check, exit 2 an unreadable input.

import argparse
import re
import sys

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
AFTER_VIAS = ("STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS",
              "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS")
LEF_VIA = re.compile(r"^\s*VIA\s+(\S+)", re.MULTILINE)
NUMBER = re.compile(r"^-?\d+$")


class SpliceError(Exception):
    pass


class InputError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Splice routed ECO nets into a patched DEF.")
    parser.add_argument("--patched", required=True, help="patched DEF, every wire but the touched nets'")
    parser.add_argument("--routed", required=True, help="DEF of the scratch routing session")
    parser.add_argument("--nets", required=True, help="touched net names, one a line")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file whose VIA definitions count as defined (repeatable)")
    parser.add_argument("--out", required=True, help="spliced DEF")
    return parser.parse_args()


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="surrogateescape", newline="") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None


def read_net_names(path):
    names = []
    for line in read_text(path).splitlines():
        name = line.strip()
        if name and not name.startswith("#") and name not in names:
            names.append(name)
    if not names:
        raise SpliceError(f"{path} names no net")
    return names


# ----------------------------------------------------------------------------
# Sections and entries
# ----------------------------------------------------------------------------

class Section:
    def __init__(self, path, lines, keyword):
        self.path = path
        self.keyword = keyword
        self.header = None
        self.end = None
        self.entries = {}
        for index, line in enumerate(lines):
            tokens = line.split()
            if self.header is None and tokens[:1] == [keyword]:
                self.header = index
            elif self.header is not None and tokens == ["END", keyword]:
                self.end = index
                break
        if self.header is None:
            return
        if self.end is None:
            raise SpliceError(f"{path}: {keyword} section has no END {keyword}")
        self.parse_entries(lines)

    def __bool__(self):
        return self.header is not None

    def fail(self, index, lines, reason):
        raise SpliceError(f"{self.path}:{index + 1}: {reason} in {self.keyword}: {lines[index].strip()}")

    def parse_entries(self, lines):
        tokens = lines[self.header].split()
        if len(tokens) != 3 or not tokens[1].isdigit() or tokens[2] != ";":
            self.fail(self.header, lines, "cannot parse the header")
        index = self.header + 1
        while index < self.end:
            tokens = lines[index].split()
            if not tokens or tokens[0].startswith("#"):
                index += 1
                continue
            if tokens[0] != "-" or len(tokens) < 2:
                self.fail(index, lines, "cannot parse line")
            name = tokens[1]
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
                if index == self.end:
                    self.fail(first, lines, "unterminated entry")
                if lines[index].split()[:1] not in (["+"], ["("], ["NEW"]):
                    self.fail(index, lines, "cannot parse line")
            index += 1
            if name in self.entries:
                self.fail(first, lines, f"second entry of {name}")
            self.entries[name] = (first, index)
        count = int(lines[self.header].split()[1])
        if count != len(self.entries):
            self.fail(self.header, lines, f"count {count} against {len(self.entries)} entries")

    def text(self, lines, name):
        first, last = self.entries[name]
        return "".join(lines[first:last])

    def definitions(self, lines):
        return {name: " ".join(self.text(lines, name).split()[2:]) for name in self.entries}


# ----------------------------------------------------------------------------
# Net entries
# ----------------------------------------------------------------------------

def group(tokens, index, where):
    try:
        if tokens[index] != "(":
            raise ValueError
        close = tokens.index(")", index)
    except (IndexError, ValueError):
        raise SpliceError(f"{where}: unbalanced parentheses") from None
    return tokens[index + 1:close], close + 1


def connections(tokens, where):
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        pin, index = group(tokens, index, where)
        pins.append(tuple(pin))
    return sorted(pins), index


def check_point(values, where, count):
    if len(values) not in count or not all(NUMBER.match(value) or value == "*" for value in values):
        raise SpliceError(f"{where}: cannot parse point ( {' '.join(values)} )")


def wiring_vias(tokens, index, where):
    """Token positions of the via names in the wiring statements."""
    vias = []
    option = None
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            return vias
        if token == "+":
            option = tokens[index + 1] if index + 1 < len(tokens) else None
            index += 2
            if option in WIRING:
                index = wiring_path(tokens, index, where, vias)
            continue
        if token == "NEW" and option in WIRING:
            index = wiring_path(tokens, index + 1, where, vias)
            continue
        if option in WIRING:
            raise SpliceError(f"{where}: cannot parse {token} in the wiring")
        index += 1
    raise SpliceError(f"{where}: entry has no closing ;")


def wiring_path(tokens, index, where, vias):
    index += 1
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
        index += 1 if tokens[index] == "TAPER" else 2
    if index >= len(tokens) or tokens[index] != "(":
        raise SpliceError(f"{where}: wiring path without a first point")
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "+", ";"):
            return index
        if token == "(":
            values, index = group(tokens, index, where)
            check_point(values, where, (2, 3))
        elif token == "MASK":
            index += 2
        elif token in ("RECT", "VIRTUAL"):
            values, index = group(tokens, index + 1, where)
            check_point(values, where, (4,) if token == "RECT" else (2,))
        elif NUMBER.match(token):
            raise SpliceError(f"{where}: cannot parse {token} in the wiring")
        else:
            vias.append(index)
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
    return index


def rename_vias(text, renames):
    for old, new in renames.items():
        text = re.sub(r"(\)\s+(?:MASK\s+\d+\s+)?)" + re.escape(old) + r"(?=\s|;|$)",
                      lambda match: match.group(1) + new, text)
    return text


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

def free_name(name, taken):
    for number in range(1, 10000):
        candidate = f"{name}_eco{number}"
        if candidate not in taken:
            return candidate
    raise SpliceError(f"no free name for via {name}")


def splice(arguments):
    names = read_net_names(arguments.nets)
    patched_lines = read_text(arguments.patched).splitlines(keepends=True)
    routed_lines = read_text(arguments.routed).splitlines(keepends=True)
    lef_vias = set()
    for lef in arguments.lef:
        lef_vias.update(LEF_VIA.findall(read_text(lef)))

    patched_nets = Section(arguments.patched, patched_lines, "NETS")
    routed_nets = Section(arguments.routed, routed_lines, "NETS")
    patched_vias = Section(arguments.patched, patched_lines, "VIAS")
    routed_vias = Section(arguments.routed, routed_lines, "VIAS")
    for section in (patched_nets, routed_nets):
        if not section:
            raise SpliceError(f"{section.path} has no NETS section")
    patched_definitions = patched_vias.definitions(patched_lines) if patched_vias else {}
    routed_definitions = routed_vias.definitions(routed_lines) if routed_vias else {}

    missing = [name for name in names if name not in patched_nets.entries]
    if missing:
        raise SpliceError(f"{arguments.patched} lacks touched nets: {' '.join(missing)}")
    missing = [name for name in names if name not in routed_nets.entries]
    if missing:
        raise SpliceError(f"{arguments.routed} lacks touched nets: {' '.join(missing)}")

    # Routed entries and the vias that they use
    entries = {}
    renames = {}
    added = {}
    for name in names:
        text = routed_nets.text(routed_lines, name)
        tokens = text.split()
        where = f"{arguments.routed}: net {name}"
        routed_pins, index = connections(tokens, where)
        patched_pins, _ = connections(patched_nets.text(patched_lines, name).split(),
                                      f"{arguments.patched}: net {name}")
        if routed_pins != patched_pins:
            raise SpliceError(f"{where} connects other pins than in {arguments.patched}")
        for position in wiring_vias(tokens, index, where):
            via = tokens[position]
            if via in renames or via in added:
                continue
            if via in routed_definitions:
                definition = routed_definitions[via]
                if patched_definitions.get(via) == definition:
                    continue
                if via in patched_definitions or via in lef_vias:
                    taken = set(patched_definitions) | set(routed_definitions) | lef_vias | set(added)
                    renames[via] = free_name(via, taken)
                    added[renames[via]] = via
                else:
                    added[via] = via
            elif via not in patched_definitions and via not in lef_vias:
                raise SpliceError(f"{where} names via {via}, which neither DEF defines"
                                  + ("" if lef_vias else " (no --lef given)"))
        entries[name] = rename_vias(text, renames)

    # Spliced text
    replaced = {patched_nets.entries[name][0]: (patched_nets.entries[name][1], entries[name])
                for name in names}
    via_lines = []
    for new_name, old_name in added.items():
        first, last = routed_vias.entries[old_name]
        text = "".join(routed_lines[first:last])
        if new_name != old_name:
            text = text.replace(f"- {old_name} ", f"- {new_name} ", 1)
        via_lines.append(text)

    out = []
    pending = bool(via_lines) and not patched_vias
    index = 0
    while index < len(patched_lines):
        line = patched_lines[index]
        if index in replaced:
            index, text = replaced[index]
            out.append(text)
            continue
        if via_lines and patched_vias and index == patched_vias.header:
            line = re.sub(r"\d+", str(len(patched_vias.entries) + len(via_lines)), line, count=1)
        elif via_lines and patched_vias and index == patched_vias.end:
            out.extend(via_lines)
        elif pending and line.split()[:1] and line.split()[0] in AFTER_VIAS:
            out.extend([f"VIAS {len(via_lines)} ;\n", *via_lines, "END VIAS\n"])
            pending = False
        out.append(line)
        index += 1
    if pending:
        raise SpliceError(f"{arguments.patched}: no place found for a VIAS section")

    try:
        with open(arguments.out, "w", encoding="utf-8", errors="surrogateescape", newline="") as handle:
            handle.write("".join(out))
    except OSError as error:
        raise SpliceError(f"cannot write {arguments.out}: {error.strerror}") from None
    print(f"def_splice: {len(names)} nets spliced, {len(added)} vias added"
          f" ({len(renames)} renamed), written to {arguments.out}")


def main():
    arguments = parse_arguments()
    try:
        splice(arguments)
    except InputError as error:
        print(f"def_splice: {error}", file=sys.stderr)
        return 2
    except SpliceError as error:
        print(f"FAIL: def_splice: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
