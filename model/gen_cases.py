#!/usr/bin/env python3

import argparse
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import primula_model as pm  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

DRAIN = 64
PULSE_QUIET = 48
OP_SPACING = 100
DEADLINE = 400
TABLE_DEADLINE = 800
FULL = 0xFFFFFFFF
TWO_PI = 2.0 * math.pi
REF_AMPLITUDE = 7000.0


class Track:
    def __init__(self, rng, mild=False):
        scale = 0.4 if mild else 1.0
        self.amp_sin = rng.uniform(6000.0, 7500.0)
        self.amp_cos = min(7500.0, max(6000.0, self.amp_sin * rng.uniform(0.96, 1.04)))
        self.off_sin = rng.uniform(-150.0, 150.0) * scale
        self.off_cos = rng.uniform(-150.0, 150.0) * scale
        self.phase = rng.uniform(-0.015, 0.015) * scale
        # harmonics of orders 2 to 5, shares of the amplitude
        self.harmonics = []
        for order in range(2, 6):
            shares = []
            for channel in range(2):
                size = rng.uniform(0.002, 0.006) * scale
                phase = rng.uniform(0.0, TWO_PI)
                shares += [size * math.cos(phase), size * math.sin(phase)]
            self.harmonics.append((order, shares))
        self.noise = 1.2
        # per-track angle error that the correction table takes out, in periods
        self.error_amp = rng.uniform(1.0e-4, 3.0e-4)
        self.error_phase = rng.uniform(0.0, TWO_PI)

    def error(self, x):
        return self.error_amp * math.sin(TWO_PI * x + self.error_phase)

    def registers(self):
        gain_sin = REF_AMPLITUDE / self.amp_sin
        gain_cos = REF_AMPLITUDE / (self.amp_cos * math.cos(self.phase))
        quad = REF_AMPLITUDE * math.tan(self.phase) / self.amp_sin
        return {
            pm.OFF_SIN: round(4 * self.off_sin) & 0xFFFF,
            pm.OFF_COS: round(4 * self.off_cos) & 0xFFFF,
            pm.GAIN_SIN: round(16384 * gain_sin),
            pm.GAIN_COS: round(16384 * gain_cos),
            pm.QUAD: round(16384 * quad) & 0xFFFF,
        }

    def cor_word(self, sector):
        offset = round(-self.error((sector + 0.0) / 256) * 2 ** 22)
        after = round(-self.error((sector + 1.0) / 256) * 2 ** 22)
        return ((after - offset) & 0xFFFF) << 16 | (offset & 0xFFFF)


class Case:
    def __init__(self, name, seed, mild=False):
        self.name = name
        self.rng = random.Random(seed)
        self.noise = random.Random(seed + 7919)
        self.tracks = [Track(self.rng, mild) for _ in range(pm.TRACKS)]
        self.x = 0.0
        self.speed = 0.0
        self.positions = []
        self.valid = []
        self.reset = []
        self.test = []
        # per-cycle angle offsets (periods) and amplitude scales of single tracks
        self.angle_offsets = {}
        self.amp_scales = {}
        self.ops = []
        self.proj_switch = False
        self.scan_mode = False

    @property
    def now(self):
        return len(self.valid)

    # shaft and adc_valid
    def run(self, cycles, valid=1, every=1, to_speed=None):
        start_speed = self.speed
        for i in range(cycles):
            if to_speed is not None:
                self.speed = start_speed + (to_speed - start_speed) * (i + 1) / cycles
            self.positions.append(self.x)
            self.valid.append(1 if valid and (self.now % every == 0) else 0)
            self.reset.append(0)
            self.test.append(pm.SCAN_MODE if self.scan_mode else 0)
            self.x = (self.x + self.speed) % 1.0

    def idle(self, cycles):
        self.run(cycles, valid=0)

    def park(self, sector_position):
        self.x = sector_position / 256.0
        self.speed = 0.0

    # register operations
    def op(self, kind, addr, data=0, mask=FULL, deadline=DEADLINE, at=None, expect=None):
        entry = {"at": self.now if at is None else at, "kind": kind, "addr": addr, "data": data,
                 "mask": mask, "deadline": deadline, "expect": expect}
        self.ops.append(entry)
        return entry

    def pause(self, ops, tail=0):
        first = self.now + DRAIN
        for index, op in enumerate(ops):
            kind, addr = op[0], op[1]
            data = op[2] if len(op) > 2 else 0
            mask = op[3] if len(op) > 3 else FULL
            deadline = TABLE_DEADLINE if 0x400 <= addr < 0xC00 else DEADLINE
            self.op(kind, addr, data, mask, deadline, at=first + OP_SPACING * index)
        self.idle(DRAIN + OP_SPACING * len(ops) + tail)

    def leading(self, ops):
        first = 40
        for index, op in enumerate(ops):
            kind, addr = op[0], op[1]
            data = op[2] if len(op) > 2 else 0
            mask = op[3] if len(op) > 3 else FULL
            self.op(kind, addr, data, mask, DEADLINE, at=first + OP_SPACING * index)
        self.idle(first + OP_SPACING * len(ops))

    def core_reset(self, length):
        # leave out the sample 29 cycles earlier, so that no position word is due in the
        # first reset cycle, where the bench could see it either way
        start = self.now
        if start >= 29:
            self.valid[start - 29] = 0
        self.run(length)
        for c in range(start, start + length):
            self.reset[c] = 1
            self.valid[c] = 0
        return start

    def scan_pulse(self):
        # a core reset pulse between two edges with scan_mode high, so that no edge falls
        # inside the reset. the samples stay off for PULSE_QUIET cycles after it, because
        # core-ready rises three cycles earlier than after a reset through the synchronizer.
        if not self.scan_mode:
            raise RuntimeError("a reset pulse needs scan_mode high")
        start = self.now
        self.run(1, valid=0)
        self.reset[start] = 1
        self.test[start] |= pm.RESET_PULSE
        self.idle(PULSE_QUIET)
        return start

    # common register sets
    def calibration(self):
        ops = []
        for k, track in enumerate(self.tracks):
            for offset, value in track.registers().items():
                ops.append((1, pm.tile_reg(k, offset), value))
        return ops

    def cor_writes(self, sectors, tracks=range(pm.TRACKS)):
        return [(1, pm.COR_BASE + 0x100 * k + s, self.tracks[k].cor_word(s))
                for k in tracks for s in sorted(sectors)]

    def learn_clears(self, sectors, tracks=range(pm.TRACKS)):
        return [(1, pm.LEARN_BASE + 0x100 * k + s, 0) for k in tracks for s in sorted(sectors)]

    def sectors_near(self, margin=2):
        found = set()
        for c, x in enumerate(self.positions):
            if self.valid[c]:
                found.add(int(x * 256) & 0xFF)
        return widen(found, margin)

    # stimulus
    def stimulus(self):
        lines = []
        noise = self.noise
        tracks = self.tracks
        for c, x in enumerate(self.positions):
            adc = []
            offsets = self.angle_offsets.get(c)
            scales = self.amp_scales.get(c)
            for k, track in enumerate(tracks):
                theta = (pm.PERIODS[k] * x) % 1.0 + track.error(x)
                if offsets:
                    theta += offsets.get(k, 0.0)
                scale = scales.get(k, 1.0) if scales else 1.0
                angle = TWO_PI * theta
                y = math.sin(angle)
                z = math.cos(angle + track.phase)
                for order, shares in track.harmonics:
                    s, co = math.sin(order * angle), math.cos(order * angle)
                    y += shares[0] * s + shares[1] * co
                    z += shares[2] * s + shares[3] * co
                sin_word = track.off_sin + scale * track.amp_sin * y + noise.gauss(0.0, track.noise)
                cos_word = track.off_cos + scale * track.amp_cos * z + noise.gauss(0.0, track.noise)
                adc.append(clip14(round(sin_word)))
                adc.append(clip14(round(cos_word)))
            lines.append((self.reset[c], self.valid[c], tuple(adc), self.test[c]))
        return lines


def clip14(value):
    return -8192 if value < -8192 else (8191 if value > 8191 else value)


def widen(sectors, margin):
    out = set()
    for s in sectors:
        for d in range(-margin, margin + 1):
            out.add((s + d) & 0xFF)
    return out


def op_tuples(case):
    ordered = sorted(case.ops, key=lambda op: op["at"])
    case.ops = ordered
    return [(op["at"], op["kind"], op["addr"], op["data"], op["mask"], op["deadline"]) for op in ordered]


def track0_speed(periods_per_cycle):
    return periods_per_cycle / pm.PERIODS[0]


def inner(sectors):
    return {s for s in sectors if (s - 1) & 0xFF in sectors and (s + 1) & 0xFF in sectors}


def cor_addr(track, sector):
    return pm.COR_BASE + 0x100 * track + sector


def learn_addr(track, sector):
    return pm.LEARN_BASE + 0x100 * track + sector


# tile registers, with GAIN_COS last to leave its address on the tile bus after a read-back
CONDITIONING = (pm.OFF_SIN, pm.OFF_COS, pm.GAIN_SIN, pm.QUAD, pm.GAIN_COS)
SETTINGS = (pm.OBS_GAIN, pm.LMS_CTRL, pm.SETTLE_TOL, pm.MAG_MIN) + CONDITIONING
OBSERVED = (pm.VELOCITY, pm.MAGNITUDE, pm.TRACK_STATUS)
COEFFICIENTS = tuple(pm.HCOEF_BASE + j for j in range(pm.N))


def tile_reads(offsets, tracks=range(pm.TRACKS)):
    return [(2, pm.tile_reg(k, offset)) for k in tracks for offset in offsets]


# cases
def build_workload(sectors):
    case = Case("workload", 101)
    case.park(100.2)
    ops = case.calibration()
    ops += [(1, pm.tile_reg(k, pm.OBS_GAIN), 0x0A04) for k in range(pm.TRACKS)]
    ops += [(1, pm.tile_reg(k, pm.SETTLE_TOL), 0xF000) for k in range(pm.TRACKS)]
    ops += [(1, pm.tile_reg(k, pm.LMS_CTRL), 0x0201) for k in range(pm.TRACKS)]
    ops += case.cor_writes(sectors)
    ops += case.learn_clears(inner(sectors))
    ops += [(1, pm.PROJ, 8)]
    case.leading(ops)
    case.run(400)
    case.pause([(1, pm.CTRL, 3)])

    start = case.now
    case.run(2500, to_speed=track0_speed(0.003))
    case.run(6000)
    case.run(1600, to_speed=0.0)
    case.run(500)

    # correction-table reads and same-word rewrites in traffic
    for index in range(8):
        at = start + 1100 + 900 * index
        sector = int(case.positions[at] * 256) & 0xFF
        track = index % pm.TRACKS
        if index % 2:
            case.op(1, cor_addr(track, sector), case.tracks[track].cor_word(sector),
                    deadline=TABLE_DEADLINE, at=at)
        else:
            case.op(2, cor_addr(track, sector), deadline=TABLE_DEADLINE, at=at)

    # conditioning registers rewritten with their own values in traffic, which no sample may notice
    rewrites = [(k, offset) for offset in CONDITIONING for k in range(pm.TRACKS)]
    for index, (track, offset) in enumerate(rewrites):
        case.op(1, pm.tile_reg(track, offset), case.tracks[track].registers()[offset],
                at=start + 1300 + 450 * index)

    learned = sorted(s for s in sectors if s in inner(inner(sectors)))
    reads = tile_reads(COEFFICIENTS)
    reads += [(2, pm.tile_reg(3, pm.HCOEF_BASE + 8))]
    reads += [(2, learn_addr(k, s)) for k in range(pm.TRACKS) for s in learned]
    reads += [(2, cor_addr(k, s)) for k in range(pm.TRACKS) for s in sorted(sectors)]
    reads += [(2, pm.STATUS), (3, pm.tile_reg(1, pm.ANGLE))] + tile_reads(OBSERVED)
    case.pause(reads)
    return case


def build_projection(sectors):
    case = Case("projection", 202, mild=True)
    case.park(30.5)
    case.leading(case.calibration() + [(1, pm.PROJ, 4), (1, pm.CTRL, 0)])
    case.run(300)
    case.run(1500, to_speed=track0_speed(0.02))
    case.run(600)
    case.op(1, pm.PROJ, 40)
    case.run(2000)
    case.proj_switch = True
    case.pause([(2, pm.PROJ), (2, pm.STATUS)])
    return case


def build_resets(sectors):
    case = Case("resets", 303, mild=True)
    case.park(64.6)
    base = 64
    words = [(k, s) for k in range(pm.TRACKS) for s in (base, base + 1)]
    ops = case.calibration()
    ops += [(1, cor_addr(k, s), case.tracks[k].cor_word(s)) for k, s in words]
    ops += [(1, pm.tile_reg(1, pm.MAG_MIN), 0x0C00), (1, pm.tile_reg(2, pm.LMS_CTRL), 0x3300)]
    case.leading(ops)
    case.speed = track0_speed(0.004)
    case.run(600)

    def after(at, ops):
        for index, op in enumerate(ops):
            case.op(*op[:2], data=op[2] if len(op) > 2 else 0, at=at + index,
                    deadline=TABLE_DEADLINE if op[1] >= 0x400 else DEADLINE)

    # port idle
    r1 = case.core_reset(1)
    after(r1 + 1, [(2, pm.tile_reg(0, pm.GAIN_SIN)), (2, cor_addr(0, base)), (2, pm.ID)])
    case.run(550)

    # read returning, 40 cycles ahead
    r2 = case.now
    case.op(1, pm.tile_reg(1, pm.MAG_MIN), 0x0C00, at=r2 - 300)
    case.op(5, pm.tile_reg(1, pm.MAG_MIN), at=r2 - 40)
    case.core_reset(5)
    after(r2 + 5, [(2, pm.tile_reg(1, pm.MAG_MIN)), (2, cor_addr(1, base))])
    case.run(550)

    # read under way, 5 cycles ahead: carried out again after core-ready
    r3 = case.now
    case.op(1, pm.tile_reg(2, pm.LMS_CTRL), 0x3300, at=r3 - 300)
    case.op(2, pm.tile_reg(2, pm.LMS_CTRL), at=r3 - 5)
    case.core_reset(16)
    after(r3 + 16, [(2, pm.PARAM)])
    case.run(550)

    # write under way: written again after core-ready
    r4 = case.now
    case.op(1, pm.tile_reg(3, pm.MAG_MIN), 0x0A00, at=r4 - 5)
    case.core_reset(2)
    after(r4 + 2, [(2, pm.tile_reg(3, pm.MAG_MIN))])
    case.run(550)

    # table write under way
    r5 = case.now
    rewritten = case.tracks[2].cor_word(base + 1) ^ 0x00010001
    case.op(1, cor_addr(2, base + 1), rewritten, at=r5 - 5, deadline=TABLE_DEADLINE)
    case.core_reset(3)
    after(r5 + 3, [(2, cor_addr(2, base + 1)), (2, cor_addr(3, base))])
    case.run(550)

    # read returning, 25 and 12 cycles ahead
    for lead, length in ((25, 1), (12, 7)):
        r = case.now
        case.op(1, pm.tile_reg(1, pm.MAG_MIN), 0x0C00, at=r - 300)
        case.op(5, pm.tile_reg(1, pm.MAG_MIN), at=r - lead)
        case.core_reset(length)
        after(r + length, [(2, pm.tile_reg(1, pm.MAG_MIN))])
        case.run(550)

    # register-clock resets in idle and during an access, each followed at once by an access
    gap = case.now + DRAIN
    case.op(4, 0, 3, at=gap)
    case.op(2, pm.tile_reg(1, pm.MAG_MIN), at=gap + 1)
    case.op(3, pm.tile_reg(0, pm.VELOCITY), at=gap + 200)
    case.op(4, 0, 2, at=gap + 212, deadline=200)
    case.op(2, pm.ID, at=gap + 213)
    case.op(2, cor_addr(2, base + 1), at=gap + 300, deadline=TABLE_DEADLINE)
    case.op(2, pm.STATUS, at=gap + 400)
    case.idle(DRAIN + 500)
    case.run(300)

    # scan mode: core reset pulses between two edges in traffic. a register that loses its
    # reset keeps the value it held, where a reset through the synchronizer would span edges
    case.scan_mode = True
    case.idle(8)
    for length in (300, 170, 410):
        case.run(length)
        case.scan_pulse()
    case.run(300)
    case.scan_mode = False
    case.pause([(2, pm.tile_reg(0, pm.TRACK_STATUS))])
    return case


def build_tables(sectors):
    case = Case("tables", 404)
    case.park(140.5)
    held = 140
    case.leading(case.calibration() + case.cor_writes(sectors) + case.learn_clears({held}))
    case.run(300)
    case.pause([(1, pm.CTRL, 3)])

    # learning at standstill, disabled while it counts
    start = case.now
    case.run(1600, every=4)
    case.op(3, learn_addr(0, held), at=start + 150, deadline=TABLE_DEADLINE)
    case.op(3, learn_addr(0, held), at=start + 450, deadline=TABLE_DEADLINE)
    case.op(1, pm.CTRL, 1, at=start + 600)
    case.op(3, learn_addr(1, held), at=start + 900, deadline=TABLE_DEADLINE)

    new_word = (case.tracks[0].cor_word(held) + 400) & 0xFFFF | (case.tracks[0].cor_word(held) & 0xFFFF0000)
    case.pause([(3, learn_addr(0, held))] + case.learn_clears({held}) +
               [(2, learn_addr(0, held)), (1, cor_addr(0, held), new_word), (2, cor_addr(0, held)),
                (1, pm.CTRL, 3)])

    # learning again from cleared words, the held sector with its new correction
    start = case.now
    case.run(800)
    case.op(2, learn_addr(1, held), at=start + 500, deadline=TABLE_DEADLINE)
    case.pause([(2, learn_addr(k, held)) for k in range(pm.TRACKS)] + [(2, pm.STATUS)])
    return case


def build_harmonics(sectors):
    case = Case("harmonics", 505)
    for track in case.tracks:
        track.harmonics = [(order, [x * 1.5 for x in shares]) for order, shares in track.harmonics]
    case.park(200.3)

    # settings that differ from the reset values and between the tiles
    settings = {pm.OBS_GAIN: (0x0B04, 0x0A03, 0x0903, 0x0B05),
                pm.LMS_CTRL: (0x0301, 0x0401, 0x0501, 0x0601),
                pm.SETTLE_TOL: (0x3800, 0x4800, 0x5000, 0x3C00),
                pm.MAG_MIN: (0x0900, 0x0A00, 0x0700, 0x0600)}
    ops = case.calibration() + case.cor_writes(sectors)
    ops += [(1, pm.tile_reg(k, offset), values[k]) for offset, values in settings.items() for k in range(pm.TRACKS)]
    case.leading(ops + tile_reads(SETTINGS))
    case.run(300)
    case.pause([(1, pm.CTRL, 1)])
    case.run(500, to_speed=track0_speed(0.005))
    case.run(2300)
    reads = [(1, pm.tile_reg(0, pm.LMS_CTRL), 0x0300)]
    reads += tile_reads(COEFFICIENTS) + tile_reads(OBSERVED) + tile_reads([pm.LMS_CTRL])
    case.pause(reads)

    # large steps, so that the low bits of the holding bank reach the coefficients
    case.pause([(1, pm.tile_reg(k, pm.LMS_CTRL), (0xFF - 0x10 * k) << 8 | 1) for k in range(pm.TRACKS)])
    case.run(800)
    case.pause(tile_reads(COEFFICIENTS) + tile_reads(OBSERVED))
    return case


def build_gaps(sectors):
    case = Case("gaps", 606, mild=True)
    case.park(10.5)
    # a tolerance inside the spread of the level residuals, so that many words lie near it
    case.leading(case.calibration() + [(1, pm.PROJ, 40), (1, pm.CTRL, 0), (1, pm.NONIUS_TOL, 0x18000),
                                       (2, pm.NONIUS_TOL)])
    case.run(300, every=2)
    case.run(1000, every=2, to_speed=track0_speed(0.006))
    case.run(1000, every=2)
    case.run(1500, every=3)
    case.pause([(2, pm.tile_reg(0, pm.VELOCITY)), (2, pm.tile_reg(3, pm.VELOCITY)), (2, pm.STATUS)])
    return case


def build_limits(sectors):
    if "limits" not in SETTLE_STEPS:
        SETTLE_STEPS["limits"] = tune_settle_step(limits_case)
    return limits_case(*SETTLE_STEPS["limits"])


def limits_case(step, tolerance):
    case = Case("limits", 707)
    case.tracks[1].off_sin = -120.0
    case.park(254.6)
    case.leading(case.calibration() + [(1, pm.CTRL, 0)])
    case.run(300)
    case.run(800, to_speed=track0_speed(0.01))

    # track 1 driven past full scale
    start = case.now
    case.run(600)
    for c in range(start, case.now):
        case.amp_scales[c] = {1: 1.2}
    case.run(600)

    # track 2 shifted by 0.02 period
    start = case.now
    case.run(500)
    for c in range(start, case.now):
        case.angle_offsets[c] = {2: 0.02}
    case.run(600)

    # track 3 below MAG_MIN
    start = case.now
    case.run(700)
    for c in range(start, case.now):
        case.amp_scales[c] = {3: 0.05}
    case.run(500)
    case.run(500, to_speed=0.0)
    case.pause([(2, pm.STATUS), (2, pm.tile_reg(3, pm.TRACK_STATUS)), (2, pm.tile_reg(3, pm.MAGNITUDE)),
                (1, pm.STATUS, 3), (2, pm.STATUS), (2, pm.tile_reg(1, pm.MAGNITUDE))])

    # track 0 stepped back while settled, with SETTLE_TOL at the size of the step's residual
    case.pause([(1, pm.tile_reg(0, pm.SETTLE_TOL), tolerance)])
    case.run(400)
    case.step_at = case.now
    case.run(300)
    for c in range(case.step_at, case.now):
        case.angle_offsets[c] = {0: -step}
    case.pause([(2, pm.tile_reg(0, pm.TRACK_STATUS))])

    # large coefficients with LMS off, so that stage 6 saturates both ways
    coefficients = []
    for k in range(pm.TRACKS):
        values = (0x7FFF - 0x111 * k, 0x7000 + 0x123 * k, -0x7FFF + 0x135 * k, -0x7000 - 0x147 * k)
        coefficients += [(1, pm.tile_reg(k, pm.HCOEF_BASE + j), values[j] & 0xFFFF) for j in range(pm.N)]
    case.pause(coefficients + tile_reads(COEFFICIENTS))
    case.run(600)
    case.pause(tile_reads(OBSERVED) + tile_reads(COEFFICIENTS))
    return case


# track 0 steps that leave a residual the settle check can use, and the SETTLE_TOL that goes with each
SETTLE_STEPS = {}
STEP_TRIALS = (0.0020, 0.0021, 0.0022, 0.0023, 0.0024, 0.0025)


def tune_settle_step(build):
    # the step's residual E must be negative with bit 2 clear, and the track settled just
    # before it. SETTLE_TOL = |E| then clears the count exactly at the step, while a magnitude
    # that comes out 4 low would keep it.
    for step in STEP_TRIALS:
        case = build(step, 0x4000)
        seen = {}

        def watch(c, line, engine):
            tile = engine.tiles[0]
            if c == case.step_at + 19:
                seen["count"] = tile.sc
            elif c == case.step_at + 20 and tile.v21:
                seen["residual"] = tile.E

        pm.run_case(case.stimulus(), op_tuples(case), trace=watch)
        residual = seen.get("residual")
        if seen.get("count") == 255 and residual is not None and -0xFFFF <= residual < 0 and not residual & 4:
            return step, -residual
    raise RuntimeError("no step of track 0 leaves a usable residual")


def build_startup(sectors):
    # track 0 holds a wrong word in sector 57 at the first lookup and the right one is written
    # after it, so every later word shows whether the held entry was dropped. tracks 1 to 3
    # keep unwritten words in sector 57 until that gap. their correction reaches the word only
    # through the digits and the status, so it changes no compared bit: NONIUS_TOL is at its
    # maximum, track 1 never settles (SETTLE_TOL 0), and a correction of at most 2^17 moves a
    # level's residual far less than its 2^23 margin. after a core reset with the shaft in
    # sector 0, written in the leading gap, the first words come from the observer's first
    # sample, and the first lookup must read sector 0 rather than match a cleared entry.
    case = Case("startup", 808, mild=True)
    case.park(57.5)
    parked = 57
    right = case.tracks[0].cor_word(parked)
    wrong = (right & 0xFFFF0000) | ((right + 1500) & 0xFFFF)
    near = widen({parked}, 2)
    home = widen({0}, 2)
    ops = case.calibration() + [(1, pm.NONIUS_TOL, 0x7FFFFF), (1, pm.tile_reg(1, pm.SETTLE_TOL), 0)]
    ops += [(1, cor_addr(0, s), wrong if s == parked else case.tracks[0].cor_word(s)) for s in sorted(near)]
    ops += case.cor_writes(near - {parked}, tracks=(1, 2, 3))
    ops += case.cor_writes(home)
    ops += [(1, pm.CTRL, 1)]
    case.leading(ops)
    case.run(600)

    case.pause([(1, cor_addr(0, parked), right)] + case.cor_writes({parked}, tracks=(1, 2, 3)) +
               [(2, cor_addr(0, parked))])
    case.run(500)

    case.idle(DRAIN)
    case.park(0.5)
    case.core_reset(4)
    case.idle(60)
    case.run(600)
    case.pause([(1, pm.CTRL, 1)])
    case.run(400)
    case.pause([(2, pm.STATUS), (2, cor_addr(0, 0))])
    return case


def build_learnsat(sectors):
    case = Case("learnsat", 909)
    case.park(33.5)
    ops = case.calibration()
    ops += [(1, pm.tile_reg(k, pm.OBS_GAIN), 0x1F0F) for k in (2, 3)]
    ops += case.learn_clears(widen({33}, 1)) + [(1, pm.CTRL, 2)]
    case.leading(ops)

    # tracks 2 and 3 barely follow a step of 0.0025 period, so every residual saturates
    start = case.now
    case.run(900)
    for c in range(start + 1, case.now):
        case.angle_offsets[c] = {2: -0.0025, 3: 0.0025}
    for at in (start + 500, start + 700):
        for k in (2, 3):
            case.op(2, learn_addr(k, 33), at=at + k, deadline=TABLE_DEADLINE)
    case.pause([(2, learn_addr(k, 33)) for k in range(pm.TRACKS)] + [(2, learn_addr(0, 34)), (2, pm.STATUS)])
    return case


def build_alternate(sectors):
    case = Case("alternate", 1010)
    case.park(120.7)
    ops = case.calibration()
    ops += [(1, pm.tile_reg(k, pm.OBS_GAIN), 0x1F00) for k in range(pm.TRACKS)]
    case.leading(ops + case.cor_writes(sectors))
    case.run(300)
    case.pause([(1, pm.CTRL, 1)])

    # two sectors in turn: both held, no lookup
    start = case.now
    for i in range(800):
        case.park(120.7 if i % 2 == 0 else 121.3)
        case.run(1)
    case.op(2, cor_addr(1, 121), at=start + 200, deadline=TABLE_DEADLINE)

    # seven sectors in turn: a lookup every cycle whatever the entries held before, so the access
    # times out (five sectors can settle into a cycle with hits after the alternation)
    start = case.now
    for i in range(600):
        case.park(118.5 + i % 7)
        case.run(1)
    case.op(2, cor_addr(2, 122), at=start + 60, deadline=TABLE_DEADLINE)

    # three cycles in each of two sectors, straight after the rotation: both held, so no lookup
    # once the entries are filled, while a lane that keeps one entry looks up in every cycle
    start = case.now
    for i in range(600):
        case.park(120.7 if i % 6 < 3 else 121.3)
        case.run(1)
    for index, (track, sector) in enumerate(((0, 120), (1, 121), (2, 121), (3, 120))):
        case.op(2, cor_addr(track, sector), at=start + 100 + 100 * index, deadline=TABLE_DEADLINE)

    # the pattern A A C B B D after A and B in turn leaves a free cycle every few cycles when
    # the entries are replaced least recently used, and none when the most-recently-used bit
    # goes wrong. which entry holds A depends on the history, so both sectors take that role.
    for first, second in ((120, 121), (121, 120)):
        for i in range(200):
            case.park(120.7 if i % 2 == 0 else 121.3)
            case.run(1)
        start = case.now
        pattern = (first, first, 122, second, second, 123)
        for i in range(600):
            case.park(pattern[i % len(pattern)] + 0.5)
            case.run(1)
        for track, delay in zip((1, 0, 2, 3), (60, 360, 430, 500)):
            case.op(2, cor_addr(track, first), at=start + delay, deadline=TABLE_DEADLINE)

    # a correction write to sector 126, held back by the rotation, is granted in the fourth cycle
    # after the position enters 126. that is the first free cycle, and at its edge the lookup of
    # the second position in 126 fills an entry, which the write must leave invalid.
    start = case.now
    for i in range(150):
        case.park(118.5 + i % 7)
        case.run(1)
    old_word = case.tracks[0].cor_word(126)
    case.op(1, cor_addr(0, 126), (old_word & 0xFFFF0000) | ((old_word + 2000) & 0xFFFF), at=start + 60,
            deadline=TABLE_DEADLINE)
    case.park(126.5)
    case.run(200)
    case.park(121.5)
    case.pause([(2, pm.STATUS), (1, pm.STATUS, 2), (2, pm.STATUS), (2, cor_addr(2, 122))])

    # learning over sectors 120, 121 and 122, with 120 two updates back in every third cycle.
    # words of 120 written in traffic hold a count of 255, so later updates leave them alone
    # and the read-back does not depend on when the write was ordered.
    turn = (120.7, 121.3, 121.6, 120.4, 122.3, 122.6)
    case.pause(case.learn_clears({120, 121, 122}) + [(1, pm.CTRL, 3)])
    start = case.now
    for i in range(2600):
        case.park(turn[i % len(turn)])
        case.run(1)
    for index in range(12):
        track = index % pm.TRACKS
        word = 0xFF000000 | ((0x02A5A5 + 0x013579 * index) & pm.M24)
        at = start + 100 + 200 * index
        case.op(1, learn_addr(track, 120), word, at=at, deadline=TABLE_DEADLINE)
        case.op(2, learn_addr(track, 120), at=at + 100, deadline=TABLE_DEADLINE)
    case.park(121.5)
    case.pause([(2, learn_addr(k, s)) for k in range(pm.TRACKS) for s in (120, 121, 122)] +
               tile_reads(OBSERVED))
    return case


# a second harmonic on track 0 alone: sine channel 2% sin 2t, cosine channel -1% cos 2t,
# shares of the amplitude in the order of Track.harmonics
SUPPRESSION_SHARES = (0.02, 0.0, 0.0, -0.01)
SUPPRESSION_SPEEDS = (0.008, 0.003)
SUPPRESSION_MU = 8
SUPPRESSION_SETTLE = 1000
SUPPRESSION_CONVERGE = 4000
SUPPRESSION_WINDOW = 2000


def build_suppression(sectors):
    # the angle error of track 0 reaches the position words, so each window measures what is
    # left of the harmonic. 0.008 period per cycle lies above the observer's bandwidth and
    # 0.003 inside it, where the observer follows part of the error and the LMS sees less.
    case = Case("suppression", 1212)
    for k, track in enumerate(case.tracks):
        track.amp_sin = track.amp_cos = REF_AMPLITUDE
        track.off_sin = track.off_cos = track.phase = 0.0
        track.error_amp = 0.0
        track.harmonics = [(2, list(SUPPRESSION_SHARES))] if k == 0 else []
    case.park(20.5)
    case.leading(case.calibration())
    case.run(300)

    lms_on = (1, pm.tile_reg(0, pm.LMS_CTRL), SUPPRESSION_MU << 8 | 1)
    lms_off = (1, pm.tile_reg(0, pm.LMS_CTRL), SUPPRESSION_MU << 8)
    clear = [(1, pm.tile_reg(0, offset), 0) for offset in COEFFICIENTS]
    case.windows = []
    for speed in SUPPRESSION_SPEEDS:
        case.run(600, to_speed=track0_speed(speed))
        case.run(SUPPRESSION_SETTLE)
        start = case.now
        case.run(SUPPRESSION_WINDOW)
        case.windows.append((speed, 0, start, case.now))
        case.pause([lms_on])
        case.run(SUPPRESSION_CONVERGE)
        start = case.now
        case.run(SUPPRESSION_WINDOW)
        case.windows.append((speed, 1, start, case.now))
        case.pause([lms_off] + tile_reads(COEFFICIENTS, tracks=[0]) + clear)
    return case


BUILDERS = {
    "workload": build_workload,
    "projection": build_projection,
    "resets": build_resets,
    "tables": build_tables,
    "harmonics": build_harmonics,
    "gaps": build_gaps,
    "limits": build_limits,
    "startup": build_startup,
    "learnsat": build_learnsat,
    "alternate": build_alternate,
    "suppression": build_suppression,
}

# cases whose correction tables follow the visited sectors
TABLE_CASES = ("workload", "tables", "harmonics", "alternate")


def run_sectors(run):
    return {(word >> 52) & 0xFF for word in run["words"]}


def count_slips(case, stim, words):
    # words that miss the shaft by a digit while the rounding check passes
    if any(line[0] for line in stim):
        return []
    accepted = [c for c, line in enumerate(stim) if line[1] and c >= pm.READY_CYCLES]
    slips = []
    for index, (c, word) in enumerate(zip(accepted, words)):
        error = ((word >> 28) - round(case.positions[c] * 2 ** 32)) & pm.M32
        error = min(error, 2 ** 32 - error)
        if error > 2 ** 22 and not word & 1:
            slips.append(index)
    return slips


def correction_switches(stim, ops):
    # CTRL writes that switch correction on, counting a core reset as a switch off
    cycles = set()
    enabled = 0
    previous = 0
    for start, kind, addr, data, _, _ in ops:
        if kind == 1 and addr == pm.CTRL:
            if any(line[0] for line in stim[previous:start]):
                enabled = 0
            if data & 1 and not enabled:
                cycles.add(start)
            enabled = data & 1
            previous = start
    return cycles


def expected_ops(ops, results):
    lines = []
    for (start, kind, addr, data, mask, deadline), result in zip(ops, results):
        if kind == 2:
            data = result["final"] & mask
        elif kind == 5:
            data, mask = result["final"], result["before"]
        elif kind == 3:
            data, mask = 0, 0
        elif kind in (1, 4):
            mask = 0
        lines.append((start, kind, addr, data, mask, deadline))
    return lines


def check_deadlines(name, ops, results, label):
    problems = []
    for index, ((start, kind, addr, data, mask, deadline), result) in enumerate(zip(ops, results)):
        if result is None or "abandoned" in result:
            continue
        complete = result.get("complete")
        if complete is None:
            problems.append("%s %s: op %d (addr %03x) never completed" % (name, label, index, addr))
        elif complete - start >= deadline:
            problems.append("%s %s: op %d (addr %03x) completes %d cycles after its start, deadline %d"
                            % (name, label, index, addr, complete - start, deadline))
    return problems


def check_pulses(name, stim, ops, results):
    # scan_mode holds over the pulse and the synchronizer's refill, no sample comes before the
    # model's core-ready, and no register operation is under way
    problems = []
    pulses = [c for c, line in enumerate(stim) if line[3] & pm.RESET_PULSE]
    for c in pulses:
        if not all(line[3] & pm.SCAN_MODE for line in stim[c:c + 4]):
            problems.append("%s: reset pulse at cycle %d without scan_mode over it and 3 cycles after" % (name, c))
        if any(line[1] for line in stim[c:c + pm.READY_CYCLES + 4]):
            problems.append("%s: sample within %d cycles of the reset pulse at cycle %d"
                            % (name, pm.READY_CYCLES + 4, c))
        for index, ((start, kind, addr, _, _, _), result) in enumerate(zip(ops, results)):
            end = result.get("complete", start) if result else start
            if start <= c + 40 and end >= c - 2:
                problems.append("%s: op %d (addr %03x) under way at the reset pulse at cycle %d"
                                % (name, index, addr, c))
    return problems


def write_case(name, stim, words, ops, alt_words=None):
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n%08x\n" % (len(stim), len(words), len(ops)))
    with open(os.path.join(folder, "stim.hex"), "w") as handle:
        handle.writelines(pm.encode_stim(line) + "\n" for line in stim)
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        handle.writelines("%015x\n" % word for word in words)
    with open(os.path.join(folder, "regops.hex"), "w") as handle:
        handle.writelines(pm.encode_op(*op) + "\n" for op in ops)
    alt_path = os.path.join(folder, "expect_alt.hex")
    if alt_words is not None:
        with open(alt_path, "w") as handle:
            handle.writelines("%015x\n" % word for word in alt_words)
    elif os.path.exists(alt_path):
        os.remove(alt_path)
    return folder


def generate(name):
    builder = BUILDERS[name]
    sectors = builder(set()).sectors_near(margin=2)
    problems = []
    while True:
        case = builder(sectors)
        stim = case.stimulus()
        ops = op_tuples(case)
        mode = "old" if case.proj_switch else None
        enables = correction_switches(stim, ops)
        unsettled = []

        def watch(c, line, engine):
            if c in enables and not all(tile.settled() for tile in engine.tiles):
                unsettled.append(c)

        begin = time.time()
        run = pm.run_case(stim, ops, proj_mode=mode, trace=watch)
        seconds = time.time() - begin
        visited = widen(run_sectors(run), 2)
        if name not in TABLE_CASES or visited <= sectors:
            break
        sectors = sectors | visited

    alt_words = None
    if case.proj_switch:
        alt = pm.run_case(stim, ops, proj_mode="new")
        alt_words = alt["words"]
        if len(alt_words) != len(run["words"]):
            problems.append("projection: the two runs give different word counts")
        for words, label in ((run["words"], "old P"), (alt_words, "new P")):
            if any(word & 1 for word in words):
                problems.append("projection: a word with the %s is inconsistent" % label)
        for a, b in zip(expected_ops(ops, run["results"]), expected_ops(ops, alt["results"])):
            if a != b:
                problems.append("projection: register results depend on P (%s)" % (a,))

    if name != "startup":
        problems += ["%s: correction enabled at cycle %d before every track settled" % (name, c)
                     for c in unsettled]
    problems += check_deadlines(name, ops, run["results"], "nominal")
    problems += check_pulses(name, stim, ops, run["results"])
    lines = expected_ops(ops, run["results"])
    folder = write_case(name, stim, run["words"], lines, alt_words)

    valid = sum(line[1] for line in stim)
    longest = streak = 0
    for line in stim:
        streak = streak + 1 if line[1] else 0
        longest = max(longest, streak)
    slips = count_slips(case, stim, run["words"])
    unwritten = sorted((k, s) for k, lane in enumerate(run["engine"].lanes) for s in lane.unwritten_lookups)
    return {"name": name, "folder": folder, "cycles": len(stim), "valid": valid, "longest": longest,
            "words": len(run["words"]), "ops": len(ops), "seconds": seconds, "problems": problems,
            "unwritten": unwritten, "slips": slips}


def recheck(name, variants):
    # replay the written files with other access delays and other unwritten SRAM contents
    folder = os.path.join(CASES, name)
    stim, ops, expect = pm.load_case(folder)
    problems = []
    modes = [("old", expect)]
    if os.path.exists(os.path.join(folder, "expect_alt.hex")):
        modes.append(("new", [int(x, 16) for x in pm.read_hex(os.path.join(folder, "expect_alt.hex"))]))
    else:
        modes = [(None, expect)]
    for delay, fill in variants:
        for mode, words in modes:
            run = pm.run_case(stim, ops, delay=delay, fill_seed=fill, proj_mode=mode)
            label = "delay %d fill %d" % (delay, fill)
            if run["words"] != words:
                index = next((i for i, (a, b) in enumerate(zip(run["words"], words)) if a != b),
                             min(len(run["words"]), len(words)))
                problems.append("%s %s: words differ from word %d on" % (name, label, index))
            for index, ((start, kind, addr, data, mask, deadline), result) in enumerate(zip(ops, run["results"])):
                if kind == 2 and (result["final"] & mask) != (data & mask):
                    problems.append("%s %s: op %d read of %03x gives %08x, expected %08x mask %08x"
                                    % (name, label, index, addr, result["final"], data, mask))
                if kind == 5 and result["final"] not in (data, mask):
                    problems.append("%s %s: op %d read of %03x gives %08x, allowed %08x or %08x"
                                    % (name, label, index, addr, result["final"], data, mask))
            problems += check_deadlines(name, ops, run["results"], label)
    return problems


def main():
    parser = argparse.ArgumentParser(description="write the test vectors into tests/cases")
    parser.add_argument("cases", nargs="*", default=list(BUILDERS))
    parser.add_argument("--no-recheck", action="store_true",
                        help="skip the replays with other access delays and SRAM contents")
    args = parser.parse_args()

    problems = []
    total = 0
    for name in args.cases:
        info = generate(name)
        total += info["cycles"]
        print("%-10s %6d cycles %6d valid (longest run %5d) %6d words %4d ops  model %.1f s"
              % (name, info["cycles"], info["valid"], info["longest"], info["words"], info["ops"],
                 info["seconds"]))
        if info["slips"]:
            print("%-10s %d words are off the shaft by more than 1/1024 revolution without the rounding flag, "
                  "first at word %d" % (name, len(info["slips"]), info["slips"][0]))
        if info["unwritten"]:
            print("%-10s looked up unwritten correction words (track, sector), harmless if the replays pass: %s"
                  % (name, info["unwritten"]))
        problems += info["problems"]
        if not args.no_recheck:
            problems += recheck(name, ((4, 2), (40, 3)))
    print("total %d stimulus cycles" % total)
    for problem in problems:
        print("FAIL", problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
