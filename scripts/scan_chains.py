# ============================================================================
# scan_chains.py: reader of the flow's scan chain list
# ============================================================================

import re

from lefdef import plain


class ChainError(Exception):
    pass


HEADER = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+inverted\s+([01])$")


def read_chains(path):
    """Chains in list order: index, clock, ports, inversion and flops.

    Flop names are kept without their escapes, as in the Verilog netlist.
    """
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            match = HEADER.match(text)
            if match:
                chains.append({"index": int(match.group(1)), "clock": match.group(2),
                               "scan_in": match.group(3), "scan_out": match.group(4),
                               "inverted": int(match.group(5)), "flops": []})
            elif text.startswith("chain"):
                raise ChainError(f"{path}:{number}: cannot read chain header '{text}'")
            elif len(text.split()) == 1 and chains:
                chains[-1]["flops"].append(plain(text))
            else:
                raise ChainError(f"{path}:{number}: cannot read '{text}'")
    if not chains:
        raise ChainError(f"{path}: no chain")
    indices = [chain["index"] for chain in chains]
    if len(set(indices)) != len(indices):
        raise ChainError(f"{path}: a chain index is repeated")
    for chain in chains:
        if not chain["flops"]:
            raise ChainError(f"{path}: chain {chain['index']} has no flop")
    return chains
