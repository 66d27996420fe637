#!/usr/bin/env python3
"""Copy of a DEF with one component moved, a bad input for the floorplan comparison."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--dx", type=int, default=480, help="database units")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    pattern = re.compile(r"(^\s*- %s \S+(?: \+ [A-Z]+ [^+;]*)*? \+ (?:FIXED|FIRM|PLACED) \( )(-?\d+)( -?\d+ \))"
                         % re.escape(args.instance), re.M)
    moved, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + args.dx) + match.group(3),
                                text, count=1)
    if count != 1:
        sys.exit("move component: no placed %s in %s" % (args.instance, args.def_file))
    with open(args.out, "w") as handle:
        handle.write(moved)


if __name__ == "__main__":
    main()
