#!/usr/bin/env python3
"""Writes a sign-off [frozen] table whose except list is a metal-only stage's own list of changed nets."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the start DEF, as the configuration names it")
    parser.add_argument("--keep", required=True, help="kept items, comma-separated")
    parser.add_argument("--layers", required=True, help="layers that may change, comma-separated")
    parser.add_argument("--nets", action="append", required=True, help="file of changed net names, one a line")
    parser.add_argument("--pattern", action="append", default=[], help="an except entry that is a pattern")
    parser.add_argument("--reason", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = set()
    for path in args.nets:
        try:
            with open(path) as handle:
                names.update(line.strip() for line in handle if line.strip())
        except OSError as error:
            print(f"frozen table: FAIL {error}")
            return 1
    names = sorted(name for name in names if not any(name.startswith(p.rstrip("*")) for p in args.pattern))
    if not names:
        print("frozen table: FAIL the stage lists no changed net")
        return 1

    def array(items):
        lines = []
        line = " "
        for item in items:
            text = json.dumps(item) + ","
            if len(line) + len(text) + 1 > 116:
                lines.append(line)
                line = " "
            line += " " + text
        lines.append(line.rstrip(","))
        return "[\n" + "\n".join(lines) + "\n]"

    with open(args.out, "w") as handle:
        handle.write("# written by scripts/frozen_table.py (make eco3-frozen-table) from the ECO 3 stage's lists of changed\n")
        handle.write("# and rerouted nets; make eco3-checks fails when the stage's lists and this table part\n")
        handle.write("[frozen]\n")
        handle.write(f"start = {json.dumps(args.start)}\n")
        handle.write(f"keep = {json.dumps(args.keep.split(','))}\n")
        handle.write(f"layers = {json.dumps(args.layers.split(','))}\n")
        handle.write(f"except = {array(args.pattern + names)}\n")
        handle.write(f"reason = {json.dumps(args.reason)}\n")
    print(f"frozen table: {len(names)} nets and {len(args.pattern)} patterns in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
