#!/usr/bin/env python3

import argparse
import os
import random
import sys

H = 2
N = 4 * (H - 1)
TRACKS = 4
PERIODS = (4096, 4095, 4080, 3840)
ID_WORD = 0x50454E43
READY_CYCLES = 32

M8 = 0xFF
M16 = 0xFFFF
M24 = 0xFFFFFF
M32 = 0xFFFFFFFF

ATAN = (2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
        10430, 5215, 2608, 1304, 652, 326, 163, 81,
        41, 20, 10, 5, 3, 1, 1, 0)

QUARTER = (
    0, 50, 100, 151, 201, 251, 300, 350, 399, 449, 497, 546, 594, 642, 690, 737,
    783, 830, 875, 920, 965, 1009, 1052, 1095, 1137, 1179, 1219, 1259, 1299, 1337, 1375, 1411,
    1447, 1483, 1517, 1550, 1582, 1614, 1644, 1674, 1702, 1729, 1756, 1781, 1805, 1828, 1850, 1871,
    1891, 1910, 1927, 1944, 1959, 1973, 1986, 1997, 2008, 2017, 2025, 2032, 2037, 2041, 2045, 2046, 2047)


def _sint(u):
    q, j = u >> 6, u & 63
    if q == 0:
        return QUARTER[j]
    if q == 1:
        return QUARTER[64 - j]
    if q == 2:
        return -QUARTER[j]
    return -QUARTER[64 - j]


SINT = tuple(_sint(u) for u in range(256))

# tile register offsets
OFF_SIN, OFF_COS, GAIN_SIN, GAIN_COS, QUAD, OBS_GAIN, LMS_CTRL, SETTLE_TOL, MAG_MIN = range(9)
HCOEF_BASE = 0x10
ANGLE, VELOCITY, MAGNITUDE, TRACK_STATUS, TILE_PARAM = 0x20, 0x21, 0x22, 0x23, 0x24

# top registers
ID, CTRL, PROJ, NONIUS_TOL, STATUS, PARAM = range(6)

COR_BASE = 0x400
LEARN_BASE = 0x800


def tile_reg(track, offset):
    return 0x100 + 0x40 * track + offset


def sat16(z):
    return -32768 if z < -32768 else (32767 if z > 32767 else z)


def sat24(z):
    return -8388608 if z < -8388608 else (8388607 if z > 8388607 else z)


def signed16(z):
    z &= M16
    return z - 0x10000 if z & 0x8000 else z


def rot2(stage, i):
    v, x, y, z = stage
    if y >= 0:
        x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    else:
        x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    i += 1
    if y >= 0:
        x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    else:
        x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return (v, x, y, z & M24)


class Tile:
    def __init__(self):
        self.reset()

    def reset(self):
        # configuration
        self.off_sin = 0
        self.off_cos = 0
        self.gain_sin = 0x4000
        self.gain_cos = 0x4000
        self.quad = 0
        self.ka = 4
        self.kv = 10
        self.lms_enable = 0
        self.mu = 2
        self.settle_tol = 0x4000
        self.mag_min = 0x0800
        self.hcoef = [0] * N

        # sample path
        self.s1 = (0, 0, 0)
        self.s2 = (0, 0, 0)
        self.s3 = (0, 0, 0)
        self.s4 = (0, 0, 0, 0)
        self.s5 = (0, 0, 0)
        self.s6 = (0, 0, 0, 0, 0, (0,) * (H - 1), (0,) * (H - 1))
        self.cordic = [(0, 0, 0, 0)] * 13
        self.s20 = (0, 0, 0)

        # observer and outputs
        self.A = 0
        self.V = 0
        self.E = 0
        self.init = 1
        self.sc = 0
        self.magref = 0
        self.v21 = 0
        self.s22 = (0, 0, 0, 0, 0, 0, 0)
        self.out = (0, 0, 0, 0, 0)

        # harmonic estimate
        self.thr = 0
        self.u = (0,) * H
        self.sk = (0,) * H
        self.ck = (0,) * H
        self.prod = (0,) * N
        self.pfs = 0
        self.pfc = 0
        self.sd1 = ((0,) * (H - 1), (0,) * (H - 1))
        self.sd2 = self.sd1
        self.hs = 0
        self.hc = 0
        self.fs = 0
        self.fc = 0

        # lms
        self.G = [0] * N
        self.count = 0
        self.hold = [0] * N
        self.sweep = -1

        self.cor = 0
        self.proj = 0

    def step(self, valid, sin_in, cos_in, cor_valid, cor_angle, proj):
        A = self.A
        V = self.V
        magref = self.magref
        cor = self.cor

        # edge 23: outputs
        s22 = self.s22
        if s22[0]:
            self.out = (1, ((s22[1] + s22[3] + 128) & M32) >> 8, sat24(s22[2] >> 4),
                        sat16(s22[4]), s22[5] | (s22[6] << 1))
        elif self.out[0]:
            self.out = (0,) + self.out[1:]

        # edge 22: projection
        self.s22 = (self.v21, A, V, self.proj * V, self.E,
                    1 if self.sc == 255 else 0, 1 if self.magref < self.mag_min else 0)

        # edge 21: observer
        v20, theta, mag = self.s20
        if v20:
            if self.init:
                self.A = theta << 8
                self.V = 0
                E = 0
                self.init = 0
            else:
                E = ((theta - (A >> 8) + 0x800000) & M24) - 0x800000
                e8 = E << 8
                self.A = (A + V + (e8 >> self.ka)) & M32
                self.V = ((V + (e8 >> self.kv) + 0x80000000) & M32) - 0x80000000
            self.E = E
            self.magref = mag
            if -self.settle_tol < E < self.settle_tol:
                if self.sc < 255:
                    self.sc += 1
            else:
                self.sc = 0
        else:
            self.A = (A + V) & M32
        self.v21 = v20

        # edge 20: sector correction and magnitude
        v19, x19, y19, z19 = self.cordic[12]
        mag = (39797 * x19 + 0x800000) >> 24
        self.s20 = (v19, (z19 + 4 * cor) & M24, 65535 if mag > 65535 else mag)

        # edges 7 to 19: cordic
        old = self.cordic
        v6, y6, x6, fs6, fc6, sk6, ck6 = self.s6
        if x6 < 0:
            first = (v6, -256 * x6, -256 * y6, 0x800000)
        else:
            first = (v6, 256 * x6, 256 * y6, 0)
        self.cordic = [first] + [rot2(old[j], 2 * j) for j in range(12)]

        # edge 6: harmonic subtraction
        v5, y5, x5 = self.s5
        self.s6 = (v5, sat16(y5 - self.hs), sat16(x5 - self.hc), self.fs, self.fc,
                   self.sd2[0], self.sd2[1])

        # harmonic estimate, edges t+5 down to t+1
        p = self.prod
        hs = 0
        hc = 0
        for j in range(0, N, 4):
            hs += ((p[j] + 1024) >> 11) + ((p[j + 1] + 1024) >> 11)
            hc += ((p[j + 2] + 1024) >> 11) + ((p[j + 3] + 1024) >> 11)
        self.hs = sat16(hs)
        self.hc = sat16(hc)
        self.fs = (self.pfs + 1024) >> 11
        self.fc = (self.pfc + 1024) >> 11
        self.sd2 = self.sd1

        sk = self.sk
        ck = self.ck
        hcoef = self.hcoef
        prod = []
        for k in range(1, H):
            j = 4 * (k - 1)
            prod += (hcoef[j] * sk[k], hcoef[j + 1] * ck[k], hcoef[j + 2] * sk[k], hcoef[j + 3] * ck[k])
        self.prod = prod
        self.pfs = magref * sk[0]
        self.pfc = magref * ck[0]
        self.sd1 = (sk[1:], ck[1:])

        u = self.u
        self.sk = tuple(SINT[x] for x in u)
        self.ck = tuple(SINT[(x + 64) & M8] for x in u)
        thr = self.thr
        self.u = tuple(((k * thr) & M24) >> 16 for k in range(1, H + 1))
        self.thr = ((((A + 20 * V + 128) & M32) >> 8) - 4 * cor) & M24

        # edge 7: lms accumulate, copy and sweep
        if self.sweep >= 0:
            j = self.sweep
            hcoef[j] = sat16(hcoef[j] + ((self.mu * self.hold[j] + 0x2000) >> 14))
            self.sweep = j + 1 if j + 1 < N else -1
        if self.lms_enable:
            if v6:
                es = -1 if y6 - fs6 < 0 else 1
                ec = -1 if x6 - fc6 < 0 else 1
                G = self.G
                for k in range(H - 1):
                    j = 4 * k
                    G[j] += es * sk6[k]
                    G[j + 1] += es * ck6[k]
                    G[j + 2] += ec * sk6[k]
                    G[j + 3] += ec * ck6[k]
                self.count += 1
                if self.count == 16:
                    self.hold = G
                    self.G = [0] * N
                    self.count = 0
                    self.sweep = 0
        elif self.count or any(self.G):
            self.G = [0] * N
            self.count = 0

        # edges 1 to 5: input and conditioning
        v4, py, px, pq = self.s4
        self.s5 = (v4, sat16((py + 0x2000) >> 14), sat16((px + pq + 0x2000) >> 14))
        v3, y3, x3 = self.s3
        self.s4 = (v3, y3 * self.gain_sin, x3 * self.gain_cos, y3 * self.quad)
        self.s3 = self.s2
        v1, y1, x1 = self.s1
        self.s2 = (v1, sat16(4 * y1 - self.off_sin), sat16(4 * x1 - self.off_cos))
        self.s1 = (valid, sin_in, cos_in)

        # edge 34 of the table loop
        if cor_valid:
            self.cor = cor_angle
        self.proj = proj

    # configuration port
    def read(self, offset):
        if offset == OFF_SIN:
            return self.off_sin & M16
        if offset == OFF_COS:
            return self.off_cos & M16
        if offset == GAIN_SIN:
            return self.gain_sin
        if offset == GAIN_COS:
            return self.gain_cos
        if offset == QUAD:
            return self.quad & M16
        if offset == OBS_GAIN:
            return self.ka | (self.kv << 8)
        if offset == LMS_CTRL:
            return self.lms_enable | (self.mu << 8)
        if offset == SETTLE_TOL:
            return self.settle_tol
        if offset == MAG_MIN:
            return self.mag_min
        if HCOEF_BASE <= offset < HCOEF_BASE + N:
            return self.hcoef[offset - HCOEF_BASE] & M16
        if offset == ANGLE:
            return self.A >> 8
        if offset == VELOCITY:
            return self.V & M32
        if offset == MAGNITUDE:
            return self.magref
        if offset == TRACK_STATUS:
            return self.settled() | (self.fault() << 1)
        if offset == TILE_PARAM:
            return H
        return 0

    def write(self, offset, data):
        if offset == OFF_SIN:
            self.off_sin = signed16(data)
        elif offset == OFF_COS:
            self.off_cos = signed16(data)
        elif offset == GAIN_SIN:
            self.gain_sin = data & M16
        elif offset == GAIN_COS:
            self.gain_cos = data & M16
        elif offset == QUAD:
            self.quad = signed16(data)
        elif offset == OBS_GAIN:
            self.ka = data & 0xF
            self.kv = (data >> 8) & 0x1F
        elif offset == LMS_CTRL:
            self.lms_enable = data & 1
            self.mu = (data >> 8) & M8
        elif offset == SETTLE_TOL:
            self.settle_tol = data & M16
        elif offset == MAG_MIN:
            self.mag_min = data & M16
        elif HCOEF_BASE <= offset < HCOEF_BASE + N:
            self.hcoef[offset - HCOEF_BASE] = signed16(data)

    def settled(self):
        return 1 if self.sc == 255 else 0

    def fault(self):
        return 1 if self.magref < self.mag_min else 0


class Lane:
    def __init__(self, cor_table, learn_table, cor_written):
        self.cor_table = cor_table
        self.learn_table = learn_table
        self.cor_written = cor_written
        self.unwritten_lookups = set()
        self.lookups = bytearray()
        self.reset()

    def reset(self):
        # entry 0 valid, tag, word, entry 1 valid, tag, word, most recently used
        self.entries = [0, 0, 0, 0, 0, 0, 0]
        self.l29 = (0, 0, 0, 0, 0, 0)
        self.l30 = (0, 0, 0, 0, 0, 0)
        self.l31 = (0, 0, 0)
        self.l32 = (0, 0, 0)
        self.l33 = (0, 0)
        self.q = 0

    def step(self, valid, pos, residual, cor_enable, learn_enable):
        entries = self.entries

        # edge 33: interpolation result
        v32, product, offset = self.l32
        cor = sat16(offset + ((product + 0x8000) >> 16))
        self.l33 = (v32, cor if cor_enable else 0)

        # edge 32: slope product
        v31, pos31, word31 = self.l31
        self.l32 = (v31, signed16(word31 >> 16) * ((pos31 >> 8) & M16), signed16(word31))

        # edge 31: capture and fill
        v30, pos30, sector30, miss30, word30, stale30 = self.l30
        fill = -1
        stale = 0
        if v30 and miss30:
            word30 = self.q
            stale = stale30
            if entries[0] and entries[1] == sector30:
                fill = 0
            elif entries[3] and entries[4] == sector30:
                fill = 1
            elif not entries[0]:
                fill = 0
            elif not entries[3]:
                fill = 1
            else:
                fill = 1 - entries[6]
        self.l31 = (v30, pos30, word30)

        # edge 30: sram read
        l29 = self.l29
        if l29[0] and l29[3]:
            self.q = self.cor_table[l29[2]]
            if not self.cor_written[l29[2]]:
                self.unwritten_lookups.add(l29[2])
        self.l30 = l29

        # edge 29: hit or lookup, learning
        hit = -1
        lookup = 0
        if valid:
            sector = pos >> 24
            if entries[0] and entries[1] == sector:
                hit = 0
                self.l29 = (1, pos, sector, 0, entries[2], 0)
            elif entries[3] and entries[4] == sector:
                hit = 1
                self.l29 = (1, pos, sector, 0, entries[5], 0)
            else:
                lookup = 1
                self.l29 = (1, pos, sector, 1, 0, 0)
            if learn_enable:
                table = self.learn_table
                word = table[sector]
                count = word >> 24
                if count != 255:
                    table[sector] = ((count + 1) << 24) | ((word + residual) & M24)
        elif l29[0]:
            self.l29 = (0,) + l29[1:]
        self.lookups.append(lookup)

        # entry update: a fill and a hit at one edge leave the filled entry most recently used
        if fill >= 0 and not stale:
            base = 3 * fill
            entries[base] = 1
            entries[base + 1] = sector30
            entries[base + 2] = word30
            entries[6] = fill
        else:
            # a lookup overtaken by a register write leaves its entry invalid
            if fill >= 0:
                entries[3 * fill] = 0
            if hit >= 0:
                entries[6] = hit

    def invalidate(self, sector):
        entries = self.entries
        if entries[0] and entries[1] == sector:
            entries[0] = 0
        if entries[3] and entries[4] == sector:
            entries[3] = 0
        for name in ("l29", "l30"):
            stage = getattr(self, name)
            if stage[0] and stage[3] and stage[2] == sector:
                setattr(self, name, stage[:5] + (1,))


class Engine:
    def __init__(self, fill_seed=1):
        fill = random.Random(fill_seed)
        self.cor_tables = [[fill.getrandbits(32) for _ in range(256)] for _ in range(TRACKS)]
        self.learn_tables = [[fill.getrandbits(32) for _ in range(256)] for _ in range(TRACKS)]
        self.cor_written = [bytearray(256) for _ in range(TRACKS)]
        self.learn_written = [bytearray(256) for _ in range(TRACKS)]
        self.unwritten_reads = set()
        self.tiles = [Tile() for _ in range(TRACKS)]
        self.lanes = [Lane(self.cor_tables[k], self.learn_tables[k], self.cor_written[k])
                      for k in range(TRACKS)]
        self.cycle = 0
        self.words = []
        self.core_reset()

    def core_reset(self):
        for tile in self.tiles:
            tile.reset()
        for lane in self.lanes:
            lane.reset()
        self.cor_enable = 0
        self.learn_enable = 0
        self.proj = 0
        self.nonius_tol = 0x200000
        self.sticky = 0
        self.ready = 0
        self.cap = (0, 0, 0, 0, 0, 0, (0, 0, 0, 0), 0, 0)
        self.e25 = (0, 0, 0, 0, 0, 0, (0, 0, 0, 0), 0, 0)
        self.e26 = (0, 0, 0, 0, 0, 0, 0, (0, 0, 0, 0), 0, 0)
        self.e27 = (0, 0, 0, 0, 0, 0, 0, 0, (0, 0, 0, 0), 0, 0)
        self.e28 = (0, 0, 0, 0, (0, 0, 0, 0))
        self.pos_valid = 0
        self.pos = (0, 0, 0)

    def core_ready(self):
        return self.ready >= READY_CYCLES

    def step(self, reset, valid, adc):
        self.cycle += 1
        if reset:
            self.core_reset()
            for lane in self.lanes:
                lane.lookups.append(0)
            return
        accept = 1 if valid and self.ready >= READY_CYCLES else 0
        if self.ready < READY_CYCLES:
            self.ready += 1

        tiles = self.tiles
        lanes = self.lanes
        cors = [lane.l33 for lane in lanes]

        # edge 29: output registers
        e28 = self.e28
        if e28[0]:
            self.pos = e28[1:4]
            self.pos_valid = 1
            self.words.append((e28[1] << 28) | (e28[2] << 4) | e28[3])
            if e28[3] & 1:
                self.sticky |= 1
        else:
            self.pos_valid = 0

        # edges 29 to 33: table unit lanes
        residuals = e28[4]
        for k in range(TRACKS):
            lanes[k].step(e28[0], e28[1], residuals[k], self.cor_enable, self.learn_enable)

        # edge 28: level 1 and the nonius result
        v, b1, k3, r3, k2, r2, a0, velocity, residuals, unsettled, fault = self.e27
        refined2 = (k2 << 20) | (k3 << 16) | (a0 >> 8)
        w1 = (16 * b1 - refined2 + 0x800000) & 0xFFFFFFF
        k1 = w1 >> 24
        r1 = (w1 & M24) - 0x800000
        tol = self.nonius_tol
        bad = 1 if (abs(r1) > tol or abs(r2) > tol or abs(r3) > tol) else 0
        pos = ((k1 << 32) | (k2 << 28) | (k3 << 24) | a0) >> 4
        bits = bad | (unsettled << 1) | (fault << 2)
        self.e28 = (v, pos, velocity & M24, bits | (self.cor_enable << 3), residuals)

        # edge 27: level 2, against beat 3 as track 0 refines it
        v, b1, b2, k3, r3, a0, velocity, residuals, unsettled, fault = self.e26
        refined3 = (k3 << 20) | (a0 >> 4)
        w2 = (16 * b2 - refined3 + 0x800000) & 0xFFFFFFF
        self.e27 = (v, b1, k3, r3, w2 >> 24, (w2 & M24) - 0x800000, a0, velocity, residuals,
                    unsettled, fault)

        # edge 26: level 3, track 0 against beat 3
        v, b1, b2, b3, a0, velocity, residuals, unsettled, fault = self.e25
        w3 = (16 * b3 - a0 + 0x800000) & 0xFFFFFFF
        self.e26 = (v, b1, b2, w3 >> 24, (w3 & M24) - 0x800000, a0, velocity, residuals,
                    unsettled, fault)

        # edge 25: beats
        v, a0, a1, a2, a3, velocity, residuals, unsettled, fault = self.cap
        self.e25 = (v, (a0 - a1) & M24, (a0 - a2) & M24, (a0 - a3) & M24, a0, velocity,
                    residuals, unsettled, fault)

        # edge 24: top capture
        o0, o1, o2, o3 = tiles[0].out, tiles[1].out, tiles[2].out, tiles[3].out
        status = o0[4] & o1[4] & o2[4] & o3[4] & 1
        fault = (o0[4] | o1[4] | o2[4] | o3[4]) >> 1
        self.cap = (o0[0], o0[1], o1[1], o2[1], o3[1], o0[2], (o0[3], o1[3], o2[3], o3[3]),
                    1 - status, fault)

        # tiles
        proj = self.proj
        for k in range(TRACKS):
            cor = cors[k]
            tiles[k].step(accept, adc[2 * k], adc[2 * k + 1], cor[0], cor[1], proj)

    # register port, as seen by the core
    def read(self, addr):
        if addr < 0x100:
            if addr == ID:
                return ID_WORD
            if addr == CTRL:
                return self.cor_enable | (self.learn_enable << 1)
            if addr == PROJ:
                return self.proj
            if addr == NONIUS_TOL:
                return self.nonius_tol
            if addr == STATUS:
                settled = all(t.settled() for t in self.tiles)
                fault = any(t.fault() for t in self.tiles)
                return self.sticky | (settled << 8) | (fault << 9)
            if addr == PARAM:
                return H | (TRACKS << 4)
            return 0
        if addr < 0x200:
            return self.tiles[(addr >> 6) & 3].read(addr & 0x3F)
        if 0x400 <= addr < 0x800:
            track, sector = (addr >> 8) & 3, addr & M8
            if not self.cor_written[track][sector]:
                self.unwritten_reads.add(("cor", track, sector, "read"))
            return self.cor_tables[track][sector]
        if 0x800 <= addr < 0xC00:
            track, sector = (addr >> 8) & 3, addr & M8
            if not self.learn_written[track][sector]:
                self.unwritten_reads.add(("learn", track, sector, "read"))
            return self.learn_tables[track][sector]
        return 0

    def write(self, addr, data):
        data &= M32
        if addr < 0x100:
            if addr == CTRL:
                self.cor_enable = data & 1
                self.learn_enable = (data >> 1) & 1
            elif addr == PROJ:
                self.proj = data & 0x3F
            elif addr == NONIUS_TOL:
                self.nonius_tol = data & 0x7FFFFF
            elif addr == STATUS:
                self.sticky &= ~data & 3
        elif addr < 0x200:
            self.tiles[(addr >> 6) & 3].write(addr & 0x3F, data)
        elif 0x400 <= addr < 0x800:
            track, sector = (addr >> 8) & 3, addr & M8
            self.cor_tables[track][sector] = data
            self.cor_written[track][sector] = 1
            self.lanes[track].invalidate(sector)
        elif 0x800 <= addr < 0xC00:
            track, sector = (addr >> 8) & 3, addr & M8
            self.learn_tables[track][sector] = data
            self.learn_written[track][sector] = 1



# register operations as the core sees them; the port's own timing is not modelled
ACK_CYCLES = 45
TABLE_WAIT = 256
CLK_REG_CYCLES = 7


def _segment_edges(stim, start, gap=64):
    valid = [c for c, line in enumerate(stim) if line[1]]
    first = last = None
    for c in reversed(valid):
        if c <= start:
            first = c
            break
    if first is None:
        return start, start
    index = valid.index(first)
    while index > 0 and valid[index] - valid[index - 1] < gap:
        index -= 1
    first = valid[index]
    index = valid.index(first)
    while index + 1 < len(valid) and valid[index + 1] - valid[index] < gap:
        index += 1
    last = valid[index]
    return first, last


def run_case(stim, ops, delay=12, fill_seed=1, proj_mode=None, trace=None):
    engine = Engine(fill_seed)
    results = [None] * len(ops)

    # a PROJ write in traffic is applied before or after that traffic
    forced = {}
    skip = set()
    if proj_mode:
        for index, (start, kind, addr, data, _, _) in enumerate(ops):
            if kind == 1 and addr == PROJ and stim[min(start, len(stim) - 1)][1]:
                first, last = _segment_edges(stim, start)
                at = first - 1 if proj_mode == "new" else last + 64
                forced.setdefault(at, []).append((addr, data))
                skip.add(index)

    current = None
    following = 0
    free_at = 0
    for c, line in enumerate(stim):
        reset, valid, adc = line[:3]
        for addr, data in forced.get(c, ()):
            engine.write(addr, data)

        # issue
        if current is not None and following < len(ops) and ops[following][1] == 4 \
                and c >= ops[following][0]:
            index = current["index"]
            results[index] = results[index] or {"first": None, "final": None}
            results[index]["abandoned"] = c
            current = None
        if current is None and following < len(ops) and c >= max(ops[following][0], free_at):
            start, kind, addr, data, mask, deadline = ops[following]
            if kind == 4:
                results[following] = {"first": None, "final": None, "complete": c + CLK_REG_CYCLES * (data + 2)}
                free_at = c + CLK_REG_CYCLES * (data + 2)
            else:
                current = {"index": following, "state": "due", "due": c + delay}
                results[following] = {"first": None, "final": None, "issued": c, "timed_out": 0,
                                      "before": engine.read(addr) if kind in (2, 3, 5) else None}
            following += 1

        if current is not None and current["state"] == "due" and c >= current["due"] \
                and not reset and engine.core_ready():
            index = current["index"]
            _, kind, addr, data, _, _ = ops[index]
            if 0x400 <= addr < 0x800:
                current["state"] = "table"
                current["wait"] = c
            else:
                _perform(engine, ops[index], results[index], index in skip)
                current["state"] = "ack"
                current["end"] = c + ACK_CYCLES

        engine.step(reset, valid, adc)

        if current is not None:
            state = current["state"]
            if reset and state in ("table", "ack"):
                current["state"] = "due"
                current["due"] = c + 1
            elif state == "table":
                index = current["index"]
                lane = engine.lanes[(ops[index][2] >> 8) & 3]
                if not lane.lookups[-1]:
                    _perform(engine, ops[index], results[index], False)
                    current["state"] = "ack"
                    current["end"] = c + ACK_CYCLES
                elif c - current["wait"] >= TABLE_WAIT - 1:
                    result = results[index]
                    if ops[index][1] != 1:
                        result["final"] = 0
                        if result["first"] is None:
                            result["first"] = 0
                    result["timed_out"] = 1
                    engine.sticky |= 2
                    current["state"] = "ack"
                    current["end"] = c + ACK_CYCLES
            elif state == "ack" and c >= current["end"]:
                results[current["index"]]["complete"] = c
                free_at = c + 1
                current = None

        if trace is not None:
            trace(c, line, engine)

    return {"words": engine.words, "results": results, "engine": engine}


def _perform(engine, op, result, skip_write):
    _, kind, addr, data, _, _ = op
    if kind == 1:
        if not skip_write:
            engine.write(addr, data)
        result["performed"] = engine.cycle
        return
    value = engine.read(addr)
    if result["first"] is None:
        result["first"] = value
    result["final"] = value
    result["performed"] = engine.cycle


# vector files

# test bits of a stimulus line: scan_mode high in the cycle, and a core reset pulse that
# starts and ends between two rising edges. the model takes a pulse as a reset cycle.
SCAN_MODE = 1
RESET_PULSE = 2


def encode_stim(line):
    reset, valid, adc = line[:3]
    test = line[3] if len(line) > 3 else 0
    pulse = 1 if test & RESET_PULSE else 0
    word = (pulse << 115) | ((test & SCAN_MODE) << 114) | ((reset & ~pulse & 1) << 113) | (valid << 112)
    for index, value in enumerate(adc):
        word |= (value & 0x3FFF) << (98 - 14 * index)
    return "%029x" % word


def decode_stim(text):
    word = int(text, 16)
    adc = []
    for index in range(8):
        value = (word >> (98 - 14 * index)) & 0x3FFF
        adc.append(value - 0x4000 if value & 0x2000 else value)
    pulse = (word >> 115) & 1
    test = (pulse << 1) | ((word >> 114) & 1)
    return (((word >> 113) & 1) | pulse, (word >> 112) & 1, tuple(adc), test)


def encode_op(start, kind, addr, data, mask, deadline):
    word = (start << 96) | (kind << 92) | (addr << 80) | ((data & M32) << 48) | ((mask & M32) << 16) | deadline
    return "%030x" % word


def decode_op(text):
    word = int(text, 16)
    return ((word >> 96) & M24, (word >> 92) & 0xF, (word >> 80) & 0xFFF, (word >> 48) & M32,
            (word >> 16) & M32, word & M16)


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def load_case(folder):
    counts = [int(x, 16) for x in read_hex(os.path.join(folder, "counts.hex"))]
    stim = [decode_stim(x) for x in read_hex(os.path.join(folder, "stim.hex"))]
    ops = [decode_op(x) for x in read_hex(os.path.join(folder, "regops.hex"))]
    expect = [int(x, 16) for x in read_hex(os.path.join(folder, "expect.hex"))]
    if counts != [len(stim), len(expect), len(ops)]:
        raise ValueError("%s: counts.hex does not match the files" % folder)
    return stim, ops, expect


# trace
def _format_trace(track, c, line, engine):
    tile = engine.tiles[track]
    lane = engine.lanes[track]
    out = []
    out.append("cycle %d rst %d valid %d adc %d %d" % (c, line[0], line[1], line[2][2 * track], line[2][2 * track + 1]))
    out.append("  s1 v%d y %d x %d | s2 v%d y %d x %d | s3 v%d y %d x %d" % (tile.s1 + tile.s2 + tile.s3))
    out.append("  s4 v%d py %d px %d pq %d | s5 v%d y %d x %d" % (tile.s4 + tile.s5))
    s6 = tile.s6
    out.append("  s6 v%d y %d x %d fs %d fc %d | hs %d hc %d fs %d fc %d thr %06x cor %d" % (
        s6[0], s6[1], s6[2], s6[3], s6[4], tile.hs, tile.hc, tile.fs, tile.fc, tile.thr, tile.cor))
    for j, (v, x, y, z) in enumerate(tile.cordic):
        out.append("  s%-2d v%d X %d Y %d Z %06x" % (7 + j, v, x, y, z))
    out.append("  s20 v%d theta %06x mag %d" % tile.s20)
    out.append("  obs v%d A %08x V %d E %d sc %d magref %d init %d" % (
        tile.v21, tile.A, tile.V, tile.E, tile.sc, tile.magref, tile.init))
    out.append("  s22 v%d A %08x V %d PV %d E %d settled %d fault %d" % tile.s22)
    out.append("  trk v%d angle %06x velocity %d residual %d status %d" % tile.out)
    if N:
        out.append("  hcoef %s count %d sweep %d" % (" ".join(str(x) for x in tile.hcoef), tile.count, tile.sweep))
    e = engine.e27
    out.append("  nonius v%d k3 %d r3 %d k2 %d r2 %d" % (e[0], e[2], e[3], e[4], e[5]))
    entries = lane.entries
    out.append("  lane e0 v%d %02x %08x e1 v%d %02x %08x mru %d | l29 v%d %08x s%02x miss %d | l31 v%d %08x w %08x | l33 v%d cor %d" % (
        tuple(entries) + (lane.l29[0], lane.l29[1], lane.l29[2], lane.l29[3]) + lane.l31 + lane.l33))
    out.append("  pos v%d %08x velocity %06x status %x" % ((engine.pos_valid,) + engine.pos))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="replay a test case through the model")
    parser.add_argument("--trace", metavar="CASE", required=True)
    parser.add_argument("--track", type=int, default=0)
    parser.add_argument("--from", dest="first", type=int, default=0)
    parser.add_argument("--to", dest="last", type=int, default=None)
    parser.add_argument("--alt", action="store_true", help="projection case with the new P throughout")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    args = parser.parse_args()

    folder = os.path.join(args.cases, args.trace)
    stim, ops, expect = load_case(folder)
    if args.alt:
        expect = [int(x, 16) for x in read_hex(os.path.join(folder, "expect_alt.hex"))]
    last = len(stim) - 1 if args.last is None else args.last

    def trace(c, line, engine):
        if args.first <= c <= last:
            print(_format_trace(args.track, c, line, engine))

    mode = ("new" if args.alt else "old") if args.trace == "projection" else None
    run = run_case(stim, ops, proj_mode=mode, trace=trace)
    words = run["words"]
    for index, (got, want) in enumerate(zip(words, expect)):
        if got != want:
            print("first difference at word %d: model %015x file %015x" % (index, got, want))
            break
    else:
        if len(words) != len(expect):
            print("word count differs: model %d file %d" % (len(words), len(expect)))
        else:
            print("model matches expect file (%d words)" % len(words))


if __name__ == "__main__":
    sys.exit(main())
