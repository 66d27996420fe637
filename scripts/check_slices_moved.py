#!/usr/bin/env python3
import argparse
import os
import re
import sys

SLICE = re.compile(r"(?:^|[./])slice_[xyz]_[0-9]+\[[0-9]+\]")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


class CheckError(Exception):
    pass


def slice_locations(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    text = open(path).read()
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} has no COMPONENTS section")
    locations = {}
    for statement in match.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if not SLICE.search(name):
            continue
        placed = PLACED.search(statement)
        if not placed:
            raise CheckError(f"{path}: slice register {name} is not placed")
        locations[name] = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
    if not locations:
        raise CheckError(f"{path} holds no slice registers")
    return locations


def main():
    parser = argparse.ArgumentParser(description="slice registers keep their placed location through routing")
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    args = parser.parse_args()

    try:
        placed = slice_locations(args.placed)
        routed = slice_locations(args.routed)
    except CheckError as error:
        print(f"SLICES MOVED FAIL: {error}")
        return 1

    moved = sorted(name for name in placed if name in routed and routed[name] != placed[name])
    missing = sorted(set(placed) - set(routed))
    added = sorted(set(routed) - set(placed))
    for name in moved[:10]:
        print(f"moved {name}: {placed[name]} -> {routed[name]}")
    for name in missing[:10]:
        print(f"missing after routing {name}")
    for name in added[:10]:
        print(f"new after placement {name}")
    verdict = "FAIL" if moved or missing or added else "PASS"
    print(f"SLICES MOVED {verdict}: {len(moved)} of {len(placed)} slice registers moved, "
          f"{len(missing)} missing, {len(added)} new ({os.path.basename(args.placed)} to {os.path.basename(args.routed)})")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
