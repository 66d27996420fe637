#!/usr/bin/env python3
"""Lists the nets whose wiring differs between two DEFs of one design, a net that exists in one only included.
Wires are compared as merged runs on each layer and track, so a run that is only split differently is equal."""
import re
import sys
from collections import defaultdict


def geometry(routing):
    # runs keyed by layer, direction and track; vias and patches as they are written
    runs = defaultdict(list)
    others = set()
    for part in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        tokens = re.findall(r"\(\s*[^()]*\)|[^\s()]+", part)
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            elif token == "RECT":
                others.add((layer, points[-1], "RECT", tokens[index + 1]))
                index += 1
            elif token in ("+", "SHAPE", "MASK", "VIRTUAL", "STYLE"):
                others.add((layer, token, tokens[index + 1] if index + 1 < len(tokens) else ""))
                index += 1
            else:
                others.add((token, points[-1] if points else None))
            index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 == y1 and x0 != x1:
                runs[(layer, "h", y0)].append((min(x0, x1), max(x0, x1)))
            elif x0 == x1 and y0 != y1:
                runs[(layer, "v", x0)].append((min(y0, y1), max(y0, y1)))
        if len(points) == 1:
            others.add((layer, points[0]))
    merged = {}
    for key, spans in runs.items():
        spans.sort()
        joined = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        merged[key] = [tuple(span) for span in joined]
    return merged, others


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
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])))
        routed = statement.find("+ ROUTED")
        nets[name] = (pins, geometry(statement[routed:]) if routed >= 0 else None)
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
