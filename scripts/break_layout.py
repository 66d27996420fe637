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
    return result.stdout


def nets_of(text):
    """Spans of each net in the DEF's NETS section, by name."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    spans = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", text[start:end], re.S):
        spans[match.group(1)] = (start + match.start(2), start + match.end(2))
    return spans


def moved_synchronizer(text, chain, stage):
    """Takes a synchronizer's first stage out of its place in the chains and hangs it at the end of a chain."""
    spans = nets_of(text)
    body = {name: text[a:b] for name, (a, b) in spans.items()}
    term = lambda inst, pin: f"( {inst} {pin} )"
    with_term = lambda token: [name for name, value in body.items() if token in value]
    stage_scd = with_term(term(stage, "SCD"))
    stage_q = with_term(term(stage, "Q"))
    port = with_term(f"( PIN scan_out[{chain}] )")
    if len(stage_scd) != 1 or len(stage_q) != 1 or len(port) != 1:
        sys.exit(f"break_layout: {stage} or scan_out[{chain}] not found once in the nets")
    successors = re.findall(r"\( (\S+) SCD \)", body[stage_q[0]])
    if len(successors) != 1:
        sys.exit(f"break_layout: {stage} has {len(successors)} chain successors")
    # the stage's predecessor drives its successor, and the stage moves behind the chain's last flop
    body[stage_scd[0]] = body[stage_scd[0]].replace(term(stage, "SCD"), term(successors[0], "SCD"))
    body[stage_q[0]] = body[stage_q[0]].replace(term(successors[0], "SCD"), f"( PIN scan_out[{chain}] )")
    body[port[0]] = body[port[0]].replace(f"( PIN scan_out[{chain}] )", term(stage, "SCD"))
    for name, (a, b) in sorted(spans.items(), key=lambda item: -item[1][0]):
        text = text[:a] + body[name] + text[b:]
    return shifted(text, rf"(- scan_out\[{chain}\] \+ NET )\S+", lambda m: m.group(1) + stage_q[0])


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

    text = moved_synchronizer(open(top_def).read(), 8, "u_reset_core.first_stage$_DFF_PN0_")
    broken_scan = os.path.join(folder, "top_chain_on_synchronizer.def")
    open(broken_scan, "w").write(text)
    output = run_check(["--level", "primula_enc", "--def", broken_scan, "--block-lef", tile_lef,
                        "--place-growth", top_growth], {"scan"})
    if "ends on the synchronizer stage u_reset_core.first_stage" not in output:
        sys.exit("break_layout: the scan check did not name the chain that ends on the synchronizer")


if __name__ == "__main__":
    main()
