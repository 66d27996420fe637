#!/usr/bin/env python3
"""Summarizes a full report_checks file: slack, group, start, end and logic depth of each path, worst first."""

import re
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: worst_paths.py REPORT [COUNT]")
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 15
    text = open(sys.argv[1]).read()
    rows = []
    for path in text.split("Startpoint:")[1:]:
        start = path.split("\n")[0].strip()
        end = re.search(r"Endpoint: (\S+)", path)
        group = re.search(r"Path Group: (\S+)", path)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", path)
        if not (end and group and slack):
            sys.exit("unparsed path in " + sys.argv[1])
        arrival = path.split("data arrival time")[0]
        depth = len(re.findall(r"^\s+(?:\d+\s+)?-?\d+\.\d+\s+-?\d+\.\d+ [v^] \S+/\S+ \(", arrival, re.M)) - 1
        rows.append((float(slack.group(1)), group.group(1), start.split(" (")[0], end.group(1), depth))
    if not rows:
        sys.exit("no paths in " + sys.argv[1])
    print(f"{'slack':>7}  {'group':<12} {'depth':>5}  start -> end")
    for slack, group, start, end, depth in sorted(rows)[:count]:
        print(f"{slack:7.2f}  {group:<12} {depth:5d}  {start} -> {end}")


if __name__ == "__main__":
    main()
