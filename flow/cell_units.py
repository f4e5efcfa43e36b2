#!/usr/bin/env python3
# ============================================================================
# cell_units.py: unit and lane of every cell, by name and connectivity
# ============================================================================

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import lefdef  # noqa: E402

LANES = 16
LINE_BITS = 42
WORD_BITS = 32
OFFSET_BITS = 4

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")

# Registers and macros by name: pattern, unit, and the width of one lane's or
# word's slice of the bus, or None for registers that serve every lane.
REGISTERS = [
    (r"^g_lane\[(\d+)\]\.",                                   "lane",      "index"),
    (r"^u_bank_(\d+)\b",                                      "bank",      "index"),
    (r"^u_op_queue\.u_queue_ram_([0-3])\b",                   "queue_ram", "queue"),
    (r"^u_op_queue\.(first|second|skid)_(data|index)_q\[(\d+)\]", "input", WORD_BITS),
    (r"^u_op_queue\.",                                        "input",     None),
    (r"^u_issue\.(cur|next)_line_q\[(\d+)\]",                 "issue_sets", LINE_BITS),
    (r"^u_issue\.(cur|next)_data_q\[(\d+)\]",                 "issue_sets", WORD_BITS),
    (r"^u_issue\.req_data\[(\d+)\]",                          "issue_sets", WORD_BITS),
    (r"^u_issue\.(cur|next|req)_offset(_q)?\[(\d+)\]",        "issue_sets", OFFSET_BITS),
    (r"^u_issue\.credit_",                                    "credit",    None),
    (r"^u_issue\.",                                           "issue",     None),
    (r"^u_line_matrix\.",                                     "matrix",    None),
    (r"^u_request\.l1_req_data\[(\d+)\]",                     "request",   WORD_BITS),
    (r"^u_request\.l1_req_byte_en\[(\d+)\]",                  "request",   WORD_BITS // 4),
    (r"^u_request\.",                                         "request",   None),
    (r"^u_response\.(r1|r2|rsp)_data_q\[(\d+)\]",             "response",  WORD_BITS),
    (r"^u_response\.g_table_entry\[",                         "rid_table", None),
    (r"^u_response\.",                                        "response",  None),
    (r"^u_tracker\.g_slot\[\d+\]\.offset_q\[(\d+)\]",         "tracker_offsets", OFFSET_BITS),
    (r"^u_tracker\.",                                         "tracker",   None),
    (r"^u_writeback\.wb_data\[(\d+)\]",                       "writeback", WORD_BITS),
    (r"^u_writeback\.wb_elem_en\[(\d+)\]",                    "writeback", 1),
    (r"^u_writeback\.rob_",                                   "rob",       None),
    (r"^u_writeback\.",                                       "writeback", None),
    (r"^u_(csr|counters)\.",                                  "csr",       None),
    (r"^u_(core|axil)_reset_sync\.",                          "csr",       None),
    (r"^spare_",                                              "spare",     None),
]
REGISTER_PATTERNS = [(re.compile(pattern), unit, width) for pattern, unit, width in REGISTERS]

# Ports by name: unit, and the width of one lane's or word's slice.
PORTS = [
    (r"^l1_rsp_data\[(\d+)\]",  WORD_BITS),
    (r"^l1_req_data\[(\d+)\]",  WORD_BITS),
    (r"^l1_req_byte_en\[(\d+)\]", WORD_BITS // 4),
    (r"^sch_(index|data)\[(\d+)\]", WORD_BITS),
    (r"^wb_data\[(\d+)\]",      WORD_BITS),
    (r"^wb_elem_en\[(\d+)\]",   1),
    (r"^sch_mask\[(\d+)\]",     1),
]
PORT_PATTERNS = [(re.compile(pattern), width) for pattern, width in PORTS]


def plain(name):
    return name.replace("\\", "")


def bus_lane(match, width):
    """Lane or word of a slice pattern's last index, or None."""
    if width is None:
        return None
    if width == "index":
        return int(match.group(1))
    if width == "queue":
        return 0 if int(match.group(1)) < 2 else LANES - 1
    return int(match.groups()[-1]) // width


def classify_register(name):
    name = plain(name)
    for pattern, unit, width in REGISTER_PATTERNS:
        match = pattern.search(name)
        if match:
            return unit, bus_lane(match, width)
    return None, None


def classify_port(name):
    name = plain(name)
    for pattern, width in PORT_PATTERNS:
        match = pattern.search(name)
        if match:
            return int(match.groups()[-1]) // width
    return None


class Netlist:
    """Cells, nets and the combinational graph of a DEF."""

    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.kind = {}          # instance: "seq", "macro", "comb", "physical"
        self.unit = {}          # instance: unit of a register or macro
        self.lane = {}          # instance: lane or word, or None
        self.driver = {}        # net: (instance, pin) or ("PIN", name)
        self.loads = {}         # net: [(instance, pin)]
        self.inputs = {}        # combinational instance: input nets
        self.outputs = {}       # combinational instance: output nets
        self.unknown = []
        self._classify()
        self._connect()

    def _classify(self):
        for name, component in self.design.components.items():
            master = component["master"]
            macro = self.lef.macros.get(master)
            if macro is None:
                raise lefdef.ParseError(f"no LEF for {master}")
            if macro["class"].startswith("BLOCK"):
                kind = "macro"
            elif PHYSICAL.match(master) or not any(
                    pin.get("direction") == "OUTPUT" for pin in macro["pins"].values()):
                kind = "physical"
            elif SEQUENTIAL.match(master):
                kind = "seq"
            else:
                kind = "comb"
            self.kind[name] = kind
            if kind in ("seq", "macro"):
                unit, lane = classify_register(name)
                if unit is None:
                    self.unknown.append(name)
                self.unit[name] = unit
                self.lane[name] = lane

    def _connect(self):
        for net_name, net in self.design.nets.items():
            if net["use"] in ("POWER", "GROUND"):
                continue
            loads = []
            for instance, pin in net["connections"]:
                if instance == "*":
                    continue
                if instance == "PIN":
                    port = self.design.pins.get(pin, {})
                    if port.get("direction") == "OUTPUT":
                        loads.append(("PIN", pin))
                    else:
                        self.driver[net_name] = ("PIN", pin)
                    continue
                master = self.design.components[instance]["master"]
                direction = self.lef.macros[master]["pins"].get(pin, {}).get("direction", "INPUT")
                if direction == "OUTPUT":
                    self.driver[net_name] = (instance, pin)
                    if self.kind.get(instance) == "comb":
                        self.outputs.setdefault(instance, []).append(net_name)
                else:
                    loads.append((instance, pin))
                    if self.kind.get(instance) == "comb":
                        self.inputs.setdefault(instance, []).append(net_name)
            self.loads[net_name] = loads

    def propagate(self, label_of_end):
        """Fan-in and fan-out label sets of every combinational cell and net.

        label_of_end(instance_or_port, is_port) gives a set of labels for a
        register, macro or port. Combinational cells carry the union of what
        reaches them through combinational logic alone."""
        fanin_net = {}
        order = self._order()
        for net_name, driver in self.driver.items():
            instance = driver[0] if driver[0] != "PIN" else None
            if instance is None:
                fanin_net[net_name] = label_of_end(driver[1], True)
            elif self.kind.get(instance) in ("seq", "macro"):
                fanin_net[net_name] = label_of_end(instance, False)
        fanin = {}
        for instance in order:
            labels = set()
            for net_name in self.inputs.get(instance, []):
                labels |= fanin_net.get(net_name, set())
            fanin[instance] = labels
            for net_name in self.outputs.get(instance, []):
                fanin_net[net_name] = labels
        fanout_net = {}
        fanout = {}
        for net_name, loads in self.loads.items():
            labels = set()
            for instance, pin in loads:
                if instance == "PIN":
                    labels |= label_of_end(pin, True)
                elif self.kind.get(instance) in ("seq", "macro"):
                    labels |= label_of_end(instance, False)
            fanout_net[net_name] = labels
        for instance in reversed(order):
            labels = set()
            for net_name in self.outputs.get(instance, []):
                labels |= fanout_net.get(net_name, set())
            fanout[instance] = labels
            for net_name in self.inputs.get(instance, []):
                fanout_net[net_name] = fanout_net[net_name] | labels
        return fanin, fanout, fanin_net, fanout_net

    def _order(self):
        """Combinational cells in topological order from their drivers."""
        readers = {}
        for instance, nets in self.inputs.items():
            for net_name in nets:
                readers.setdefault(net_name, []).append(instance)
        pending = {instance: 0 for instance, kind in self.kind.items() if kind == "comb"}
        for instance in pending:
            for net_name in self.inputs.get(instance, []):
                driver = self.driver.get(net_name)
                if driver and driver[0] in pending:
                    pending[instance] += 1
        ready = [instance for instance, count in pending.items() if count == 0]
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for net_name in self.outputs.get(instance, []):
                for reader in readers.get(net_name, []):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
        if len(order) != len(pending):
            raise lefdef.ParseError(f"{len(pending) - len(order)} combinational cells lie on loops")
        return order


def read(def_file, lef_files):
    lef = lefdef.Lef()
    for path in lef_files:
        lef.read(path)
    return Netlist(lefdef.Def(def_file), lef), lef
