#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
CELL_LIBERTY = PDK + "/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [PDK + "/sg13g2_sram/verilog/" + name for name in (
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
# the kit's clock gate has its clock and enable only behind timing checks, and its Liberty has no function
CLOCK_GATE_MODEL = "tb/models/sg13g2_slgcp_1.sv"
BENCH = "tb/scan/scan_shift_tb.sv"


class CheckError(Exception):
    pass


def chain_lengths(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain list {path}")
    lengths = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            raise CheckError(f"{path}: unreadable line '{line.strip()}'")
        lengths[int(words[0])] = int(words[2])
    return lengths


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-5:]
        raise CheckError(f"{command[0]} exited with {result.returncode} ({log}): " + " | ".join(tail))


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("--level", choices=("track_tile", "primula_enc"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-chains")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        top = args.level == "primula_enc"
        sources = [args.netlist]
        lengths = chain_lengths(args.chains)
        if top:
            if not args.tile_netlist or not args.tile_chains:
                raise CheckError("the top needs --tile-netlist and --tile-chains")
            sources.append(args.tile_netlist)
            tile_lengths = chain_lengths(args.tile_chains)

            # tile k carries the top's chains 2k and 2k+1
            for tile in range(4):
                for chain in (0, 1):
                    if chain not in tile_lengths:
                        raise CheckError(f"{args.tile_chains} has no chain {chain}")
                    lengths[2 * tile + chain] = tile_lengths[chain]
        expected = range(11) if top else range(2)
        if sorted(lengths) != list(expected):
            raise CheckError(f"chains {sorted(lengths)} listed, {list(expected)} expected")
        for path in sources + [CELL_LIBERTY, CLOCK_GATE_MODEL, BENCH] + (SRAM_MODELS if top else []):
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")

        # cell models from the kit's Liberty functions
        os.makedirs(args.work, exist_ok=True)
        cells = os.path.join(args.work, "cells.v")
        if not os.path.isfile(cells) or os.path.getmtime(cells) < os.path.getmtime(CELL_LIBERTY):
            run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIBERTY}; "
                 f"write_verilog -noattr {cells}"], os.path.join(args.work, "cells.log"))

        build = os.path.join(args.work, args.level)
        run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
             "--build-jobs", str(args.threads), "-Mdir", build, "-o", "scan_shift"]
            + (["-DTOP"] if top else []) + [cells, CLOCK_GATE_MODEL] + (SRAM_MODELS if top else [])
            + sources + [BENCH], os.path.join(args.work, f"{args.level}_build.log"))

        log = os.path.join(args.work, f"{args.level}_run.log")
        plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
        subprocess.run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2",
                        f"+verilator+seed+{args.seed}"] + plusargs,
                       stdout=open(log, "w"), stderr=subprocess.STDOUT)
        lines = [line.rstrip() for line in open(log)]
    except (CheckError, OSError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    for line in lines:
        if line.startswith("chain "):
            print(line)
    verdicts = [line for line in lines if re.match(r"SCAN SHIFT (PASS|FAIL)", line)]
    if len(verdicts) != 1:
        print(f"SCAN SHIFT FAIL: the bench gave no verdict ({log})")
        return 1
    print(f"{verdicts[0]} ({args.level}, {os.path.basename(args.netlist)})")
    return 0 if verdicts[0].startswith("SCAN SHIFT PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
