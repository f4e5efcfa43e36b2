# ============================================================================
# record_run.py: one row of runs/runs.csv from a flow run
# ============================================================================

import argparse
import csv
import datetime
import json
import os
import re
import subprocess

LOGS = "build/flow/logs/asap7/gsu/base"
COLUMNS = ["run", "date", "commit", "stage", "wns_ps", "tns_ps", "hold_wns_ps",
           "overflow", "drc", "cell_area_um2", "cells"]

# stage name, metrics file, metrics prefix
STAGES = [
    ("place", "3_5_place_dp", "detailedplace"),
    ("cts", "4_1_cts", "cts"),
    ("grt", "5_1_grt", "globalroute"),
    ("route", "5_2_route", "detailedroute"),
    ("final", "6_report", "finish"),
]


def metrics(name):
    path = os.path.join(LOGS, name + ".json")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return json.load(handle)


def overflow():
    path = os.path.join(LOGS, "5_1_grt.log")
    if not os.path.exists(path):
        return ""
    found = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)",
                       open(path).read(), re.M)
    return found[-1] if found else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--table", default="runs/runs.csv")
    args = parser.parse_args()

    # Stages of this run: metrics files no older than the stage before, as
    # files of an earlier, longer run stay behind.
    done = []
    last = 0.0
    for stage, name, prefix in STAGES:
        path = os.path.join(LOGS, name + ".json")
        if not os.path.exists(path) or os.path.getmtime(path) < last:
            break
        last = os.path.getmtime(path)
        done.append((stage, metrics(name), prefix))
    if not done:
        raise SystemExit("record_run: no stage has metrics in %s" % LOGS)
    stage = done[-1][0]

    # Timing of the last stage that reported it: detailed routing reports none.
    for found_stage, found, found_prefix in done:
        if "%s__timing__setup__ws" % found_prefix in found:
            timing, prefix_timing = found, found_prefix
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True).stdout.strip()

    def value(source, source_prefix, key):
        number = source.get("%s__%s" % (source_prefix, key))
        return "" if number is None else "%.1f" % number if isinstance(number, float) else str(number)

    row = {
        "run": args.run,
        "date": datetime.date.today().isoformat(),
        "commit": commit,
        "stage": stage,
        "wns_ps": value(timing, prefix_timing, "timing__setup__ws"),
        "tns_ps": value(timing, prefix_timing, "timing__setup__tns"),
        "hold_wns_ps": value(timing, prefix_timing, "timing__hold__ws"),
        "overflow": overflow() if stage in ("grt", "route", "final") else "",
        "drc": value(done[3][1], "detailedroute", "route__drc_errors") if len(done) > 3 else "",
        "cell_area_um2": value(timing, prefix_timing, "design__instance__area__stdcell"),
        "cells": value(timing, prefix_timing, "design__instance__count__stdcell"),
    }
    new = not os.path.exists(args.table)
    with open(args.table, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(",".join(row[column] for column in COLUMNS))


if __name__ == "__main__":
    main()
