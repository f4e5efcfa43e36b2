#!/usr/bin/env python3
# ============================================================================
# memory_clock_check.py: memory clock pulses against enables on a netlist
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
sys.path.insert(0, str(HERE))
import lefdef  # noqa: E402
from scan_shift import KIT_MODELS, ShiftError, defined_modules, instantiated_masters, stub  # noqa: E402

BANKS = 16
QUEUE_RAMS = 4
MEMORY_PINS = [(f"u_bank_{bank}.u_ram", "fakeregfile_32x46", pin, enable)
               for bank in range(BANKS) for pin, enable in (("rclk", "ren_in"), ("wclk", "wen_in"))]
MEMORY_PINS += [(f"u_op_queue.u_queue_ram_{ram}.u_ram", "fakeram7_64x256", "clk", "ce_in")
                for ram in range(QUEUE_RAMS)]
RUN = "workload"
ROW = re.compile(r"memory_clock: (\S+) edges (\d+) enabled (\d+) disabled (\d+) missed (\d+) stray (\d+)")


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="gsu")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros and physical cells")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the simulation")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# bench settings
# ----------------------------------------------------------------------------

def bench_variable(name):
    """Value of a variable of the bench's own makefile, as make expands it."""
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", str(ROOT / "tb/bench.mk"),
                             f"BENCH_ROOT={ROOT}", "--eval", f"print-value: ; @echo $({name})",
                             "print-value"], capture_output=True, text=True, cwd=ROOT)
    value = result.stdout.strip()
    if result.returncode or not value:
        raise CheckError(f"tb/bench.mk gives no {name}")
    return value.split()


# ----------------------------------------------------------------------------
# netlist
# ----------------------------------------------------------------------------

def memory_instances(text):
    """Instance name to master and connected pins of every macro that the check knows."""
    masters = {master for _, master, _, _ in MEMORY_PINS}
    found = {}
    for match in re.finditer(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);", text, flags=re.M | re.S):
        master, instance, body = match.groups()
        if master in masters:
            found[instance] = (master, set(re.findall(r"\.(\w+)\s*\(", body)))
    return found


def check_instances(found):
    problems = []
    for instance, master, pin, enable in MEMORY_PINS:
        if instance not in found:
            problems.append(f"no instance {instance}")
        elif found[instance][0] != master:
            problems.append(f"{instance} is a {found[instance][0]}, not a {master}")
        else:
            problems += [f"{instance} has no pin {name}" for name in (pin, enable)
                         if name not in found[instance][1]]
    known = {instance for instance, _, _, _ in MEMORY_PINS}
    problems += [f"{instance} ({master}) is not in the check's list"
                 for instance, (master, _) in sorted(found.items()) if instance not in known]
    return sorted(set(problems))


def top_module():
    lines = ["`timescale 1ns/1ps", "module memory_clock_top;", "", "  gsu_tb bench ();", ""]
    for index, (instance, _, pin, enable) in enumerate(MEMORY_PINS):
        lines += [f"  memory_clock_monitor #(.NAME(\"{instance}/{pin}\")) u_pin_{index} (",
                  "    .clk    (bench.clk),",
                  f"    .pin    (bench.dut.\\{instance} .{pin}),",
                  f"    .enable (bench.dut.\\{instance} .{enable})",
                  "  );", ""]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# results
# ----------------------------------------------------------------------------

def read_rows(output):
    rows = {}
    bench = None
    unparsed = []
    for line in output.splitlines():
        if line.startswith("memory_clock:"):
            match = ROW.fullmatch(line.strip())
            if not match:
                unparsed.append(line)
                continue
            name = match.group(1)
            if name in rows:
                unparsed.append(line)
            rows[name] = [int(value) for value in match.groups()[1:]]
        elif line.strip() in ("BENCH PASS", "BENCH FAIL"):
            bench = line.strip()
    return rows, bench, unparsed


def report(rows):
    failures = []
    print(f"{'memory clock pin':<34} {'edges':>7} {'enabled':>8} {'disabled':>9} {'missed':>7} {'stray':>6}")
    for instance, _, pin, _ in MEMORY_PINS:
        name = f"{instance}/{pin}"
        if name not in rows:
            print(f"{name:<34} {'-':>7} {'-':>8} {'-':>9} {'-':>7} {'-':>6}  no result")
            failures.append(f"{name}: no result")
            continue
        edges, enabled, disabled, missed, stray = rows[name]
        faults = []
        if disabled:
            faults.append("edges with the enable low")
        if missed:
            faults.append("enabled cycles without an edge")
        if stray:
            faults.append("edges off the clock edge")
        if edges != enabled:
            faults.append("edges differ from enabled cycles")
        if enabled == 0:
            faults.append("never enabled")
        print(f"{name:<34} {edges:>7} {enabled:>8} {disabled:>9} {missed:>7} {stray:>6}"
              + (f"  {', '.join(faults)}" if faults else ""))
        failures += [f"{name}: {fault}" for fault in faults]
    return failures


# ----------------------------------------------------------------------------
# run
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    text = lefdef.open_text(arguments.netlist).read()

    # every flavor runs on the RVT models
    text = re.sub(r"(_ASAP7_75t)_(?:L|SL|SRAM)\b", r"\1_R", text)
    if not re.search(r"\bmodule\s+\\?%s\b" % re.escape(arguments.top), text):
        raise CheckError(f"no module {arguments.top} in the netlist")

    problems = check_instances(memory_instances(text))
    if problems:
        for problem in problems:
            print(f"memory_clock: {problem}")
        print("memory_clock: FAIL, the netlist does not hold the memories checked")
        return 1
    (work / "netlist.v").write_text(text)

    # the kit's UDP tables are left out, since Verilator cannot read them
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    cell_models = []
    for name in KIT_MODELS:
        source = (kit / name).read_text(errors="replace")
        source = re.sub(r"^primitive\b.*?^endprimitive\b", "", source, flags=re.S | re.M)
        (work / name).write_text(source)
        cell_models.append(work / name)
    cell_models.append(HERE / "cell_models.v")
    memory_models = sorted((ROOT / "model/sram").glob("*.sv"))

    # macros without a model, and physical cells, get empty stubs
    lef = lefdef.Lef()
    for path in arguments.lef:
        lef.read(path)
    known = defined_modules(cell_models + memory_models) | {arguments.top}
    stubs = []
    for master in sorted(instantiated_masters(text) - known):
        if re.search(r"\bmodule\s+%s\b" % master, text):
            continue
        if master not in lef.macros:
            raise CheckError(f"no model and no LEF for {master}")
        stubs.append(stub(lef, master))
    (work / "stubs.v").write_text("\n\n".join(stubs) + "\n")
    (work / "memory_clock_top.sv").write_text(top_module())

    bench_files = bench_variable("BENCH_TB")
    run_arguments = bench_variable(f"BENCH_ARGS_{RUN}") + bench_variable("BENCH_PERIOD")

    # The run takes under a second, so the C++ is built unoptimized to save
    # about a minute of build time.
    build = ["verilator", "--binary", "--timing", "-j", str(arguments.threads),
             "--build-jobs", str(arguments.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", "1ns/1ps", "--top-module", "memory_clock_top",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "-Mdir", str(work / "obj"), "-o", "memory_clock_top"]
    build += [str(path) for path in cell_models + memory_models]
    build += [str(work / "netlist.v"), str(work / "stubs.v")] + bench_files
    build += [str(HERE / "memory_clock_monitor.sv"), str(work / "memory_clock_top.sv")]
    start = time.monotonic()
    with open(work / "build.log", "w") as log:
        result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT)
    compiled = time.monotonic()
    if result.returncode:
        raise CheckError(f"the Verilator build failed, see {work / 'build.log'}")

    # the bench reads its cases from the repository root
    run = [str(work / "obj" / "memory_clock_top")] + run_arguments
    try:
        result = subprocess.run(run, capture_output=True, text=True, cwd=ROOT, timeout=arguments.timeout)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) \
            else (error.stdout or "")
        status = None
    finished = time.monotonic()
    (work / "run.log").write_text(output)
    print(f"run {RUN} ({' '.join(run_arguments)}): build {compiled - start:.0f} s, "
          f"simulation {finished - compiled:.0f} s")

    rows, bench, unparsed = read_rows(output)
    failures = report(rows)
    for line in unparsed:
        failures.append(f"unparsed line: {line}")
    if status is None:
        failures.append(f"the simulation did not finish in {arguments.timeout} s")
    elif status:
        failures.append(f"the simulation exited with status {status}")
    if bench != "BENCH PASS":
        failures.append(f"the bench ended with {bench or 'no verdict'}")
    unknown = sorted(set(rows) - {f"{instance}/{pin}" for instance, _, pin, _ in MEMORY_PINS})
    failures += [f"{name}: not in the check's list" for name in unknown]

    if failures:
        for failure in failures[:40]:
            print(f"memory_clock: {failure}")
        print(f"memory_clock: FAIL, {len(failures)} faults on {len(MEMORY_PINS)} pins")
        return 1
    print(f"memory_clock: PASS, {len(MEMORY_PINS)} pins pulse in exactly their enabled cycles")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, ShiftError, lefdef.ParseError, OSError, KeyError) as error:
        print(f"memory_clock: FAIL, cannot run: {error}")
        sys.exit(2)
