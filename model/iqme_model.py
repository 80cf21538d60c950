"""Bit-exact reference model of the iqme quadrature-mismatch estimator.

The arithmetic follows the plan's sections "Pairs and subbands", "Accumulator"
and "Solver"; the frame rules follow its section "Frames" at the level of
events (beats, strobes, resets, busy), so that a caller that knows when the
block stopped being busy can tell which frames are solved and what taps they
give. Standard library only.
"""

CHAINS = 8
BINS = 512
PAIRS = 256
SUBBANDS = 32
TAPS = 8
ENTRIES = CHAINS * SUBBANDS
BEATS = 1024

MASK40 = (1 << 40) - 1
SEED_ENTRIES = 128

# widths of the shared multiplier (two's complement)
MULT_A_BITS = 25
MULT_B_BITS = 19


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round12(x):
    """Round a 16-bit sample to 12 bits, to nearest with ties upward, saturating."""
    return min(2047, max(-2048, (x + 8) >> 4))


def sat14(x):
    return min(8191, max(-8192, x))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def multiply(a, b):
    """One product of the shared 25 x 19 multiplier; either operand order is allowed."""
    if not ((fits(a, MULT_A_BITS) and fits(b, MULT_B_BITS))
            or (fits(b, MULT_A_BITS) and fits(a, MULT_B_BITS))):
        raise ValueError(f"operands {a} and {b} do not fit the 25 x 19 multiplier")
    return a * b


# Sample words and chirps

def unpack_word(word):
    """A 32-bit bin word {I16, Q16} as a pair of signed samples."""
    return signed(word >> 16, 16), signed(word, 16)


def pack_word(i_value, q_value):
    return ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)


def chirp_sums(chirp):
    """Per-entry sums of one chirp.

    chirp[c][k] is the 32-bit word of bin k of chain c. Returns a list of
    ENTRIES tuples (cross real, cross imaginary, power), entry e = 32c + s.
    """
    sums = []
    for chain in range(CHAINS):
        rounded = [tuple(round12(v) for v in unpack_word(w)) for w in chirp[chain]]
        for subband in range(SUBBANDS):
            cross_re = cross_im = power = 0
            for pair in range(8 * subband, 8 * subband + 8):
                # pair 0 pairs DC with itself and is forced to zero
                if pair == 0:
                    continue
                a, b = rounded[pair]
                c, d = rounded[(BINS - pair) % BINS]
                cross_re += a * c - b * d
                cross_im += a * d + b * c
                power += a * a + b * b + c * c + d * d
            sums.append((cross_re, cross_im, power))
    return sums


class Accumulator:
    """Sums memory contents: 40-bit sums per entry, wrapping."""

    def __init__(self):
        self.sums = [(0, 0, 0)] * ENTRIES

    def add_chirp(self, chirp_result, first):
        new = []
        for (cr, ci, p), (dr, di, dp) in zip(self.sums, chirp_result):
            if first:
                new.append((dr & MASK40, di & MASK40, dp & MASK40))
            else:
                new.append(((cr + dr) & MASK40, (ci + di) & MASK40, (p + dp) & MASK40))
        self.sums = new


def normalize(cross_re, cross_im, power):
    """Sweep of one entry: 40-bit sums to 24-bit snapshot mantissas."""
    power &= MASK40
    if power == 0:
        return 0, 0, 0
    zeros = 40 - power.bit_length()
    if zeros == 0:
        raise ValueError("power sum above 2^39 is outside the specification")
    shift = zeros - 1
    mantissa = lambda v: ((v & MASK40) << shift & MASK40) >> 16
    return signed(mantissa(cross_re), 24), signed(mantissa(cross_im), 24), mantissa(power)


def sweep(sums):
    return [normalize(*entry) for entry in sums]


# Solver

def seed(index):
    return (2 ** 26 + 257 + 2 * index) // (514 + 4 * index)


SEED_TABLE = [seed(i) for i in range(SEED_ENTRIES)]


def reciprocal(power_mantissa):
    """Q2.16 reciprocal of a mantissa in [2^22, 2^23)."""
    y = SEED_TABLE[(power_mantissa >> 15) & 0x7F]
    for _ in range(2):
        q = multiply(power_mantissa, y) >> 23
        e = (1 << 17) - q
        y = multiply(y, e) >> 16
    return y


def coefficient(cross_re, cross_im, power_mantissa):
    """w = C / P in Q0.17."""
    if power_mantissa == 0:
        return 0, 0
    y = reciprocal(power_mantissa)
    return multiply(cross_re, y) >> 22, multiply(cross_im, y) >> 22


def project(snapshot, matrix, chain):
    """Projected taps (Pr, Pi) of one chain, before the blend."""
    acc_re = [0] * TAPS
    acc_im = [0] * TAPS
    for subband in range(SUBBANDS):
        wr, wi = coefficient(*snapshot[SUBBANDS * chain + subband])
        for tap in range(TAPS):
            mr, mi = matrix[8 * subband + tap]
            acc_re[tap] = signed(acc_re[tap] + multiply(mr, wr) - multiply(mi, wi), 40)
            acc_im[tap] = signed(acc_im[tap] + multiply(mr, wi) + multiply(mi, wr), 40)
    return [(sat14(acc_re[t] >> 18), sat14(acc_im[t] >> 18)) for t in range(TAPS)]


def solve(snapshot, matrix):
    """Projection of every chain and the mask of chains whose power snapshots are all zero.

    Returns (projected, zero_mask); projected[8c + t] = (Pr, Pi).
    """
    projected = []
    zero_mask = 0
    for chain in range(CHAINS):
        if all(snapshot[SUBBANDS * chain + s][2] == 0 for s in range(SUBBANDS)):
            zero_mask |= 1 << chain
        projected.extend(project(snapshot, matrix, chain))
    return projected, zero_mask


def blend_value(old, new, step):
    return sat14(old + (multiply(new - old, step) >> 8))


def blend(old_taps, projected, zero_mask, step):
    taps = []
    for address in range(CHAINS * TAPS):
        if zero_mask >> (address // TAPS) & 1:
            taps.append(old_taps[address])
            continue
        (or_, oi), (pr, pi) = old_taps[address], projected[address]
        taps.append((blend_value(or_, pr, step), blend_value(oi, pi, step)))
    return taps


def pack_tap(tap):
    return ((tap[0] & 0x3FFF) << 14) | (tap[1] & 0x3FFF)


def pack_element(element):
    return ((element[0] & 0xFFFF) << 16) | (element[1] & 0xFFFF)


def unpack_element(word):
    return signed(word >> 16, 16), signed(word, 16)


# Frame rules at the level of events

class Frame:
    """What one strobe closes: filled in at its close point."""

    def __init__(self, index):
        self.index = index
        self.lost = False
        self.chirps = 0
        self.projected = [(0, 0)] * (CHAINS * TAPS)
        self.zero_mask = 0
        self.outcome = None


class FrameModel:
    """Capture order, close points, frames and their solve results.

    The caller reports beats, strobes and clk resets in the order in which the
    block samples them, and says at each strobe whether the block is busy (which
    depends on when it observed the last tap transfer or the end of a sweep).
    A beat and a strobe in one cycle are reported beat first. A frame is solved
    when its strobe is accepted, it closes with chirps, no clk reset comes
    before its tap stream ends and MATRIX_LOAD is clear at its close point;
    its taps are then blend(previous taps, projected, zero_mask, STEP).
    """

    def __init__(self):
        self.accumulator = Accumulator()
        self.matrix = [(0, 0)] * (CHAINS * SUBBANDS)
        self.frames = []
        self.beat_errors = 0
        self.chirp_results = {}
        self.reset()

    def reset(self):
        self.expected = (0, 0)
        self.in_progress = False
        self.chirp = None
        self.frame_chirps = 0
        self.pending = []

    def clk_reset(self):
        for frame in self.pending:
            frame.lost = True
        self.reset()

    def write_matrix(self, address, element):
        self.matrix[address] = element

    def beat(self, chain, first_bin, words):
        if (chain, first_bin) != self.expected:
            self.beat_errors += 1
            if self.in_progress:
                self.in_progress = False
                self._close_pending()
            self.expected = (0, 0)
            if (chain, first_bin) != (0, 0):
                return
        if (chain, first_bin) == (0, 0):
            self.in_progress = True
            self.chirp = [[0] * BINS for _ in range(CHAINS)]
        for j in range(4):
            self.chirp[chain][first_bin + j] = words[j]
        if (chain, first_bin) == (CHAINS - 1, BINS - 4):
            self.in_progress = False
            # long frames repeat a few profiles, so each profile's sums are computed once
            key = tuple(tuple(words) for words in self.chirp)
            if key not in self.chirp_results:
                self.chirp_results[key] = chirp_sums(self.chirp)
            self.accumulator.add_chirp(self.chirp_results[key], self.frame_chirps == 0)
            self.frame_chirps += 1
            self.expected = (0, 0)
            self._close_pending()
        elif first_bin == BINS - 4:
            self.expected = (chain + 1, 0)
        else:
            self.expected = (chain, first_bin + 4)

    def strobe(self, busy):
        """Returns 'overrun', 'empty' or 'accepted'; every strobe gets a Frame."""
        frame = Frame(len(self.frames))
        self.frames.append(frame)
        if busy:
            frame.outcome = "overrun"
        elif self.frame_chirps == 0 and not self.in_progress:
            frame.outcome = "empty"
        else:
            frame.outcome = "accepted"
        # an overrun closes (and discards) a frame just as an accepted strobe does
        if frame.outcome != "empty":
            self.pending.append(frame)
            if not self.in_progress:
                self._close_pending()
        return frame.outcome

    def _close_pending(self):
        for frame in self.pending:
            frame.chirps = self.frame_chirps
            if self.frame_chirps:
                snapshot = sweep(self.accumulator.sums)
                frame.projected, frame.zero_mask = solve(snapshot, self.matrix)
            self.frame_chirps = 0
        self.pending = []
