#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB_DIR = os.environ.get("CELL_LIB_DIR") or os.path.join(KIT, "sg13g2_stdcell", "lib")
CELL_LIBERTY = {"slow": "sg13g2_stdcell_slow_1p08V_125C.lib", "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib"}
SRAM_CORNER = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# words that only the sign-off helper gives, and that a stand-alone SDC must not need
FOREIGN = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|/opt/signoff|SIGNOFF_MODE|::env\(", re.M)


class CheckError(Exception):
    pass


def corner_files(pairs, what):
    files = {}
    for pair in pairs or []:
        corner, _, path = pair.partition("=")
        if corner not in CELL_LIBERTY or not path:
            raise CheckError(f"{what} '{pair}' is not CORNER=FILE with a corner of {sorted(CELL_LIBERTY)}")
        files[corner] = path
    return files


def session_script(args, spefs, blocks):
    lines = [f"define_corners {' '.join(CELL_LIBERTY)}"]
    for corner in CELL_LIBERTY:
        lines.append(f"read_liberty -corner {corner} {{{CELL_LIB_DIR}/{CELL_LIBERTY[corner]}}}")
        for sram in SRAMS:
            lines.append(f"read_liberty -corner {corner} {{{KIT}/sg13g2_sram/lib/{sram}_{SRAM_CORNER[corner]}.lib}}")
        if corner in blocks:
            lines.append(f"read_liberty -corner {corner} {{{blocks[corner]}}}")
    lines += [
        f"read_verilog {{{args.netlist}}}",
        f"link_design {args.level}",
        'puts "SDC CHECK linked"',
        f"read_sdc {{{args.sdc}}}",
        'puts "SDC CHECK read"',
    ]
    for corner, path in spefs.items():
        lines.append(f"read_spef -corner {corner} {{{path}}}")
    lines += [
        "check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks",
        "foreach pin [get_pins -quiet -hierarchical spare_g*/CLK] {",
        '    puts "SDC CHECK spare clock [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]"',
        "}",
        "foreach corner {slow fast} {",
        "    foreach {check side} {setup max hold min} {",
        '        puts [format "SDC CHECK slack %s %s %.3f" $check $corner [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e9}]]',
        "    }",
        "}",
        'puts "SDC CHECK done"',
    ]
    return "\n".join(lines) + "\n"


def check(args):
    spefs = corner_files(args.spef, "--spef")
    blocks = corner_files(args.block_liberty, "--block-liberty")
    for path in [args.sdc, args.netlist, *spefs.values(), *blocks.values()]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError(f"no input {path}")
    if set(spefs) != set(CELL_LIBERTY):
        raise CheckError(f"parasitics for {sorted(spefs)}, not for both corners")

    text = open(args.sdc).read()
    found = FOREIGN.search(text)
    if found:
        line = text.count("\n", 0, found.start()) + 1
        raise CheckError(f"{args.sdc} line {line} needs the sign-off helper: {text.splitlines()[line - 1].strip()}")
    if not re.search(r"^create_clock ", text, re.M):
        raise CheckError(f"{args.sdc} creates no clock")

    os.makedirs(args.work, exist_ok=True)
    name = os.path.splitext(os.path.basename(args.sdc))[0]
    script = os.path.join(args.work, f"{name}.tcl")
    log = os.path.join(args.work, f"{name}.log")
    with open(script, "w") as file:
        file.write(session_script(args, spefs, blocks))
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", script],
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"sta did not finish within {args.timeout} s")
    output = result.stdout + result.stderr
    with open(log, "w") as file:
        file.write(output)

    lines = output.splitlines()

    # spare registers hold their clock tied low until a fix takes them, so check_setup lists them as unclocked;
    # the listing is let off only when every pin in it is such a clock on a spare tie net
    tied = set()
    for line in lines:
        matched = re.match(r"SDC CHECK spare clock (\S+) (\S+)$", line)
        if matched and re.fullmatch(r"(.*/)?spare_g\d+_tie_\d+_net", matched.group(2)):
            tied.add(matched.group(1))
    for index, line in enumerate(lines):
        matched = re.match(r"Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$", line)
        if not matched:
            continue
        pins = []
        for following in lines[index + 1:]:
            if not following.startswith("  "):
                break
            pins.append(following.strip())
        if len(pins) == int(matched.group(1)) and pins and set(pins) <= tied:
            del lines[index:index + 1 + len(pins)]
            print(f"{len(pins)} spare register clocks tied low")
        break
    problems = [line for line in lines if re.match(r"\s*(Error|Warning)\b|\s*\[(ERROR|WARNING)", line)]
    if "SDC CHECK linked" not in lines:
        raise CheckError(f"{args.level} does not link ({log})")
    if "SDC CHECK read" not in lines:
        raise CheckError(f"{args.sdc} does not read: {problems[0] if problems else 'no message'} ({log})")
    if "SDC CHECK done" not in lines or result.returncode != 0:
        raise CheckError(f"sta stopped with exit {result.returncode} ({log})")
    if problems:
        more = f" and {len(problems) - 1} more" if len(problems) > 1 else ""
        raise CheckError(f"{problems[0].strip()}{more} ({log})")

    # check_setup prints nothing when every endpoint is constrained and every register clocked
    start = lines.index("SDC CHECK read")
    findings = [line for line in lines[start + 1:] if line.strip() and not line.startswith("SDC CHECK")]
    if findings:
        raise CheckError(f"check_setup: {findings[0].strip()} ({log})")

    slacks = {}
    for line in lines:
        matched = re.match(r"SDC CHECK slack (\w+) (\w+) (\S+)$", line)
        if matched:
            slacks[(matched.group(1), matched.group(2))] = float(matched.group(3))
    if len(slacks) != 4:
        raise CheckError(f"no worst slack for both checks at both corners ({log})")
    return ", ".join(f"{check} {corner} {slacks[(check, corner)]:+.3f} ns"
                     for check, corner in [("setup", "slow"), ("setup", "fast"), ("hold", "slow"), ("hold", "fast")])


def main():
    parser = argparse.ArgumentParser(description="read a hand-off SDC in a fresh sta session with the final netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", help="CORNER=FILE, for slow and fast")
    parser.add_argument("--block-liberty", action="append", help="CORNER=FILE of a hardened block")
    parser.add_argument("--work", default="build/handoff_check")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    try:
        figures = check(args)
    except (CheckError, OSError) as error:
        print(f"HANDOFF SDC FAIL: {error}")
        return 1
    print(f"HANDOFF SDC PASS: {args.sdc} reads cleanly on {args.level} ({args.netlist}); worst slack {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
