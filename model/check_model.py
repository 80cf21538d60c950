#!/usr/bin/env python3
"""Hand-worked cases for the reference model; exits 1 on any mismatch."""

import sys

import iqme_model as m

failures = []


def expect(name, seen, wanted, tolerance=0):
    if abs(seen - wanted) > tolerance:
        failures.append(f"{name}: model gives {seen}, hand calculation {wanted}")


# rounding to 12 bits
expect("r(32767)", m.round12(32767), 2047)
expect("r(32760) saturates", m.round12(32760), 2047)
expect("r(32743)", m.round12(32743), 2046)
expect("r(-32768)", m.round12(-32768), -2048)
expect("r(8) tie upward", m.round12(8), 1)
expect("r(7)", m.round12(7), 0)
expect("r(-8) tie upward", m.round12(-8), 0)
expect("r(-9)", m.round12(-9), -1)

# seed table: T[i] = round(2^26 / (514 + 4i))
expect("T[0]", m.SEED_TABLE[0], 130562)
expect("T[64]", m.SEED_TABLE[64], 87154)
expect("T[127]", m.SEED_TABLE[127], 65664)

# Newton steps from P = 2^22: 130562 -> 131070 -> 131071
expect("reciprocal(2^22)", m.reciprocal(1 << 22), 131071)
expect("w of 2^21 / 2^22", m.coefficient(1 << 21, 0, 1 << 22)[0], 65535)
expect("w of -2^21 / 2^22", m.coefficient(-(1 << 21), 0, 1 << 22)[0], -65536)

# sweep normalization
expect("Pm of P = 1", m.normalize(0, 0, 1)[2], 1 << 22)
big = m.normalize(-(1 << 36), 0, (1 << 37) + (1 << 20))
expect("Pm of 2^37 + 2^20", big[2], 4194336)
expect("Cm of -2^36 beside it", big[0], -(1 << 21))
expect("empty entry", sum(abs(v) for v in m.normalize(0, 0, 0)), 0)

# one pair: bin 1 = (160, 0) and bin 511 = (80, 48) of chain 2
chirp = [[0] * m.BINS for _ in range(m.CHAINS)]
chirp[2][1] = m.pack_word(160, 0)
chirp[2][511] = m.pack_word(80, 48)
chirp[2][0] = m.pack_word(20000, -20000)
sums = m.chirp_sums(chirp)
expect("cross real", sums[64][0], 50)
expect("cross imaginary", sums[64][1], 30)
expect("power (DC pair excluded)", sums[64][2], 134)
expect("other entries", sum(abs(v) for i, e in enumerate(sums) if i != 64 for v in e), 0)
cm_re, cm_im, pm = m.normalize(*sums[64])
expect("Pm of 134", pm, 134 << 15)
wr, wi = m.coefficient(cm_re, cm_im, pm)
expect("wr = 50/134 in Q0.17", wr, 48907, tolerance=1)
expect("wi = 30/134 in Q0.17", wi, 29344, tolerance=1)

# projection of one subband onto two taps: M(3, 0) = 1, M(3, 1) = j
snapshot = [(0, 0, 0)] * m.ENTRIES
snapshot[3] = (1 << 21, 0, 1 << 22)
matrix = [(0, 0)] * 256
matrix[8 * 3 + 0] = (16384, 0)
matrix[8 * 3 + 1] = (0, 16384)
projected, zero_mask = m.solve(snapshot, matrix)
expect("tap 0 real", projected[0][0], 4095)
expect("tap 0 imaginary", projected[0][1], 0)
expect("tap 1 real", projected[1][0], 0)
expect("tap 1 imaginary", projected[1][1], 4095)
expect("zero chains", zero_mask, 0xFE)

# blend
expect("blend 100 -> 1100 by 32/256", m.blend_value(100, 1100, 32), 225)
expect("blend 0 -> -1 by 32/256", m.blend_value(0, -1, 32), -1)
expect("blend saturates", m.blend_value(8000, 8191, 511), 8191)
expect("blend by 256/256", m.blend_value(-5, 77, 256), 77)

if failures:
    print("\n".join(failures))
    print("MODEL CHECK FAIL")
    sys.exit(1)
print("MODEL CHECK PASS")
