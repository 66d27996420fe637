#!/usr/bin/env python3
"""Outline, signal pins and macro placements of a layout against a released one: a revision must keep them."""

import argparse
import re
import sys

PIN = re.compile(r"- (\S+) \+ NET \S+ \+ DIRECTION (\S+) \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) "
                 r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ [A-Z]+ [^+;]*)*? \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)


def read(path, macros):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"DIEAREA ([^;]*);", text)
    pins_start = text.find("\nPINS ")
    pins_end = text.find("END PINS", pins_start)
    components_start = text.find("\nCOMPONENTS ")
    components_end = text.find("END COMPONENTS", components_start)
    if not die or pins_start < 0 or pins_end < 0 or components_start < 0 or components_end < 0:
        sys.exit("compare floorplan: %s lacks a die area, pins or components" % path)
    pins = {match[0]: match[1:] for match in PIN.findall(text[pins_start:pins_end])}
    placed = {}
    for name, master, x, y, orient in COMPONENT.findall(text[components_start:components_end]):
        if any(re.fullmatch(pattern, master) for pattern in macros):
            placed[name] = (master, x, y, orient)
    return die.group(1).split(), pins, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout")
    parser.add_argument("release")
    parser.add_argument("--macro", action="append", default=[], help="master pattern of a macro whose place must stay")
    args = parser.parse_args()

    die, pins, placed = read(args.layout, args.macro)
    release_die, release_pins, release_placed = read(args.release, args.macro)
    failures = []
    if die != release_die:
        failures.append("outline %s against %s" % (" ".join(die), " ".join(release_die)))
    if not release_pins:
        failures.append("no signal pins in %s" % args.release)
    for name in sorted(set(pins) | set(release_pins)):
        if pins.get(name) != release_pins.get(name):
            failures.append("pin %s %s against %s" % (name, pins.get(name), release_pins.get(name)))
    if args.macro and not release_placed:
        failures.append("no macro of %s in %s" % (", ".join(args.macro), args.release))
    for name in sorted(set(placed) | set(release_placed)):
        if placed.get(name) != release_placed.get(name):
            failures.append("macro %s %s against %s" % (name, placed.get(name), release_placed.get(name)))

    for failure in failures[:20]:
        print("FAIL " + failure)
    if failures:
        print("compare floorplan: %d differences from %s" % (len(failures), args.release))
        sys.exit(1)
    print("compare floorplan: outline, %d pins and %d macros as in %s" % (len(pins), len(placed), args.release))


if __name__ == "__main__":
    main()
