#!/usr/bin/env python3
"""Design file of an ECO level: the patched copy's design file, with its paths taken from the project root."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design file inside the patched copy")
    parser.add_argument("root", help="the patched copy, from the project root")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    def moved(path):
        full = os.path.join(args.root, path)
        if not os.path.exists(full):
            sys.exit("eco design: %s is not in %s" % (path, args.root))
        return full

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc") or []]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = [path for path in bench["data"] if path.endswith("tests/cases")]
    if len(cases) != 1:
        sys.exit("eco design: the bench reads %d case folders" % len(cases))
    bench["plusargs"] = ["%s +cases=%s" % (entry, cases[0]) for entry in bench["plusargs"]]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
