#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: shift simulation through every scan chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import lefdef  # noqa: E402
from scan_chains import ChainError, read_chains  # noqa: E402

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
EXTRA_BITS = 32
PERIOD_NS = 10


class ShiftError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros and physical cells")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--clocks", default="clk,clk_axil")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--hold", default="rst_n=1,rst_axil_n=1", help="inputs held at a value")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# netlist
# ----------------------------------------------------------------------------

def top_ports(text, top):
    match = re.search(r"\bmodule\s+\\?%s\b(.*?)\bendmodule\b" % re.escape(top), text, flags=re.S)
    if not match:
        raise ShiftError(f"no module {top} in the netlist")
    body = match.group(1)
    ports = {}
    for declaration in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+)?"
                                   r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;()]+?)\s*[;,)]", body):
        direction, msb, lsb, names = declaration.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
        for name in names.split(","):
            name = name.strip()
            if re.fullmatch(r"[A-Za-z_]\w*", name):
                ports[name] = (direction, width)
    if not ports:
        raise ShiftError(f"module {top} declares no port")
    return ports


def defined_modules(paths):
    names = set()
    for path in paths:
        text = Path(path).read_text(errors="replace")
        names.update(re.findall(r"^\s*(?:module|primitive)\s+(\w+)", text, flags=re.M))
        names.update(re.findall(r"^`\w+\((\w+)\)\s*$", text, flags=re.M))
    return names


def instantiated_masters(text):
    masters = set()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, flags=re.M):
        masters.add(match.group(1))
    return masters - {"module", "input", "output", "inout", "wire", "assign"}


def stub(lef, master):
    """Empty model of a macro or physical cell, outputs at zero."""
    pins = {}
    for name, pin in lef.macros[master]["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = pins.setdefault(base, {"direction": pin["direction"], "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    lines = [f"module {master} ("]
    declarations = []
    for base, entry in pins.items():
        direction = "output" if entry["direction"] == "OUTPUT" else "input"
        width = f"[{max(entry['bits'])}:0] " if entry["bits"] else ""
        declarations.append(f"  {direction} {width}{base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for base, entry in pins.items():
        if entry["direction"] == "OUTPUT":
            lines.append(f"  assign {base} = '0;")
    lines.append("endmodule")
    return "\n".join(lines)


def bit_select(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


# ----------------------------------------------------------------------------
# testbench
# ----------------------------------------------------------------------------

def testbench(top, ports, chains, clocks, scan_enable, hold, seed):
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] port_{name};")
    connections = ",\n".join(f"    .{name}(port_{name})" for name in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("  integer errors = 0;")
    lines.append("  integer cycle;")

    cycles = 0
    for chain in chains:
        length = len(chain["flops"])
        bits = length + EXTRA_BITS
        pattern = "".join(generator.choice("01") for _ in range(bits))
        chain["bits"] = bits
        cycles = max(cycles, length + bits)
        lines.append(f"  localparam bit [{bits - 1}:0] PATTERN_{chain['index']} = {bits}'b{pattern[::-1]};")

    lines.append("  initial begin")
    for name, (direction, width) in ports.items():
        if direction != "input":
            continue
        value = 1 if name == scan_enable else hold.get(name, 0)
        if name in clocks:
            value = 0
        lines.append(f"    port_{name} = {width}'d{value};")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for chain in chains:
        name, bit = bit_select(chain["scan_in"])
        target = f"port_{name}[{bit if bit is not None else 0}]"
        lines.append(f"      {target} = (cycle < {chain['bits']}) ? PATTERN_{chain['index']}[cycle] : 1'b0;")
    lines.append(f"      #{PERIOD_NS // 2};")
    for clock in clocks:
        lines.append(f"      port_{clock} = 1'b1;")
    lines.append("      #1;")
    for chain in chains:
        length = len(chain["flops"])
        name, bit = bit_select(chain["scan_out"])
        observed = f"port_{name}[{bit if bit is not None else 0}]"
        expected = f"(PATTERN_{chain['index']}[cycle - {length - 1}] ^ 1'b{chain['inverted']})"
        lines.append(f"      if (cycle >= {length - 1} && cycle - {length - 1} < {chain['bits']} && "
                     f"{observed} !== {expected}) begin")
        lines.append("        errors = errors + 1;")
        lines.append("        if (errors <= 20)")
        lines.append(f"          $display(\"mismatch: chain {chain['index']} cycle %0d bit %0d: "
                     f"scan_out %b, expected %b\", cycle, cycle - {length - 1}, {observed}, {expected});")
        lines.append("      end")
    lines.append(f"      #{PERIOD_NS // 2 - 1};")
    for clock in clocks:
        lines.append(f"      port_{clock} = 1'b0;")
    lines.append("    end")
    flops = sum(len(chain["flops"]) for chain in chains)
    lines.append(f"    $display(\"shifted %0d cycles through {len(chains)} chains, {flops} flops, "
                 f"%0d mismatches\", {cycles}, errors);")
    lines.append("    if (errors == 0)")
    lines.append("      $display(\"scan_shift: PASS\");")
    lines.append("    else")
    lines.append("      $display(\"scan_shift: FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# run
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(arguments.chains)
    text = lefdef.open_text(arguments.netlist).read()

    # every flavor runs on the RVT models
    text = re.sub(r"(_ASAP7_75t)_(?:L|SL|SRAM)\b", r"\1_R", text)
    (work / "netlist.v").write_text(text)

    instances = set(re.findall(r"^\s*[A-Za-z_]\w*\s+\\?(\S+)\s*\(", text, flags=re.M))
    for chain in chains:
        for flop in chain["flops"]:
            if flop not in instances:
                raise ShiftError(f"chain {chain['index']}: flop {flop} is not in the netlist")

    # the kit's UDP tables are left out, since Verilator cannot read them
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models = []
    for name in KIT_MODELS:
        source = (kit / name).read_text(errors="replace")
        source = re.sub(r"^primitive\b.*?^endprimitive\b", "", source, flags=re.S | re.M)
        (work / name).write_text(source)
        models.append(work / name)
    models.append(HERE / "cell_models.v")

    lef = lefdef.Lef()
    for path in arguments.lef:
        lef.read(path)
    missing = sorted(instantiated_masters(text) - defined_modules(models) - {arguments.top})
    missing = [name for name in missing if not re.search(r"\bmodule\s+%s\b" % name, text)]
    stubs = []
    for master in missing:
        if master not in lef.macros:
            raise ShiftError(f"no model and no LEF for {master}")
        stubs.append(stub(lef, master))
    (work / "stubs.v").write_text("\n\n".join(stubs) + "\n")

    ports = top_ports(text, arguments.top)
    clocks = [name for name in arguments.clocks.split(",") if name in ports]
    if not clocks:
        raise ShiftError("no clock port")
    if arguments.scan_enable not in ports:
        raise ShiftError(f"no port {arguments.scan_enable}")
    hold = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.hold.split(",") if item}
    for chain in chains:
        for key in ("scan_in", "scan_out"):
            if bit_select(chain[key])[0] not in ports:
                raise ShiftError(f"chain {chain['index']}: no port {chain[key]}")
    (work / "scan_shift_tb.sv").write_text(
        testbench(arguments.top, ports, chains, clocks, arguments.scan_enable, hold, arguments.seed))

    build = ["verilator", "--binary", "--timing", "-j", str(arguments.threads),
             "--build-jobs", str(arguments.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
             "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj"), "-o", "scan_shift_tb",
             str(work / "scan_shift_tb.sv"), str(work / "netlist.v"), str(work / "stubs.v")]
    build += [str(path) for path in models]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        raise ShiftError(f"the Verilator build failed, see {work / 'build.log'}")
    run = [str(work / "obj" / "scan_shift_tb"), "+verilator+rand+reset+2",
           f"+verilator+seed+{arguments.seed}"]
    result = subprocess.run(run, capture_output=True, text=True)
    (work / "run.log").write_text(result.stdout + result.stderr)
    print("\n".join(line for line in result.stdout.splitlines() if not line.startswith("- ")))
    if result.returncode or "scan_shift: PASS" not in result.stdout:
        if "scan_shift: FAIL" not in result.stdout:
            print("scan_shift: FAIL, the simulation ended early")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ShiftError, ChainError, lefdef.ParseError, OSError, KeyError) as error:
        print(f"scan_shift: FAIL, cannot run: {error}")
        sys.exit(2)
