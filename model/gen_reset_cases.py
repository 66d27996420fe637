#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import primula_model as pm  # noqa: E402
import gen_cases as gen  # noqa: E402

LMS_MU = 8
SPEED = 0.006
# first cycle after a reset pulse at which the pulse rules of gen_cases allow an access to start
PULSE_ACCESS = 41

TILE0_LMS_ON = (1, pm.tile_reg(0, pm.LMS_CTRL), LMS_MU << 8 | 1)
TILE0_LMS = [(2, pm.tile_reg(0, pm.LMS_CTRL))] + gen.tile_reads(gen.COEFFICIENTS, tracks=[0])


def place(case, at, ops):
    for index, op in enumerate(ops):
        case.op(*op[:2], data=op[2] if len(op) > 2 else 0, at=at + gen.OP_SPACING * index)
    return at + gen.OP_SPACING * len(ops)


def build_live_resets(sectors):
    # every core reset comes while tile 0 adapts, with a sample at stage 6 and the tile read bus
    # on VELOCITY, so that any of these registers that lost its reset would keep a value of its own
    case = gen.Case("live_resets", 1414)
    case.park(30.5)
    case.leading([TILE0_LMS_ON])
    case.run(300, to_speed=gen.track0_speed(SPEED))
    case.run(400)

    # through the synchronizer, LMS state read back from the first cycle after the reset
    case.op(3, pm.tile_reg(0, pm.VELOCITY), at=case.now - 300)
    start = case.core_reset(2)
    end = place(case, start + 2, TILE0_LMS)
    case.run(end - case.now)

    # LMS on again, and a register-clock reset with a read at once after it, which must keep
    # the tile's settings
    gap = case.now + gen.DRAIN
    end = place(case, gap, [TILE0_LMS_ON])
    case.op(4, 0, 3, at=end)
    case.op(2, pm.tile_reg(0, pm.LMS_CTRL), at=end + 1)
    case.idle(end + gen.OP_SPACING - case.now)
    case.run(600)

    # pulse between two edges with scan_mode high, read back as early as the pulse rules allow
    case.scan_mode = True
    case.idle(8)
    case.op(3, pm.tile_reg(0, pm.VELOCITY), at=case.now + 50)
    case.run(250)
    pulse = case.scan_pulse()
    case.scan_mode = False
    end = place(case, pulse + PULSE_ACCESS, TILE0_LMS + [(2, pm.tile_reg(0, pm.VELOCITY)), TILE0_LMS_ON])
    case.idle(end - case.now)
    case.run(600)

    case.pause(TILE0_LMS)
    return case


BUILDERS = {
    "live_resets": build_live_resets,
}


def bus_offset(ops, results, stim, cycle):
    # tile register on the shared read bus in a cycle: the last tile access or STATUS read
    # carried out before it, or OFF_SIN after a core reset
    offset = pm.OFF_SIN
    latest = -1
    for (_, kind, addr, _, _, _), result in zip(ops, results):
        when = result.get("performed") if result else None
        if when is None or when >= cycle or when < latest:
            continue
        if 0x100 <= addr < 0x200:
            offset, latest = addr & 0x3F, when
        elif addr == pm.STATUS and kind != 1:
            offset, latest = pm.TRACK_STATUS, when
    if latest < 0 or any(line[0] for line in stim[latest:cycle]):
        offset = pm.OFF_SIN
    return offset


def check_live(name):
    # replay the written files and look at tile 0 in the two cycles before every core reset
    stim, ops, _ = pm.load_case(os.path.join(gen.CASES, name))
    starts = [c for c, line in enumerate(stim) if line[0] and c >= 2 and not stim[c - 1][0]]
    watched = {c - 1 for c in starts} | {c - 2 for c in starts}
    offsets = {op[2] & 0x3F for op in ops if 0x100 <= op[2] < 0x200} | {pm.OFF_SIN, pm.TRACK_STATUS}
    seen = {}

    def trace(c, line, engine):
        if c in watched:
            tile = engine.tiles[0]
            seen[c] = (tile.lms_enable, tile.s6[2], {offset: tile.read(offset) for offset in offsets})

    run = pm.run_case(stim, ops, trace=trace)
    problems = []
    if not starts:
        problems.append("%s: no core reset" % name)
    for c in starts:
        if not (seen[c - 2][0] and seen[c - 1][0]):
            problems.append("%s: LMS of tile 0 is off before the core reset at cycle %d" % (name, c))
        if seen[c - 1][1] == 0:
            problems.append("%s: stage 6 cosine word of tile 0 is 0 at the core reset at cycle %d" % (name, c))
        offset = bus_offset(ops, run["results"], stim, c)
        if seen[c - 1][2][offset] == 0:
            problems.append("%s: tile 0 read bus (offset %02x) holds 0 at the core reset at cycle %d"
                            % (name, offset, c))
    return problems


def main():
    parser = argparse.ArgumentParser(description="write the reset cases into tests/cases")
    parser.add_argument("cases", nargs="*", default=list(BUILDERS))
    parser.add_argument("--no-recheck", action="store_true",
                        help="skip the replays with other access delays and SRAM contents")
    args = parser.parse_args()
    unknown = [name for name in args.cases if name not in BUILDERS]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))

    # gen_cases takes its builders from its own table
    gen.BUILDERS.update(BUILDERS)
    problems = []
    for name in args.cases:
        info = gen.generate(name)
        print("%-10s %6d cycles %6d valid (longest run %5d) %6d words %4d ops  model %.1f s"
              % (name, info["cycles"], info["valid"], info["longest"], info["words"], info["ops"],
                 info["seconds"]))
        problems += info["problems"]
        problems += check_live(name)
        if not args.no_recheck:
            problems += gen.recheck(name, ((4, 2), (40, 3)))
    for problem in problems:
        print("FAIL", problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
