#!/usr/bin/env python3
"""Failing setup endpoints of a full path report, counted by unit and path class."""

import argparse
import json
import re
import sys

# instance prefixes of the units, longest first where one holds another
UNITS = [
    "harmonics.u_harmonic_estimate", "harmonics.u_lms", "u_harmonic_subtract", "u_conditioning", "u_input",
    "u_cordic", "u_observer", "u_sector_correction", "u_projection", "u_config", "u_output",
    "u_nonius", "u_reg_file", "u_reg_port", "u_reset_core", "u_reset_reg", "u_table",
]

CLASSES = [
    "observer update loop", "LMS multiply and coefficient write", "lane forwarding and read-modify-write",
    "conditioning", "harmonic estimate and products", "CORDIC", "projection", "nonius", "table interpolation",
    "SRAM reads and writes", "top-to-tile crossings", "configuration bus", "port paths", "reset release",
    "other",
]

PIN_LINE = re.compile(r"^\s*(?:(\d+)\s+(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) [v^] (\S+) \((\S+)\)")
PORT_LINE = re.compile(r"^\s*(?:(\d+)\s+(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) [v^] (\S+) \((in|out)\)")
SRAM = re.compile(r"\.u_(cor|learn)_ram\.u_macro$")
TILE = re.compile(r"^u_tile\d[./]")


def unit_of(name):
    if "/" not in name:
        return "port"
    instance = name.rsplit("/", 1)[0]
    tile = TILE.match(instance)
    inner = instance[tile.end():] if tile else instance
    if SRAM.search(inner):
        return "sram"
    for unit in UNITS:
        if inner.startswith(unit + ".") or inner.startswith(unit + "_") or inner == unit:
            return unit
    return "top" if not tile else "tile"


def classify(path, level):
    start, end = path["start_pin"], path["end_pin"]
    su, eu = unit_of(start), unit_of(end)
    crosses = level == "flat" and (bool(TILE.match(start)) != bool(TILE.match(end)))
    if path["check"] in ("recovery", "removal") or path["start"] in ("rst_core_n", "rst_reg_n"):
        return "reset release"
    if "sram" in (su, eu):
        return "SRAM reads and writes"
    if crosses:
        return "top-to-tile crossings"
    if su == "port" or eu == "port":
        return "port paths"
    if "u_config" in (su, eu) or "u_reg_file" in (su, eu) or "u_reg_port" in (su, eu):
        return "configuration bus"
    if su == eu == "u_observer":
        return "observer update loop"
    if su == eu == "harmonics.u_lms":
        return "LMS multiply and coefficient write"
    if eu == "u_table" and su == "u_table":
        lane = re.search(r"u_lane\d\.", end)
        return "lane forwarding and read-modify-write" if lane else "table interpolation"
    return {
        "u_input": "conditioning", "u_conditioning": "conditioning",
        "harmonics.u_harmonic_estimate": "harmonic estimate and products",
        "harmonics.u_lms": "harmonic estimate and products", "u_harmonic_subtract": "harmonic estimate and products",
        "u_cordic": "CORDIC", "u_observer": "CORDIC", "u_sector_correction": "projection", "u_projection": "projection",
        "u_output": "projection", "u_nonius": "nonius", "u_table": "table interpolation",
    }.get(eu, "other")


def parse(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n", 1)[0].split(" (")[0]
        end = re.search(r"Endpoint: (\S+)", block)
        check = re.search(r"\((\w+) check against|\(output port", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
        if not (end and slack and "data arrival time" in block):
            sys.exit("unparsed path from " + start)
        arrival, required = block.split("data arrival time", 1)
        lines = arrival.split("\n")
        launch = None
        for index, line in enumerate(lines):
            if "input external delay" in line:
                launch = index
                break
        if launch is None:
            for index, line in enumerate(lines):
                match = PIN_LINE.match(line)
                if match and match.group(6).rsplit("/", 1)[0] == start and match.group(1) is None:
                    launch = index
                    break
        if launch is None:
            sys.exit("no launch point on the path from " + start)
        launch_time = float(lines[launch - 1].split()[-5]) if "input external delay" in lines[launch] else \
            float(PIN_LINE.match(lines[launch]).group(5))
        cell = wire = 0.0
        depth = 0
        fanout = 0
        load = 0.0
        start_pin = None
        for line in lines[launch:]:
            match = PIN_LINE.match(line) or PORT_LINE.match(line)
            if not match:
                continue
            if start_pin is None:
                start_pin = match.group(6)
                if match.group(1) is None:
                    continue
            delay = float(match.group(4))
            if match.group(1) is not None:
                cell += delay
                depth += 1
                fanout = max(fanout, int(match.group(1)))
                load = max(load, float(match.group(2)))
            else:
                wire += delay
            end_pin = match.group(6)
        capture = None
        for line in required.split("\n"):
            match = PIN_LINE.match(line)
            if match and match.group(1) is None:
                capture = float(match.group(5))
        period = re.search(r"^\s+(\d+\.\d+)\s+(\d+\.\d+)\s+clock \S+ \(rise edge\)", required, re.M)
        external = re.search(r"(-?\d+\.\d+)\s+\S+\s+output external delay", required)
        skew = None
        crpr = re.search(r"(-?\d+\.\d+)\s+\S+\s+clock reconvergence pessimism", required)
        if capture is not None and period and "input external delay" not in lines[launch]:
            # the common path's credit counts as skew, since the derates add it to both arrivals
            skew = capture - float(period.group(2)) - launch_time + (float(crpr.group(1)) if crpr else 0.0)
        paths.append({
            "start": start, "end": end.group(1), "check": check.group(1) if check and check.group(1) else "output",
            "slack": float(slack.group(1)), "depth": depth, "cell": cell, "wire": wire, "fanout": fanout, "load": load,
            "launch": launch_time, "skew": skew, "start_pin": start_pin or start, "end_pin": end_pin,
            "external_out": float(external.group(1)) if external else None,
        })
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--level", required=True, choices=["track_tile", "primula_enc", "flat"])
    parser.add_argument("--json")
    args = parser.parse_args()
    paths = parse(open(args.report).read())
    if not paths:
        sys.exit("no paths in " + args.report)
    rows = {}
    worst = {}
    for path in paths:
        key = classify(path, args.level)
        unit = unit_of(path["end_pin"])
        row = rows.setdefault((key, unit), {"count": 0, "tns": 0.0, "wns": 0.0})
        row["count"] += 1
        row["tns"] += path["slack"]
        row["wns"] = min(row["wns"], path["slack"])
        if key not in worst or path["slack"] < worst[key]["slack"]:
            worst[key] = path
    print(f"level {args.level}: {len(paths)} failing endpoints, worst {min(p['slack'] for p in paths):.3f} ns, "
          f"total {sum(p['slack'] for p in paths):.2f} ns")
    print()
    print(f"{'class':<40} {'end unit':<31} {'count':>5} {'wns':>7} {'tns':>8}")
    for key in sorted(rows, key=lambda k: (CLASSES.index(k[0]), k[1])):
        row = rows[key]
        print(f"{key[0]:<40} {key[1]:<31} {row['count']:5d} {row['wns']:7.3f} {row['tns']:8.2f}")
    print()
    print(f"{'class':<40} {'slack':>7} {'depth':>5} {'cell':>6} {'wire':>6} {'fanout':>6} {'load':>6} {'skew':>6}  start -> end")
    for key in sorted(worst, key=CLASSES.index):
        path = worst[key]
        skew = "" if path["skew"] is None else f"{path['skew']:6.3f}"
        print(f"{key:<40} {path['slack']:7.3f} {path['depth']:5d} {path['cell']:6.3f} {path['wire']:6.3f} "
              f"{path['fanout']:6d} {path['load']:6.3f} {skew:>6}  {path['start']} -> {path['end']}")
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"paths": paths}, out)


if __name__ == "__main__":
    main()
