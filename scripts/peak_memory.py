#!/usr/bin/env python3
# ============================================================================
# peak_memory.py: peak resident memory of a command's process tree
# ============================================================================

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

PAGE = os.sysconf("SC_PAGE_SIZE")


def children_of():
    parents = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        parents.setdefault(int(fields[1]), []).append(int(entry.name))
    return parents


def tree_rss(root):
    """Resident bytes of root and every process below it."""
    parents = children_of()
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        try:
            total += int(Path(f"/proc/{pid}/statm").read_text().split()[1]) * PAGE
        except (OSError, IndexError, ValueError):
            pass
        stack.extend(parents.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between samples")
    parser.add_argument("--log", help="file for the samples, one line each")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    if not arguments.command:
        parser.error("no command given")

    start = time.time()
    process = subprocess.Popen(arguments.command)
    peak, peak_time = 0, 0.0
    log = open(arguments.log, "w") if arguments.log else None
    while process.poll() is None:
        rss = tree_rss(process.pid)
        if rss > peak:
            peak, peak_time = rss, time.time() - start
        if log:
            log.write(f"{time.time() - start:8.0f} {rss / 2**30:7.2f}\n")
            log.flush()
        time.sleep(arguments.interval)
    elapsed = time.time() - start
    print(f"peak_memory: {peak / 2**30:.1f} GiB resident at {peak_time / 60:.1f} min of "
          f"{elapsed / 60:.1f} min, exit {process.returncode}: {' '.join(arguments.command)}",
          file=sys.stderr)
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
