#!/usr/bin/env python3

import argparse
import json
import sys


def listed(path):
    names = {}
    if path:
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                name, _, reason = line.strip().partition(" ")
                names[name] = reason.strip()
    return names


def main():
    parser = argparse.ArgumentParser(description="points that differ against the list of changed registers")
    parser.add_argument("report")
    parser.add_argument("--changed", default="")
    args = parser.parse_args()

    report = json.load(open(args.report))
    changed = listed(args.changed)
    unlisted = 0
    for point in report["comparison"]["differences"]:
        name = point.get("candidate") or point.get("golden")
        if name in changed:
            print("changed %s: %s" % (name, changed[name]))
        else:
            print("differs %s" % name)
            unlisted += 1
    missing = [name for name in changed if name not in
               {point.get("candidate") or point.get("golden") for point in report["comparison"]["differences"]}]
    for name in missing:
        print("listed but equal %s" % name)
    if report["comparison"]["differences_truncated"]:
        print("more differences than reported")
        unlisted += 1
    return 1 if unlisted or missing else 0


if __name__ == "__main__":
    sys.exit(main())
