#!/usr/bin/env python3
"""Lists the nets whose wiring differs between two DEFs of one design, a net that exists in one only included."""
import re
import sys


def wiring(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"changed wiring: FAIL {path} has no NETS section")
    nets = {}
    for statement in re.split(r"\n\s*- ", text[start:end])[1:]:
        statement = statement.rsplit(";", 1)[0]
        name = statement.split(None, 1)[0]
        routed = statement.find("+ ROUTED")
        nets[name] = " ".join(statement[routed:].split()) if routed >= 0 else ""
    if not nets:
        raise SystemExit(f"changed wiring: FAIL no nets in {path}")
    return nets


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: changed_wiring.py BEFORE.def AFTER.def")
    before = wiring(sys.argv[1])
    after = wiring(sys.argv[2])
    for name in sorted(set(before) | set(after)):
        if before.get(name) != after.get(name):
            print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
