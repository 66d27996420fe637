#!/usr/bin/env python3

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as gc  # noqa: E402
import primula_model as pm  # noqa: E402

ORDERS = (1, 2, 3)
MIN_SHARE = 0.95


class Failure(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Failure("%s is missing" % path)
    lines = gc.pm.read_hex(path)
    for number, text in enumerate(lines, 1):
        try:
            int(text, 16)
        except ValueError:
            raise Failure("%s line %d is not a hex number: %r" % (path, number, text))
    return lines


def solve(matrix, vector):
    # gaussian elimination with partial pivoting on the normal equations
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(rows[i][column]))
        if abs(rows[pivot][column]) < 1e-9:
            raise Failure("the fit is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for i in range(size):
            if i != column:
                factor = rows[i][column] / rows[column][column]
                rows[i] = [a - factor * b for a, b in zip(rows[i], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def fit(points):
    # error = c + sum over the orders of a cos(n phi) + b sin(n phi), least squares
    basis = [lambda phi: 1.0]
    for order in ORDERS:
        basis.append(lambda phi, n=order: math.cos(n * phi))
        basis.append(lambda phi, n=order: math.sin(n * phi))
    size = len(basis)
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for phi, error in points:
        values = [f(phi) for f in basis]
        for i in range(size):
            vector[i] += values[i] * error
            for j in range(size):
                matrix[i][j] += values[i] * values[j]
    terms = solve(matrix, vector)
    amplitudes = {order: math.hypot(terms[1 + 2 * index], terms[2 + 2 * index])
                  for index, order in enumerate(ORDERS)}
    return amplitudes


def measure(cases_root):
    folder = os.path.join(cases_root, "suppression")
    counts = [int(x, 16) for x in read_lines(os.path.join(folder, "counts.hex"))]
    stim_text = read_lines(os.path.join(folder, "stim.hex"))
    expect_text = read_lines(os.path.join(folder, "expect.hex"))
    ops_text = read_lines(os.path.join(folder, "regops.hex"))
    if counts != [len(stim_text), len(expect_text), len(ops_text)]:
        raise Failure("counts.hex %s does not match the files (%d, %d, %d lines)"
                      % (counts, len(stim_text), len(expect_text), len(ops_text)))

    # the shaft and the windows come from the generator, which must give the committed stimulus
    case = gc.build_suppression(set())
    stim = case.stimulus()
    if len(stim) != len(stim_text):
        raise Failure("the generator gives %d stimulus lines, stim.hex holds %d" % (len(stim), len(stim_text)))
    for c, (line, text) in enumerate(zip(stim, stim_text)):
        if pm.encode_stim(line) != text.lower():
            raise Failure("stim.hex line %d differs from the generator" % (c + 1))

    # words belong to the accepted samples in order
    accepted = [c for c, line in enumerate(stim) if line[1] and c >= pm.READY_CYCLES and not line[0]]
    if len(accepted) != len(expect_text):
        raise Failure("%d accepted samples, expect.hex holds %d words" % (len(accepted), len(expect_text)))
    word_at = {c: int(text, 16) for c, text in zip(accepted, expect_text)}

    results = []
    for speed, lms, first, last in case.windows:
        points = []
        for c in range(first, last):
            word = word_at.get(c)
            if word is None:
                continue
            position = word >> 28
            shaft = case.positions[c] * 2 ** 32
            error = (position - shaft + 2 ** 31) % 2 ** 32 - 2 ** 31
            phi = 2.0 * math.pi * ((case.positions[c] * pm.PERIODS[0]) % 1.0)
            points.append((phi, error))
        if len(points) < MIN_SHARE * (last - first):
            raise Failure("window %d to %d holds %d words" % (first, last, len(points)))
        amplitudes = fit(points)
        total = math.sqrt(sum(a * a for a in amplitudes.values()))
        results.append((speed, lms, first, last, amplitudes, total))

    # coefficients of tile 0 read back after each speed, as the bench compares them
    reads = []
    for text in ops_text:
        start, kind, addr, data, mask, deadline = pm.decode_op(text)
        if kind == 2 and pm.tile_reg(0, pm.HCOEF_BASE) <= addr < pm.tile_reg(0, pm.HCOEF_BASE + pm.N):
            reads.append(pm.signed16(data))
    if len(reads) != pm.N * len(gc.SUPPRESSION_SPEEDS):
        raise Failure("%d coefficient reads of tile 0 in regops.hex, expected %d"
                      % (len(reads), pm.N * len(gc.SUPPRESSION_SPEEDS)))
    learned = [reads[i:i + pm.N] for i in range(0, len(reads), pm.N)]
    return results, learned


def main():
    parser = argparse.ArgumentParser(description="residual second harmonic of the suppression case, "
                                                 "from its committed vectors")
    parser.add_argument("--cases", default=gc.CASES)
    args = parser.parse_args()

    try:
        results, learned = measure(args.cases)
    except (Failure, OSError, ValueError) as problem:
        print("FAIL", problem)
        return 1

    # the amplitudes are in LSB of pos_position, 2^-20 period of track 0
    print("angle error of track 0 in the position words, amplitude in LSB of pos_position")
    print("%-8s %-4s %-14s %9s %9s %9s %9s" % ("speed", "LMS", "cycles", "order 1", "order 2", "order 3", "total"))
    for speed, lms, first, last, amplitudes, total in results:
        print("%-8s %-4s %-14s %9.1f %9.1f %9.1f %9.1f" % (speed, "on" if lms else "off", "%d-%d" % (first, last),
                                                           amplitudes[1], amplitudes[2], amplitudes[3], total))

    print("change with LMS on, dB")
    for (speed, _, _, _, off, off_total), (_, _, _, _, on, on_total) in zip(results[0::2], results[1::2]):
        change = [20.0 * math.log10(on[n] / off[n]) for n in ORDERS] + [20.0 * math.log10(on_total / off_total)]
        print("%-8s %-4s %-14s %9.1f %9.1f %9.1f %9.1f" % ((speed, "", "") + tuple(change)))

    injected = [share * 4 * gc.REF_AMPLITUDE for share in gc.SUPPRESSION_SHARES]
    print("HCOEF of tile 0, injected %s" % " ".join("%.0f" % x for x in injected))
    for speed, values in zip(gc.SUPPRESSION_SPEEDS, learned):
        residual = math.sqrt(sum((x - y) ** 2 for x, y in zip(values, injected)))
        print("%-8s learned %s, distance %.0f" % (speed, " ".join(str(x) for x in values), residual))
    return 0


if __name__ == "__main__":
    sys.exit(main())
