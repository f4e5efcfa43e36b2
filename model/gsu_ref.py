# ============================================================================
# gsu_ref.py: reference model of the gather/scatter unit
# ============================================================================
"""Transaction-level model of gsu as seen at its ports.

The model takes operations in the order in which the unit accepts them and
produces the line requests in the order in which the unit sends them, the
fault answer of each request, the completion of each operation and the
event counts.  Timing is not modelled: every result here is independent of
when the L1 answers, because the L1 performs requests to one line in the
order sent and the scheduler keeps the scatter ordering rule.
"""

ADDR_BITS = 48
ADDR_MASK = (1 << ADDR_BITS) - 1
LINE_BYTES = 64
PAGE_SHIFT = 12
WINDOW = 8

COUNTER_NAMES = ("OPS", "GATHERS", "SCATTERS", "REQUESTS", "RESPONSES",
                 "FAULTS", "FAULT_LINES", "SCH_STALLS")


# ----------------------------------------------------------------------------
# Memory contents
# ----------------------------------------------------------------------------

def initial_word(word_address):
    """32-bit word at byte address 4*word_address before any scatter."""
    low = word_address & 0xFFFFFFFF
    high = (word_address >> 32) & 0x3FFF
    return (low * 0x9E3779B1 + high * 0x85EBCA77 + 0x165667B1) & 0xFFFFFFFF


class Memory:
    """Byte-addressed memory, written by scatter lines."""

    def __init__(self):
        self.written = {}

    def byte(self, address):
        address &= ADDR_MASK
        if address in self.written:
            return self.written[address]
        return (initial_word(address >> 2) >> (8 * (address & 3))) & 0xFF

    def read(self, address, size):
        value = 0
        for k in range(size):
            value |= self.byte(address + k) << (8 * k)
        return value

    def write_line(self, line, byte_enable, data):
        base = line << 6
        for k in range(LINE_BYTES):
            if (byte_enable >> k) & 1:
                self.written[base + k] = (data >> (8 * k)) & 0xFF


# ----------------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------------

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class Operation:
    """One scheduler operation with the chicken bits it captures."""

    def __init__(self, scatter, elem64, base, index, mask, scale, tag,
                 data=0, merge_disable=False):
        self.scatter = bool(scatter)
        self.elem64 = bool(elem64)
        self.base = base & ((1 << 64) - 1)
        self.index = index & ((1 << 512) - 1)
        self.mask = mask & 0xFFFF
        self.scale = scale & 3
        self.tag = tag & 0xFF
        self.data = data & ((1 << 512) - 1) if scatter else 0
        self.merge_disable = bool(merge_disable)

    @property
    def elements(self):
        return 8 if self.elem64 else 16

    @property
    def size(self):
        return 8 if self.elem64 else 4

    def active(self, element):
        return bool((self.mask >> element) & 1)

    def active_mask(self):
        return self.mask & (0xFF if self.elem64 else 0xFFFF)

    def address(self, element):
        bits = 64 if self.elem64 else 32
        index = sign_extend(self.index >> (bits * element), bits)
        address = ((self.base & ADDR_MASK) + (index << self.scale)) & ADDR_MASK
        return address & ~(self.size - 1)

    def element_data(self, element):
        bits = 64 if self.elem64 else 32
        return (self.data >> (bits * element)) & ((1 << bits) - 1)


class Request:
    """One line request as it appears on l1_req_."""

    def __init__(self, operation_number, write, line, elements):
        self.operation_number = operation_number
        self.write = write
        self.line = line
        self.elements = elements
        self.byte_enable = 0
        self.data = 0
        self.fault = False

    @property
    def leader(self):
        return self.elements[0]


def passes(operation, window):
    """Element groups that the comparator window issues one after another."""
    if operation.elem64 or window >= 16:
        return [list(range(operation.elements))]
    return [list(range(start, min(start + window, 16)))
            for start in range(0, 16, window)]


def line_requests(operation, operation_number=0, window=WINDOW):
    """Requests of one operation in the order in which they are sent."""
    requests = []
    for group in passes(operation, window):
        active = [e for e in group if operation.active(e)]
        if operation.merge_disable:
            groups = [[e] for e in active]
        else:
            by_line = {}
            for e in active:
                by_line.setdefault(operation.address(e) >> 6, []).append(e)
            groups = sorted(by_line.values(), key=lambda g: g[0])
        for elements in groups:
            line = operation.address(elements[0]) >> 6
            request = Request(operation_number, operation.scatter, line,
                              elements)
            for e in elements:
                offset = operation.address(e) & 0x3F
                enable = ((1 << operation.size) - 1) << offset
                request.byte_enable |= enable
                if operation.scatter:
                    shift = 8 * offset
                    width = 8 * operation.size
                    request.data &= ~(((1 << width) - 1) << shift)
                    request.data |= operation.element_data(e) << shift
            requests.append(request)
    return requests


class Completion:
    """Expected rob_ and wb_ fields of one operation."""

    def __init__(self, operation):
        self.tag = operation.tag
        self.scatter = operation.scatter
        self.fault = False
        self.pending = 0
        self.elem_en = 0
        self.data = 0
        self.first_request = 0
        self.requests = 0
        self.fault_lines = 0


# ----------------------------------------------------------------------------
# Unit
# ----------------------------------------------------------------------------

class Unit:
    """The unit, its L1 and the event counters, one operation at a time."""

    def __init__(self, window=WINDOW, fault_pages=()):
        self.window = window
        self.memory = Memory()
        self.fault_pages = set(fault_pages)
        self.requests = []
        self.completions = []
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.fault_seen = False

    def map_page(self, page):
        self.fault_pages.discard(page)

    def unmap_page(self, page):
        self.fault_pages.add(page)

    def faults(self, line):
        return ((line << 6) >> PAGE_SHIFT) in self.fault_pages

    def execute(self, operation):
        number = len(self.completions)
        completion = Completion(operation)
        completion.first_request = len(self.requests)
        values = {}
        first_fault = 16

        # requests in order
        for request in line_requests(operation, number, self.window):
            request.fault = self.faults(request.line)
            if request.fault:
                first_fault = min(first_fault, request.leader)
                completion.fault_lines += 1
            elif operation.scatter:
                self.memory.write_line(request.line, request.byte_enable,
                                       request.data)
            else:
                for e in request.elements:
                    values[e] = self.memory.read(operation.address(e),
                                                 operation.size)
            self.requests.append(request)
        completion.requests = len(self.requests) - completion.first_request

        # completion fields
        width = 8 * operation.size
        for e in range(operation.elements):
            if not operation.active(e):
                continue
            if e >= first_fault:
                completion.pending |= 1 << e
            elif not operation.scatter:
                completion.elem_en |= 1 << e
                completion.data |= values[e] << (width * e)
        completion.fault = first_fault < 16
        self.completions.append(completion)

        # event counters
        self.counters["OPS"] += 1
        self.counters["SCATTERS" if operation.scatter else "GATHERS"] += 1
        self.counters["REQUESTS"] += completion.requests
        self.counters["RESPONSES"] += completion.requests
        self.counters["FAULTS"] += int(completion.fault)
        self.counters["FAULT_LINES"] += completion.fault_lines
        self.fault_seen |= completion.fault
        return completion


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

def _self_check():
    unit = Unit(fault_pages={0x12345})

    # duplicates, highest element wins
    index = 0
    for e in range(16):
        index |= (4 * (e % 2)) << (32 * e)
    data = sum((0x100 + e) << (32 * e) for e in range(16))
    scatter = Operation(True, False, 0x1000, index, 0xFFFF, 0, 1, data)
    requests = line_requests(scatter, window=16)
    assert len(requests) == 1 and requests[0].byte_enable == 0xFF
    assert requests[0].data == (0x10F << 32) | 0x10E
    requests = line_requests(scatter)
    assert len(requests) == 2 and requests[1].leader == 8
    assert requests[0].data == (0x107 << 32) | 0x106
    assert requests[1].data == (0x10F << 32) | 0x10E
    unit.execute(scatter)
    gather = Operation(False, False, 0x1000, index, 0xFFFF, 0, 2)
    completion = unit.execute(gather)
    assert completion.elem_en == 0xFFFF
    assert (completion.data >> 32) & 0xFFFFFFFF == 0x10F

    # window of 8 requests a shared line twice
    assert len(line_requests(gather)) == 2
    assert len(line_requests(gather, window=16)) == 1

    # first faulting element from the lowest faulting leader
    index = 0x3 | (((0x12345 << 12) - 0x1000) << 64)
    gather = Operation(False, True, 0x1000, index, 0x03, 0, 3)
    completion = unit.execute(gather)
    assert completion.fault and completion.pending == 0x02
    assert completion.elem_en == 0x01

    # empty operation
    completion = unit.execute(Operation(False, True, 0, 0, 0xFF00, 0, 4))
    assert completion.requests == 0 and completion.pending == 0
    return True


if __name__ == "__main__":
    _self_check()
    print("gsu_ref self-check passed")
