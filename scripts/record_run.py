#!/usr/bin/env python3
"""Appends a run's synthesis and placement figures of both levels to runs/runs.csv."""

import datetime
import os
import subprocess
import sys

LEVELS = ("track_tile", "primula_enc")


def figures(path):
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and not line.startswith("#"):
            values[words[0]] = words[1]
    return values


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "flow", "constraints", "tools", "Makefile"],
                           capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("+" if dirty.stdout.strip() else "")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: record_run.py RUN")
    run = sys.argv[1]
    date = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d")
    rows = []
    for level in LEVELS:
        synth = figures(f"build/{level}/synth_results.txt")
        place = figures(f"build/{level}/3_place.metrics")
        rows.append([run, date, level, "synth", "", "", "", "n/a", "n/a",
                     f"{float(synth['area']):.0f}", synth["cells"], commit()])
        rows.append([run, date, level, "place", place["setup_wns_ns"], place["setup_tns_ns"], place["hold_wns_ns"],
                     place.get("route_overflow", "n/a"), "n/a", place["cell_area_um2"], place["cells"], commit()])
    with open("runs/runs.csv", "a") as table:
        for row in rows:
            table.write(",".join(row) + "\n")
    for row in rows:
        print(",".join(row))


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError, subprocess.CalledProcessError) as error:
        sys.exit(f"record_run: {error}")
