#!/usr/bin/env python3
"""Breaks copies of the placed DEFs on purpose; the floorplan check must fail each on the items broken."""

import os
import re
import subprocess
import sys


def shifted(text, pattern, change):
    result, count = re.subn(pattern, change, text, count=1)
    if count != 1:
        sys.exit(f"break_layout: nothing matched {pattern}")
    return result


def run_check(arguments, expected):
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py"] + arguments, capture_output=True, text=True)
    failed = {line.split(":")[0][5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")}
    print(result.stdout, end="")
    missing = expected - failed
    if result.returncode == 0 or missing:
        sys.exit(f"break_layout: the check did not fail on {', '.join(sorted(missing)) or 'the copy'}")
    print(f"break_layout: the check failed on {', '.join(sorted(expected))}, as it must")


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: break_layout.py TILE_DEF TOP_DEF TILE_LEF TILE_GROWTH TOP_GROWTH")
    tile_def, top_def, tile_lef, tile_growth, top_growth = sys.argv[1:]
    folder = "build/check_bad"
    os.makedirs(folder, exist_ok=True)

    text = open(tile_def).read()
    text = shifted(text, r"(- \S*slice_y_\d+\\\[\d+\\\]\S* \S+ \+ FIXED \( )(\d+)( \d+ \))",
                   lambda m: m.group(1) + str(int(m.group(2)) + 30000) + m.group(3))
    broken_tile = os.path.join(folder, "tile_slice_moved.def")
    open(broken_tile, "w").write(text)
    run_check(["--level", "track_tile", "--def", broken_tile, "--place-growth", tile_growth], {"slices"})

    text = open(top_def).read()
    text = shifted(text, r"(- \S*u_learn_ram\.u_macro RM_\S+ \+ FIXED \( \d+ \d+ \) )N", r"\1FS")
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    if not die:
        sys.exit("break_layout: no die area in the top's DEF")
    corner = f"{int(die.group(1)) - 150000} {int(die.group(2)) - 150000}"
    text = shifted(text, r"(- \S+ sg13g2_sdf\S+ \+ PLACED \( )\d+ \d+( \) \w+)", r"\g<1>" + corner + r"\2")
    broken_top = os.path.join(folder, "top_macro_keepout.def")
    open(broken_top, "w").write(text)
    run_check(["--level", "primula_enc", "--def", broken_top, "--block-lef", tile_lef, "--place-growth", top_growth],
              {"macro_orientation", "keepout_cells"})


if __name__ == "__main__":
    main()
