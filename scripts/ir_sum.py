#!/usr/bin/env python3
import argparse
import json
import os
import sys

TILE_LIMIT = 1.0
TOP_LIMIT = 2.0
SUM_LIMIT = 3.0


class CheckError(Exception):
    pass


def worst_drop(report_dir, name):
    path = os.path.join(report_dir, name, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"no sign-off report {path}")
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not readable: {error}")
    if report.get("name") != name:
        raise CheckError(f"{path} is the report of {report.get('name')}, not {name}")
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        raise CheckError(f"{path} has no ir check")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise CheckError(f"{path} has no ir_drop_pct figure")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description="tile and top static drop against the shared budget")
    parser.add_argument("--reports", default="build/signoff")
    parser.add_argument("--tile", default="track_tile")
    parser.add_argument("--top", default="primula_enc")
    args = parser.parse_args()

    try:
        tile = worst_drop(args.reports, args.tile)
        top = worst_drop(args.reports, args.top)
    except CheckError as error:
        print(f"IR SUM FAIL: {error}")
        return 1

    total = tile + top
    faults = [text for text, bad in (
        (f"tile over {TILE_LIMIT}%", tile > TILE_LIMIT),
        (f"top over {TOP_LIMIT}%", top > TOP_LIMIT),
        (f"sum over {SUM_LIMIT}%", total > SUM_LIMIT)) if bad]
    verdict = "FAIL" if faults else "PASS"
    print(f"IR SUM {verdict}: tile {tile:.2f}% + top {top:.2f}% = {total:.2f}% of the supply "
          f"(limits {TILE_LIMIT}, {TOP_LIMIT}, {SUM_LIMIT}%)" + (": " + ", ".join(faults) if faults else ""))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
