# ============================================================================
# lefdef.py: LEF and DEF readers for the own checks
# ============================================================================

import gzip
import re

TOKEN = re.compile(r'"[^"]*"|\S+')

# DEF orientation as a matrix on master coordinates
ORIENT = {
    "N":  (1, 0, 0, 1),
    "S":  (-1, 0, 0, -1),
    "W":  (0, -1, 1, 0),
    "E":  (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, -1, -1, 0),
    "FE": (0, 1, 1, 0),
}

ORIENT_NAME = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MYR90", "FE": "MXR90"}


class ParseError(Exception):
    pass


def plain(name):
    """DEF name without its escapes, as the database spells it."""
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def statements(path):
    """Yield (line number, tokens) for each ';'-terminated statement."""
    tokens = []
    start = 0
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if "#" in line:
                line = line.split("#", 1)[0] if '"' not in line else line
            for token in TOKEN.findall(line):
                if not tokens:
                    start = number
                if token == ";":
                    yield start, tokens
                    tokens = []
                elif token.endswith(";") and not token.startswith('"'):
                    tokens.append(token[:-1])
                    yield start, tokens
                    tokens = []
                else:
                    tokens.append(token)
            # keywords without a semicolon close a statement of their own
            if tokens and tokens[0] in ("END", "BEGINEXT", "ENDEXT") and len(tokens) <= 2:
                yield start, tokens
                tokens = []
    if tokens:
        raise ParseError(f"{path}:{start}: statement without ';'")


def transform(orient, x, y):
    a, b, c, d = ORIENT[orient]
    return a * x + b * y, c * x + d * y


def place_rect(orient, origin, size, rect):
    """Rectangle in master coordinates to absolute, for a placed instance."""
    width, height = size
    corners = [transform(orient, rect[0], rect[1]), transform(orient, rect[2], rect[3])]
    box = [transform(orient, 0, 0), transform(orient, width, height)]
    shift_x = origin[0] - min(box[0][0], box[1][0])
    shift_y = origin[1] - min(box[0][1], box[1][1])
    xs = [p[0] + shift_x for p in corners]
    ys = [p[1] + shift_y for p in corners]
    return min(xs), min(ys), max(xs), max(ys)


def placed_size(orient, size):
    if orient in ("W", "E", "FW", "FE"):
        return size[1], size[0]
    return size


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Lef:
    def __init__(self):
        self.layers = {}
        self.routing = []
        self.macros = {}
        self.sites = {}

    def read(self, path):
        with open_text(path) as handle:
            text = handle.read()
        text = "\n".join(line.split("#", 1)[0] if '"' not in line else line
                         for line in text.splitlines())
        tokens = TOKEN.findall(text)
        position = 0
        stack = []
        layer = macro = pin = site = None
        geometry_layer = None
        while position < len(tokens):
            key = tokens[position]
            top = stack[-1][0] if stack else None

            # block ends
            if key == "END":
                if position + 1 < len(tokens) and tokens[position + 1] == "LIBRARY":
                    break
                if top in ("PORT", "OBS"):
                    position += 1
                elif stack and position + 1 < len(tokens) and tokens[position + 1] == stack[-1][1]:
                    position += 2
                else:
                    raise ParseError(f"{path}: END {tokens[position + 1]} does not close {stack[-1:]}")
                closed = stack.pop()[0]
                if closed == "LAYER" and not stack:
                    layer = None
                elif closed == "MACRO":
                    macro = None
                elif closed == "PIN":
                    pin = None
                elif closed == "SITE":
                    site = None
                continue

            # block openers
            opener = None
            if top is None and key in ("LAYER", "MACRO", "SITE", "VIA", "VIARULE",
                                       "NONDEFAULTRULE", "SPACING"):
                opener = key
            elif top is None and key in ("UNITS", "PROPERTYDEFINITIONS", "BEGINEXT"):
                opener = key
            elif top == "NONDEFAULTRULE" and key in ("LAYER", "VIA"):
                opener = key
            elif top == "MACRO" and key in ("PIN", "OBS"):
                opener = key
            elif top == "PIN" and key == "PORT":
                opener = key
            if opener:
                if opener in ("OBS", "PORT", "UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
                    name = opener if opener != "BEGINEXT" else "ENDEXT"
                    position += 1
                    if opener == "BEGINEXT":
                        while tokens[position] != "ENDEXT":
                            position += 1
                        position += 1
                        continue
                else:
                    name = tokens[position + 1]
                    position += 2
                    while position < len(tokens) and tokens[position] in ("DEFAULT", "GENERATE"):
                        position += 1
                stack.append((opener, name))
                geometry_layer = None
                if opener == "LAYER" and len(stack) == 1:
                    layer = {"name": name, "type": None, "direction": None, "pitch": None,
                             "width": None, "spacing": None, "offset": None}
                    self.layers[name] = layer
                elif opener == "MACRO":
                    macro = {"name": name, "class": None, "size": None, "pins": {}, "obs": []}
                    self.macros[name] = macro
                elif opener == "SITE":
                    site = name
                elif opener == "PIN":
                    pin = {"direction": None, "use": None, "rects": []}
                    macro["pins"][name] = pin
                continue

            # plain statement
            end = position
            while end < len(tokens) and tokens[end] != ";":
                end += 1
            if end == len(tokens):
                raise ParseError(f"{path}: statement without ';': {' '.join(tokens[position:position + 6])}")
            words = tokens[position:end]
            position = end + 1
            if top == "LAYER" and layer is not None:
                if key == "TYPE":
                    layer["type"] = words[1]
                    if words[1] == "ROUTING" and layer["name"] not in self.routing:
                        self.routing.append(layer["name"])
                elif key == "DIRECTION":
                    layer["direction"] = words[1]
                elif key == "PITCH" and layer["pitch"] is None:
                    layer["pitch"] = float(words[1])
                elif key == "WIDTH":
                    layer["width"] = float(words[1])
                elif key == "SPACING" and layer["spacing"] is None and len(words) == 2:
                    layer["spacing"] = float(words[1])
                elif key == "OFFSET":
                    layer["offset"] = float(words[1])
            elif top == "SITE" and key == "SIZE":
                self.sites[site] = (float(words[1]), float(words[3]))
            elif top == "MACRO":
                if key == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
            elif top == "PIN":
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
            elif top in ("PORT", "OBS"):
                if key == "LAYER":
                    geometry_layer = words[1]
                elif key in ("RECT", "POLYGON"):
                    values = [float(w) for w in words[1:] if re.match(r"^-?[\d.]+$", w)]
                    if key == "RECT":
                        values = values[-4:]
                    xs, ys = values[0::2], values[1::2]
                    rect = (min(xs), min(ys), max(xs), max(ys))
                    if top == "PORT":
                        pin["rects"].append((geometry_layer, rect))
                    else:
                        macro["obs"].append((geometry_layer, rect))
        if stack:
            raise ParseError(f"{path}: unclosed {stack[-1][0]} {stack[-1][1]}")

    def layer_index(self, name):
        return self.routing.index(name)

    def pin_center(self, master, pin):
        """Centre of a pin's shapes in master coordinates, or of the cell."""
        macro = self.macros[master]
        rects = macro["pins"][pin]["rects"] if pin in macro["pins"] else None
        if not rects:
            return macro["size"][0] / 2, macro["size"][1] / 2
        x1 = min(r[1][0] for r in rects)
        y1 = min(r[1][1] for r in rects)
        x2 = max(r[1][2] for r in rects)
        y2 = max(r[1][3] for r in rects)
        return (x1 + x2) / 2, (y1 + y2) / 2

    def blocked_layers(self, master):
        macro = self.macros[master]
        layers = {r[0] for r in macro["obs"]}
        for pin in macro["pins"].values():
            layers.update(r[0] for r in pin["rects"])
        return {name for name in layers if name in self.routing}


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS",
                    "FILLS", "STYLES", "SCANCHAINS", "SLOTS", "PINPROPERTIES", "HISTORY",
                    "EXTENSION", "BEGINEXT"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY",
                      "NAMESCASESENSITIVE", "GCELLGRID", "HISTORY", "PROPERTY"}


def points(words, start):
    """Read '( x y [ext] )' groups from words[start:], with '*' as repeat."""
    result = []
    position = start
    last = (0, 0)
    while position < len(words) and words[position] == "(":
        end = words.index(")", position)
        values = words[position + 1:end]
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        last = (x, y)
        result.append(last)
        position = end + 1
    return result, position


class Def:
    def __init__(self, path, want_routing_layers=False):
        self.path = path
        self.units = None
        self.design = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = []
        self.blockages = []
        self.net_layers = {}
        self.want_routing_layers = want_routing_layers
        self._read()

    def um(self, value):
        return value / self.units

    def _read(self):
        section = None
        skipping = None
        for line, words in statements(self.path):
            try:
                if skipping:
                    if words[:2] == ["END", skipping]:
                        skipping = None
                    continue
                key = words[0]
                if section is None:
                    if key in SKIPPED_SECTIONS:
                        skipping = key
                    elif key in SKIPPED_STATEMENTS:
                        pass
                    elif key == "DESIGN":
                        self.design = words[1]
                    elif key == "UNITS":
                        self.units = int(words[3])
                    elif key == "DIEAREA":
                        corners, _ = points(words, 1)
                        xs = [p[0] for p in corners]
                        ys = [p[1] for p in corners]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif key == "ROW":
                        self._row(words)
                    elif key == "TRACKS":
                        self.tracks.append({"axis": words[1], "start": int(words[2]),
                                            "count": int(words[4]), "step": int(words[6]),
                                            "layers": words[8:]})
                    elif key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                        section = key
                    elif words == ["END", "DESIGN"]:
                        break
                    else:
                        raise ParseError(f"unknown statement {key}")
                    continue
                if words == ["END", section]:
                    section = None
                    continue
                if key != "-":
                    raise ParseError(f"unexpected '{key}' in {section}")
                if section == "COMPONENTS":
                    self._component(words)
                elif section == "PINS":
                    self._pin(words)
                elif section == "NETS":
                    self._net(words)
                elif section == "SPECIALNETS":
                    self._special(words)
                elif section == "BLOCKAGES":
                    self._blockage(words)
            except (ParseError, ValueError, IndexError) as error:
                raise ParseError(f"{self.path}:{line}: {error}") from None
        if self.units is None or self.die is None:
            raise ParseError(f"{self.path}: no UNITS or DIEAREA")

    def _row(self, words):
        # ROW name site x y orient DO nx BY ny STEP sx sy
        x, y = int(words[3]), int(words[4])
        count_x = int(words[7]) if len(words) > 7 else 1
        count_y = int(words[9]) if len(words) > 9 else 1
        step_x = int(words[11]) if len(words) > 11 else 0
        step_y = int(words[12]) if len(words) > 12 else 0
        self.rows.append({"name": words[1], "site": words[2], "x": x, "y": y,
                          "orient": words[5], "nx": count_x, "ny": count_y,
                          "sx": step_x, "sy": step_y})

    def _component(self, words):
        component = {"master": words[2], "status": "UNPLACED", "origin": None,
                     "orient": "N", "halo": None}
        position = 3
        while position < len(words):
            if words[position] != "+":
                raise ParseError(f"component {words[1]}: unexpected {words[position]}")
            keyword = words[position + 1]
            position += 2
            if keyword in ("PLACED", "FIXED", "COVER"):
                corner, position = points(words, position)
                component["status"] = keyword
                component["origin"] = corner[0]
                component["orient"] = words[position]
                position += 1
            elif keyword == "UNPLACED":
                pass
            elif keyword == "HALO":
                if words[position] == "SOFT":
                    position += 1
                component["halo"] = tuple(int(w) for w in words[position:position + 4])
                position += 4
            else:
                while position < len(words) and words[position] != "+":
                    position += 1
        self.components[plain(words[1])] = component

    def _pin(self, words):
        pin = {"net": None, "direction": None, "use": None, "ports": []}
        port = None
        position = 2
        while position < len(words):
            if words[position] != "+":
                raise ParseError(f"pin {words[1]}: unexpected {words[position]}")
            keyword = words[position + 1]
            position += 2
            if keyword == "NET":
                pin["net"] = words[position]
                position += 1
            elif keyword == "DIRECTION":
                pin["direction"] = words[position]
                position += 1
            elif keyword == "USE":
                pin["use"] = words[position]
                position += 1
            elif keyword == "PORT":
                port = {"shapes": [], "origin": None, "orient": "N"}
                pin["ports"].append(port)
            elif keyword == "LAYER":
                if port is None:
                    port = {"shapes": [], "origin": None, "orient": "N"}
                    pin["ports"].append(port)
                layer = words[position]
                position += 1
                while words[position] != "(":
                    position += 2
                corners, position = points(words, position)
                port["shapes"].append((layer, corners[0] + corners[1]))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "origin": None, "orient": "N"}
                    pin["ports"].append(port)
                corner, position = points(words, position)
                port["origin"] = corner[0]
                port["orient"] = words[position]
                position += 1
            else:
                while position < len(words) and words[position] != "+":
                    position += 1
        self.pins[plain(words[1])] = pin

    def _net(self, words):
        name = words[1]
        connections = []
        position = 2
        while position < len(words) and words[position] == "(":
            end = words.index(")", position)
            connections.append((plain(words[position + 1]), plain(words[position + 2])))
            position = end + 1
        use = "SIGNAL"
        layers = set()
        while position < len(words):
            word = words[position]
            if word == "+" and words[position + 1] == "USE":
                use = words[position + 2]
            if self.want_routing_layers and word in ("ROUTED", "FIXED", "COVER", "NEW"):
                if words[position - 1] in ("+", "NEW") or word == "NEW":
                    layers.add(words[position + 1])
            position += 1
        self.nets[plain(name)] = {"connections": connections, "use": use}
        if layers:
            self.net_layers[plain(name)] = layers

    def _special(self, words):
        name = words[1]
        position = 2
        while position < len(words) and words[position] == "(":
            position = words.index(")", position) + 1
        use = None
        while position < len(words):
            word = words[position]
            if word == "+" and words[position + 1] == "USE":
                use = words[position + 2]
                position += 3
                continue
            if word == "+" and words[position + 1] == "RECT":
                layer = words[position + 2]
                corners, position = points(words, position + 3)
                (x1, y1), (x2, y2) = corners
                self.special.append({"net": name, "layer": layer,
                                     "rect": (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))})
                continue
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and \
                    (words[position - 1] == "+" or word == "NEW"):
                position += 1
                if word == "SHIELD":
                    position += 1
                layer = words[position]
                width = int(words[position + 1])
                position += 2
                while words[position] == "+":
                    position += 3
                path, position = points(words, position)
                for (x1, y1), (x2, y2) in zip(path, path[1:]):
                    half = width // 2
                    if y1 == y2:
                        rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    elif x1 == x2:
                        rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        continue
                    self.special.append({"net": name, "layer": layer, "rect": rect})
                continue
            position += 1
        for shape in self.special:
            if shape["net"] == name and "use" not in shape:
                shape["use"] = use

    def _blockage(self, words):
        kind = words[1]
        layer = words[2] if kind == "LAYER" else None
        position = words.index("RECT") + 1 if "RECT" in words else None
        if position is None:
            return
        while position is not None:
            corners, after = points(words, position)
            (x1, y1), (x2, y2) = corners
            self.blockages.append({"kind": kind, "layer": layer,
                                   "soft": "SOFT" in words or "PARTIAL" in words,
                                   "rect": (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))})
            position = after + 1 if after < len(words) and words[after] == "RECT" else None

    # ------------------------------------------------------------------------
    # derived figures
    # ------------------------------------------------------------------------

    def core(self, sites=None):
        """Bounding box of the rows, in DEF units."""
        if not self.rows:
            raise ParseError(f"{self.path}: no ROW statements")
        x1 = min(r["x"] for r in self.rows)
        y1 = min(r["y"] for r in self.rows)
        x2 = max(r["x"] + r["nx"] * max(r["sx"], 1) for r in self.rows)
        y2 = max(r["y"] + r["ny"] * max(r["sy"], 1) for r in self.rows)
        if sites:
            x2 = max(r["x"] + (r["nx"] - 1) * r["sx"] + round(sites[r["site"]][0] * self.units)
                     for r in self.rows)
            y2 = max(r["y"] + (r["ny"] - 1) * r["sy"] + round(sites[r["site"]][1] * self.units)
                     for r in self.rows)
        return x1, y1, x2, y2

    def instance_box(self, name, lef):
        component = self.components[name]
        size = lef.macros[component["master"]]["size"]
        width, height = placed_size(component["orient"], size)
        x, y = component["origin"]
        return x, y, x + round(width * self.units), y + round(height * self.units)

    def pin_point(self, name):
        """Centre of an IO pin's first placed port, in DEF units."""
        pin = self.pins[name]
        for port in pin["ports"]:
            if port["origin"] is None:
                continue
            if not port["shapes"]:
                return port["origin"]
            layer, rect = port["shapes"][0]
            x1, y1 = transform(port["orient"], rect[0], rect[1])
            x2, y2 = transform(port["orient"], rect[2], rect[3])
            return port["origin"][0] + (x1 + x2) / 2, port["origin"][1] + (y1 + y2) / 2
        return None

    def pin_layers(self, name):
        return {shape[0] for port in self.pins[name]["ports"] for shape in port["shapes"]}
